#!/usr/bin/env python3
"""Hold the routed database to its stage targets.

Reads the stage's slack lines (one a corner), the router's DRC report, the
antenna report and the routed DEF. Fails on negative setup or hold slack at
any corner, on any DRC or antenna violation, on a net of two or more pins
without wiring, and on a missing or unreadable report, unless the key of the
miss stands in tb/pending.
"""

import argparse
import pathlib
import re
import sys

SLACK = re.compile(r"^(\w+): setup WNS (\S+) TNS (\S+),\s+hold WNS (\S+) TNS (\S+)$", re.MULTILINE)


def listed(key, pending):
    try:
        rows = pathlib.Path(pending).read_text().splitlines()
    except OSError:
        return False
    return any(row.split()[:1] == [key] for row in rows if row.strip())


def unrouted_nets(path):
    # A net of two or more pins with no wire of its own in the routed DEF.
    try:
        text = path.read_text()
    except OSError as error:
        print(f"check_routed: FAIL, cannot read {path}: {error}")
        return None
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        print(f"check_routed: FAIL, no NETS section in {path}")
        return None
    declared = int(re.match(r"\nNETS (\d+) ;", text[start:]).group(1))
    statements = text[text.index("\n", start + 1):end].split(";")[:-1]
    if len(statements) != declared:
        print(f"check_routed: FAIL, {len(statements)} nets read of the {declared} that {path} declares")
        return None
    unrouted = []
    for statement in statements:
        name = statement.split()[1]
        pins = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", statement.split("+")[0]))
        if pins >= 2 and "+ ROUTED" not in statement:
            unrouted.append(name)
    return unrouted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stem", help="stage stem, e.g. build/flow/7_route")
    parser.add_argument("--pending", default="tb/pending")
    args = parser.parse_args()

    misses = []
    try:
        log = pathlib.Path(args.stem + ".log").read_text()
    except OSError as error:
        print(f"check_routed: FAIL, cannot read the stage log: {error}")
        return 1
    corners = SLACK.findall(log)
    if not corners:
        print("check_routed: FAIL, no slack line in the stage log")
        return 1
    latest = {}
    for corner, setup, setup_total, hold, hold_total in corners:
        latest[corner] = (float(setup), float(setup_total), float(hold), float(hold_total))
    for corner, (setup, setup_total, hold, hold_total) in sorted(latest.items()):
        print(f"{corner}: setup WNS {setup:.3f} TNS {setup_total:.3f}, hold WNS {hold:.3f} TNS {hold_total:.3f}")
        if setup < 0:
            misses.append(f"routed_setup_{corner}")
        if hold < 0:
            misses.append(f"routed_hold_{corner}")

    for kind in ("drc", "antenna"):
        path = pathlib.Path(f"{args.stem}.{kind}.rpt")
        if not path.exists():
            print(f"check_routed: FAIL, no {kind} report {path}")
            return 1
        text = path.read_text()
        count = len(re.findall(r"violation", text, re.IGNORECASE)) if kind == "drc" else \
            sum(int(n) for n in re.findall(r"Found (\d+) (?:net|pin) violations", text))
        if kind == "antenna" and text.strip() and not re.search(r"Found \d+", text):
            count = len([line for line in text.splitlines() if line.strip()])
        print(f"{kind}: {count} violations")
        if count:
            misses.append(f"routed_{kind}")

    unrouted = unrouted_nets(pathlib.Path(args.stem + ".def"))
    if unrouted is None:
        return 1
    print(f"unrouted nets: {len(unrouted)}" + (f" ({', '.join(unrouted[:5])})" if unrouted else ""))
    if unrouted:
        misses.append("routed_unrouted")

    unlisted = [key for key in misses if not listed(key, args.pending)]
    for key in misses:
        print(f"miss {key}" + ("  (listed)" if key not in unlisted else ""))
    print("check_routed: " + ("FAIL" if unlisted else "PASS"))
    return 1 if unlisted else 0


if __name__ == "__main__":
    sys.exit(main())
