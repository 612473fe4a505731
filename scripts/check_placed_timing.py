#!/usr/bin/env python3
"""Hold a placed database's setup slack to its stage target.

Reads the 'worst slack max' and 'tns max' lines that the placement stage
prints, and fails when the worst slack is below the limit (5% of the core
period by default), when either line is missing, or when a line cannot be read.
"""

import argparse
import re
import sys

PERIOD_NS = 7.843


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--limit", type=float, default=-0.05 * PERIOD_NS,
                        help="least worst slack in ns (default: -5%% of the period)")
    args = parser.parse_args()

    figures = {}
    try:
        text = open(args.log).read()
    except OSError as error:
        print(f"check_placed_timing: FAIL, cannot read {args.log}: {error}")
        return 1
    for name in ("worst slack max", "tns max"):
        found = re.findall(rf"^{name} (\S+)$", text, re.MULTILINE)
        if not found:
            print(f"check_placed_timing: FAIL, no '{name}' line in {args.log}")
            return 1
        try:
            figures[name] = float(found[-1])
        except ValueError:
            print(f"check_placed_timing: FAIL, unreadable '{name} {found[-1]}'")
            return 1

    wns = figures["worst slack max"]
    tns = figures["tns max"]
    verdict = "pass" if wns >= args.limit else "FAIL"
    print(f"check_placed_timing: {verdict}, WNS {wns:.3f} ns (limit {args.limit:.3f}), TNS {tns:.3f} ns")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
