"""Trace the scan chains of a netlist from scan_in to scan_out and report them.

The report has the columns of the placement stage's chain report that the
scan shift simulation reads (chain, flops, lockups), and compares each chain
with a start report where one is given.
"""
import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
OUTPUTS = {"Q", "X", "Y", "Q_N"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--start", help="the start layout's chain report")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    loads = defaultdict(list)
    cells = {}
    for cell, name, body in INSTANCE.findall(text):
        pins = dict((pin, net) for pin, net in PIN.findall(body))
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if pin not in OUTPUTS:
                loads[net].append((name, pin))
    assigns = dict((left.strip(), right.strip()) for left, right in
                   re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", text, re.M))
    chains = sorted(int(index) for index in re.findall(r"scan_in\[(\d+)\]", text))
    chains = sorted(set(chains))
    if not chains:
        sys.exit(f"eco1_scan_chains: no scan_in port in {args.netlist}")

    rows = []
    for index in chains:
        net = f"scan_in[{index}]"
        flops = lockups = 0
        last = None
        seen = set()
        while True:
            # The next stage may sit behind hold or port buffers.
            step = None
            frontier = [net]
            visited = {net}
            for _ in range(8):
                following = []
                for each in frontier:
                    for name, pin in loads.get(each, []):
                        cell, pins = cells[name]
                        if pin == "SCD" and cell.startswith("sg13g2_sdf"):
                            step = step or (name, "flop")
                        elif pin == "D" and cell.startswith("sg13g2_dllrq"):
                            step = step or (name, "lockup")
                        elif pin == "A" and re.match(r"sg13g2_(buf|dlygate|inv)", cell):
                            output = pins.get("X", pins.get("Y"))
                            if output not in visited:
                                following.append(output)
                if step:
                    break
                frontier = [each for each in following if each]
                visited.update(frontier)
            if step is None:
                break
            name, kind = step
            if name in seen:
                sys.exit(f"eco1_scan_chains: chain {index} loops at {name}")
            seen.add(name)
            if kind == "flop":
                flops += 1
                last = name
            else:
                lockups += 1
            net = cells[name][1].get("Q")
            if net is None:
                sys.exit(f"eco1_scan_chains: {name} has no Q")

        # The last flop reaches its port through the port's buffers.
        port = f"scan_out[{index}]"
        reached = {net}
        frontier = [net]
        for _ in range(6):
            following = []
            for each in frontier:
                for name, pin in loads.get(each, []):
                    cell, pins = cells[name]
                    if pin == "A" and re.match(r"sg13g2_(buf|dlygate|inv)", cell):
                        following.append(pins.get("X", pins.get("Y")))
            frontier = [each for each in following if each and each not in reached]
            reached.update(frontier)
        ends = {left for left, right in assigns.items() if right in reached}
        if port not in reached and port not in ends:
            sys.exit(f"eco1_scan_chains: chain {index} ends at {net}, which does not reach {port}")
        rows.append((index, flops, lockups, last))

    start = {}
    if args.start:
        for line in open(args.start).read().splitlines()[1:]:
            fields = line.split()
            start[int(fields[0])] = (int(fields[1]), int(fields[2]), fields[-1])

    with open(args.output, "w") as out:
        out.write(f"{'chain':<8} {'flops':>5} {'lockups':>7}  {'against start':<14} last_flop\n")
        for index, flops, lockups, last in rows:
            if index in start:
                before = start[index]
                change = "same" if before[:2] == (flops, lockups) else f"was {before[0]}/{before[1]}"
            else:
                change = "-"
            out.write(f"{index:<8} {flops:>5} {lockups:>7}  {change:<14} {last}\n")
    total = sum(row[1] for row in rows)
    print(f"eco1_scan_chains: {len(rows)} chains, {total} flops, written to {args.output}")


if __name__ == "__main__":
    main()
