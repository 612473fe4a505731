#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

MODULE = re.compile(r"^module\s+(\\\S+|\S+?)\s*\(.*?^endmodule", re.M | re.S)
INSTANCE = re.compile(r"^\s+(\\\S+|[A-Za-z_]\S*)\s+(\\\S+ |[A-Za-z_]\S*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def read_modules(text):
    modules = {}
    for match in MODULE.finditer(text):
        name = match.group(1).lstrip("\\")
        body = match.group(0).split(";", 1)[1]
        modules[name] = [(kind.lstrip("\\"), inst.strip().lstrip("\\"))
                         for kind, inst in INSTANCE.findall(body) if kind not in KEYWORDS]
    return modules


def base(module):
    return re.sub(r"\$v?\d+$", "", module)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="hierarchical netlist")
    parser.add_argument("cell_area", help="cell_area.csv of the kit set-up")
    parser.add_argument("--top", required=True)
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    area = {row["cell"]: float(row["area_um2"]) for row in csv.DictReader(open(args.cell_area))}
    modules = read_modules(Path(args.netlist).read_text())
    if args.top not in modules:
        sys.exit(f"unit_counts.py: no module {args.top} in {args.netlist}")

    def tally(module):
        cells = flops = 0
        cell_area = 0.0
        macros = 0
        for kind, _ in modules[module]:
            if kind in modules:
                sub = tally(kind)
                cells, flops, cell_area, macros = (cells + sub[0], flops + sub[1],
                                                   cell_area + sub[2], macros + sub[3])
            elif kind in args.macros:
                macros += 1
            elif kind in area:
                cells += 1
                cell_area += area[kind]
                flops += kind.startswith(("sg13g2_sdf", "sg13g2_df"))
            else:
                sys.exit(f"unit_counts.py: {kind} in {module} is neither a cell nor a module")
        return cells, flops, cell_area, macros

    rows = []

    def walk(module, path):
        for kind, inst in modules[module]:
            if kind in modules:
                rows.append((f"{path}{inst}", base(kind), *tally(kind)))
                walk(kind, f"{path}{inst}.")

    walk(args.top, "")
    total = tally(args.top)
    outer = [r for r in rows if not any(r[0].startswith(o[0] + ".") for o in rows)]
    rows.append(("(top level, flat units)", args.top, *[total[i] - sum(r[i + 2] for r in outer) for i in range(4)]))

    lines = ["Cells of each kept instance, its own kept instances included.", "",
             "| instance | module | cells | flops | cell area (um2) | SRAMs |",
             "|---|---|---:|---:|---:|---:|"]
    for inst, module, cells, flops, cell_area, macros in rows:
        lines.append(f"| {inst} | {module} | {cells:,} | {flops:,} | {cell_area:,.0f} | {macros} |")
    lines.append(f"| total | | {total[0]:,} | {total[1]:,} | {total[2]:,.0f} | {total[3]} |")

    by_module = {}
    for inst, module, cells, *_ in rows:
        by_module.setdefault(module, []).append(cells)
    lines += ["", "| module | instances | cells each (mean) | cells |", "|---|---:|---:|---:|"]
    for module, counts in sorted(by_module.items(), key=lambda item: -sum(item[1])):
        lines.append(f"| {module} | {len(counts)} | {sum(counts) / len(counts):,.0f} | {sum(counts):,} |")
    Path(args.output).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
