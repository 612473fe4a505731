#!/usr/bin/env python3
import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser(description="Overflow of a congestion report, in total and by area.")
parser.add_argument("report")
parser.add_argument("--bin", type=float, default=200.0, help="side of an area, um")
parser.add_argument("--top", type=int, default=8)
args = parser.parse_args()

try:
    text = open(args.report).read()
except OSError as error:
    sys.exit(f"congestion: FAIL, {error}")

areas = collections.Counter()
entries = text.count("violation type:")
found = 0
for match in re.finditer(r"congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\)", text):
    x, y = float(match.group(2)), float(match.group(3))
    areas[(int(x // args.bin * args.bin), int(y // args.bin * args.bin))] += int(match.group(1))
    found += 1
if found != entries:
    sys.exit(f"congestion: FAIL, read {found} of {entries} entries of {args.report}")

print(f"congestion: {entries} gcell edges over capacity, {sum(areas.values())} tracks in total")
for (x, y), tracks in areas.most_common(args.top):
    print(f"  x {x:.0f} to {x + args.bin:.0f} um, y {y:.0f} to {y + args.bin:.0f} um: {tracks}")
