#!/usr/bin/env python3
import argparse
import csv
import math
import sys


def read_slack(path):
    slack = {}
    try:
        handle = open(path)
    except OSError as error:
        sys.exit(f"stage_losses: FAIL, cannot read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 2:
                sys.exit(f"stage_losses: FAIL, {path}:{number}: unreadable line '{line.rstrip()}'")
            slack[words[0]] = float(words[1])
    if not slack:
        sys.exit(f"stage_losses: FAIL, {path} holds no endpoint")
    return slack


def quantile(values, share):
    values = sorted(values)
    return values[int(round(share * (len(values) - 1)))]


def read_margins(path):
    with open(path) as handle:
        rows = csv.DictReader(line for line in handle if not line.startswith("#"))
        return {row["stage"]: float(row["setup_ns"]) for row in rows}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stages", nargs="+", metavar="STAGE=END:NEXT",
                        help="a stage's endpoint slack at its end and at the next stage's first timing")
    parser.add_argument("--margins", required=True, help="the stage margin table")
    parser.add_argument("--worst", type=int, default=500, help="endpoints compared for each stage")
    parser.add_argument("--skip-pin", action="append", default=[], metavar="PIN",
                        help="leave out endpoints on register pins of this name")
    args = parser.parse_args()

    margins = read_margins(args.margins)
    print(f"{'stage':<8} {'WNS end':>8} {'WNS next':>9} {'median':>8} {'95%':>8} {'max':>8} "
          f"{'compared':>9} {'margin':>7} {'from loss':>9}")
    misses = []
    for entry in args.stages:
        stage, _, files = entry.partition("=")
        end_path, _, next_path = files.partition(":")
        if not next_path:
            sys.exit(f"stage_losses: FAIL, '{entry}' is not STAGE=END:NEXT")
        if stage not in margins:
            sys.exit(f"stage_losses: FAIL, {args.margins} has no margin for {stage}")
        end = read_slack(end_path)
        following = read_slack(next_path)

        # LOSS
        # Over the worst endpoints of the next stage's first timing, the
        # stage's own slack minus the next one's. A positive loss is slack
        # given up.
        timed = [name for name in following if name.rpartition("/")[2] not in args.skip_pin]
        worst = sorted(timed, key=following.get)[:args.worst]
        losses = [end[name] - following[name] for name in worst if name in end]
        if len(losses) < len(worst) // 2:
            sys.exit(f"stage_losses: FAIL, only {len(losses)} of the {len(worst)} worst endpoints "
                     f"of {next_path} are timed in {end_path}")
        high = quantile(losses, 0.95)
        proposed = max(0.0, math.ceil(round(high / 0.05, 6)) * 0.05)
        print(f"{stage:<8} {min(end.values()):>+8.3f} {min(following.values()):>+9.3f} "
              f"{quantile(losses, 0.5):>+8.3f} {high:>+8.3f} {max(losses):>+8.3f} "
              f"{len(losses):>9} {margins[stage]:>7.2f} {proposed:>9.2f}")
        if margins[stage] + 1e-9 < high:
            misses.append(f"{stage} margin {margins[stage]:.2f} ns is under its loss of {high:.3f} ns")

    for miss in misses:
        print(f"MISS {miss}")
    print(f"stage_losses: {'PASS' if not misses else 'FAIL, ' + str(len(misses)) + ' misses'}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
