#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^(\s*)(\S+)\s+(\\\S+ |\S+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(((?:\\\S+ |[^()])*)\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("scan_flops", help="list of the kit's scan flops, one a line")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    scan = set(Path(args.scan_flops).read_text().split())
    text = Path(args.netlist).read_text()
    if not re.search(rf"^\s*input\s+{re.escape(args.scan_enable)}\s*;", text, re.M):
        sys.exit(f"scan_swap.py: the netlist has no input {args.scan_enable}")

    counts = {}

    def swap(match):
        indent, cell, name, body = match.groups()
        pins = dict(CONNECTION.findall(body))
        if "RESET_B" not in pins or "SCE" in pins or not re.match(r"sg13g2_df", cell):
            return match.group(0)
        twin = "sg13g2_s" + cell[len("sg13g2_"):]
        if twin not in scan:
            sys.exit(f"scan_swap.py: {cell} ({name.strip()}) has no scan twin in the kit")
        loop = pins.get("Q") or pins.get("Q_N")
        if not loop:
            sys.exit(f"scan_swap.py: {name.strip()} drives nothing")
        counts[twin] = counts.get(twin, 0) + 1
        # Until the chains are stitched each flop shifts its own output, so
        # shift holds every state and no net is left open.
        body = body.rstrip() + f",\n{indent}  .SCD({loop}),\n{indent}  .SCE({args.scan_enable})\n{indent}"
        return f"{indent}{twin} {name} ({body});"

    text = INSTANCE.sub(swap, text)
    left = sorted({m.group(2) for m in INSTANCE.finditer(text) if re.match(r"sg13g2_df", m.group(2))})
    if left:
        sys.exit(f"scan_swap.py: plain flops remain: {' '.join(left)}")
    Path(args.output).write_text(text)
    print("scan_swap.py: " + ", ".join(f"{n} {c}" for c, n in sorted(counts.items())) if counts
          else "scan_swap.py: no plain flop found")


if __name__ == "__main__":
    main()
