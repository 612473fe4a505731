#!/usr/bin/env python3
import argparse
import sys


def read_slack(path):
    slack = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 2:
                sys.exit(f"stage_losses: {path}:{number}: unreadable line '{line.rstrip()}'")
            slack[words[0]] = float(words[1])
    if not slack:
        sys.exit(f"stage_losses: {path} holds no endpoint")
    return slack


def quantile(values, share):
    values = sorted(values)
    return values[int(round(share * (len(values) - 1)))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stages", nargs="+", metavar="NAME=FILE",
                        help="endpoint slack files in flow order, as check_correlation.tcl writes them")
    parser.add_argument("--worst", type=int, default=500, help="endpoints compared at each step")
    args = parser.parse_args()

    stages = []
    for entry in args.stages:
        name, _, path = entry.partition("=")
        if not path:
            sys.exit(f"stage_losses: '{entry}' is not NAME=FILE")
        stages.append((name, read_slack(path)))
    if len(stages) < 2:
        sys.exit("stage_losses: give two stages or more")

    # LOSSES
    # Over the worst endpoints of the later stage, the earlier stage's slack
    # minus the later one's. A positive loss is slack given up.
    print(f"{'from':<14} {'to':<14} {'WNS from':>9} {'WNS to':>9} {'WNS loss':>9} "
          f"{'median':>8} {'95%':>8} {'max':>8} {'compared':>9}")
    for (early_name, early), (late_name, late) in zip(stages, stages[1:]):
        worst = sorted(late, key=late.get)[:args.worst]
        losses = [early[name] - late[name] for name in worst if name in early]
        if not losses:
            sys.exit(f"stage_losses: no endpoint of {late_name} is timed in {early_name}")
        wns_early = min(early.values())
        wns_late = min(late.values())
        print(f"{early_name:<14} {late_name:<14} {wns_early:>+9.3f} {wns_late:>+9.3f} "
              f"{wns_early - wns_late:>+9.3f} {quantile(losses, 0.5):>+8.3f} {quantile(losses, 0.95):>+8.3f} "
              f"{max(losses):>+8.3f} {len(losses):>9}")


if __name__ == "__main__":
    main()
