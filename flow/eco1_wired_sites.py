"""Rows and x spans that signal wiring on Metal1 and Metal2 covers in a routed DEF.

A new cell placed under such wiring has its pins reached only once the
router moves the other net, so the ECO places its cells elsewhere.
"""
import argparse
import re
import sys
from collections import defaultdict

LAYERS = ("Metal1", "Metal2")
HALF_WIDTH = 240  # database units beside a wire or via centre that a cell keeps clear


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    rows = []
    shapes = []
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    in_nets = False
    layer = None
    with open(args.def_file) as handle:
        for line in handle:
            if line.startswith("ROW "):
                fields = line.split()
                rows.append(int(fields[4]))
                continue
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            for part in re.split(r"(?=\+ ROUTED |\bNEW )", line):
                match = re.match(r"\s*(?:\+ ROUTED|NEW)\s+(\S+)\s+(.*)", part)
                if not match:
                    continue
                layer, rest = match.groups()
                # A via from Metal2 up still lands on Metal2.
                via = re.search(r"\)\s+(Via(\d)\S*)", rest)
                on_layer = layer in LAYERS or (via and via.group(2) in ("1", "2"))
                if not on_layer:
                    continue
                points = []
                x = y = None
                for px, py in point.findall(rest):
                    x = x if px == "*" else int(px)
                    y = y if py == "*" else int(py)
                    points.append((x, y))
                if not points:
                    continue
                xs = [p[0] for p in points]
                ys = [p[1] for p in points]
                shapes.append((min(xs) - HALF_WIDTH, max(xs) + HALF_WIDTH, min(ys), max(ys)))
    if not rows or not shapes:
        sys.exit(f"eco1_wired_sites: no rows or no Metal1 and Metal2 wiring read from {args.def_file}")

    rows = sorted(set(rows))
    height = min(b - a for a, b in zip(rows, rows[1:]) if b > a)
    covered = defaultdict(list)
    for x_low, x_high, y_low, y_high in shapes:
        first = (y_low - rows[0]) // height
        last = (y_high - rows[0]) // height
        for index in range(max(first, 0), last + 1):
            covered[rows[0] + index * height].append((x_low, x_high))

    with open(args.output, "w") as out:
        for row in sorted(covered):
            spans = sorted(covered[row])
            merged = [list(spans[0])]
            for low, high in spans[1:]:
                if low <= merged[-1][1]:
                    merged[-1][1] = max(merged[-1][1], high)
                else:
                    merged.append([low, high])
            out.write(f"{row} " + " ".join(f"{low} {high}" for low, high in merged) + "\n")
    print(f"eco1_wired_sites: {len(shapes)} Metal1 and Metal2 shapes over {len(covered)} rows")


if __name__ == "__main__":
    main()
