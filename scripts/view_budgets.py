#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# Interface, port pattern, clock, period and the SDC's outside delay (ns).
INTERFACES = [
    ("front end", r"fe_(?!aclk|aresetn)", "fe_aclk", 20.996, 8.4),
    ("symbols", r"sym_", "core_clk", 7.843, 3.5),
    ("AXI4-Lite", r"axil_(?!aclk|aresetn)", "axil_aclk", 15.686, 7.8),
]
LOAD_PF = 0.020
INPUT_SLEW_NS = 0.1


def blocks(text, keyword):
    """Each 'keyword(name) { ... }' group at any depth, as (name, body)."""
    for match in re.finditer(rf'\b{keyword}\s*\(\s*"?([^")]*)"?\s*\)\s*{{', text):
        depth = 1
        position = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            if brace is None:
                sys.exit(f"view_budgets: FAIL, unbalanced group {keyword}({match.group(1)})")
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        yield match.group(1), text[match.end():position - 1]


def numbers(text):
    return [float(v) for v in re.findall(r"-?[\d.]+(?:e-?\d+)?", text)]


def table_value(body, kind, templates):
    """The value of a table at the index nearest the slew and load given."""
    values = []
    for template, table in re.findall(rf"{kind}\((\w+)\)\s*{{(.*?)}}", body, re.S):
        rows = [numbers(row) for row in re.findall(r'"([^"]*)"', re.search(r"values\((.*?)\);", table, re.S).group(1))]
        axes = templates.get(template)
        if axes is None:
            sys.exit(f"view_budgets: FAIL, no template {template}")
        choice = []
        for variable, index in axes:
            target = LOAD_PF if "capacitance" in variable else INPUT_SLEW_NS
            choice.append(min(range(len(index)), key=lambda i: abs(index[i] - target)))
        row = rows[choice[0]] if len(rows) > 1 else rows[0]
        values.append(row[choice[1]] if len(choice) > 1 else row[choice[0]])
    return max(values) if values else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty", help="the block's timing view at one corner")
    parser.add_argument("--insertion", nargs="+", metavar="CLOCK=NS", required=True,
                        help="each clock's mean insertion at the registers, which the SDC counts from")
    args = parser.parse_args()

    insertion = {}
    for entry in args.insertion:
        clock, _, value = entry.partition("=")
        insertion[clock] = float(value)
    text = Path(args.liberty).read_text()
    templates = {}
    for name, body in blocks(text, "lu_table_template"):
        variables = re.findall(r"variable_(\d)\s*:\s*(\w+)", body)
        indexes = {key: numbers(value) for key, value in re.findall(r'index_(\d)\s*\(\s*"([^"]*)"', body)}
        templates[name] = [(variable, indexes[key]) for key, variable in sorted(variables)]

    worst = {}
    for pin, body in blocks(text, "pin"):
        for arc_match in re.finditer(r"timing\s*\(\s*\)\s*{", body):
            depth = 1
            position = arc_match.end()
            while depth:
                brace = re.compile(r"[{}]").search(body, position)
                depth += 1 if brace.group() == "{" else -1
                position = brace.end()
            arc = body[arc_match.end():position - 1]
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', arc)
            kind = re.search(r"timing_type\s*:\s*(\w+)", arc)
            if not related or not kind:
                continue
            if kind.group(1) == "setup_rising":
                value = max(v for v in (table_value(arc, "rise_constraint", templates),
                                        table_value(arc, "fall_constraint", templates)) if v is not None)
                key = ("setup", related.group(1))
            elif kind.group(1) == "rising_edge":
                value = max(v for v in (table_value(arc, "cell_rise", templates),
                                        table_value(arc, "cell_fall", templates)) if v is not None)
                key = ("clock to output", related.group(1))
            else:
                continue
            current = worst.get((pin,) + key)
            worst[(pin,) + key] = value if current is None else max(current, value)

    print(f"{Path(args.liberty).name}: input slew {INPUT_SLEW_NS} ns, load {LOAD_PF * 1000:g} fF")
    print(f"{'interface':<10} {'figure':<16} {'worst pin':<22} {'model':>7} {'budget':>7} {'spare':>7}")
    misses = 0
    for name, pattern, clock, period, outside in INTERFACES:
        if clock not in insertion:
            sys.exit(f"view_budgets: FAIL, no insertion given for {clock}")
        for figure in ("setup", "clock to output"):
            found = [(value, pin) for (pin, kind, related), value in worst.items()
                     if kind == figure and related == clock and re.match(pattern, pin)]
            if not found:
                sys.exit(f"view_budgets: FAIL, no {figure} arc of {name} ports on {clock}")
            value, pin = max(found)
            # The SDC counts the outside delay from the mean arrival at the
            # registers, and the model from the clock pin. An input then
            # arrives that much later at the pin, and an output is needed
            # that much later.
            if figure == "setup":
                budget = period - outside - insertion[clock]
            else:
                budget = period - outside + insertion[clock]
            spare = budget - value
            misses += spare < 0
            print(f"{name:<10} {figure:<16} {pin:<22} {value:>7.3f} {budget:>7.3f} {spare:>+7.3f}")
    print(f"view_budgets: {'PASS' if not misses else 'FAIL, ' + str(misses) + ' over budget'}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
