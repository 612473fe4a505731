#!/usr/bin/env python3
"""Proof that mutant 102 of the three-lane block's mutant check (ECO 4's equalizer) is
equivalent: bit 1 of the value after 'history_count <= history_count + 4'd1;' inverted.

history_count is read only by frame_seen = (history_count == 12), and it counts up to 12
and holds there. The proof first checks, on the patched RTL, that the register has no other
reader or writer than those lines, and then explores every state pair of the original and
mutated counters that any sequence of resets and update_finish pulses reaches, and compares
frame_seen in each. --bit N inverts another bit of the sum instead, for a run that must fail.
"""
import argparse
import re
import sys
from pathlib import Path

EXPECTED = [
    r"reg\s+\[3:0\]\s+history_count;",
    r"wire\s+frame_seen = history_count == 4'd12;",
    r"history_count <= 4'd0;",
    r"if \(history_count != 4'd12\)",
    r"history_count <= history_count \+ 4'd1;",
]


def check_uses(path):
    """Every line naming history_count, matched against the expected five."""
    lines = [line.strip() for line in Path(path).read_text().splitlines() if "history_count" in line]
    code = [re.sub(r"\s*//.*$", "", line) for line in lines]
    unmatched = [line for line in code if not any(re.fullmatch(pattern, line) for pattern in EXPECTED)]
    missing = [pattern for pattern in EXPECTED if not any(re.fullmatch(pattern, line) for line in code)]
    return code, unmatched, missing


def step(count, bit):
    """The counter's next value on update_finish; bit None is the original."""
    if count == 12:
        return count
    value = (count + 1) & 15
    return value if bit is None else value ^ (1 << bit)


def explore(bit):
    """Reachable (original, mutant) pairs from reset; the first pair whose frame_seen
    differs, with the pulses that reach it, or None."""
    start = (0, 0)
    seen = {start: []}
    frontier = [start]
    while frontier:
        following = []
        for pair in frontier:
            trace = seen[pair]
            if (pair[0] == 12) != (pair[1] == 12):
                return seen, (pair, trace)
            for move, target in (("reset", (0, 0)), ("update_finish", (step(pair[0], None), step(pair[1], bit))),
                                 ("idle", pair)):
                if target not in seen:
                    seen[target] = trace + [move]
                    following.append(target)
        frontier = following
    return seen, None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("rtl", nargs="?", default="build/eco/src/rtl/fac_equalizer.v",
                        help="the patched fac_equalizer.v (make eco-src)")
    parser.add_argument("--bit", type=int, default=1, help="bit of the sum inverted (1 is mutant 102)")
    args = parser.parse_args()

    if not Path(args.rtl).is_file():
        print(f"survivor_102: FAIL, no file {args.rtl}")
        return 2
    code, unmatched, missing = check_uses(args.rtl)
    if unmatched or missing:
        print("survivor_102: UNDECIDED, history_count has other uses than the proof covers:")
        for line in unmatched:
            print(f"  unexpected: {line}")
        for pattern in missing:
            print(f"  not found:  {pattern}")
        return 2
    print(f"survivor_102: history_count appears in {len(code)} lines, all of them the expected ones")

    seen, difference = explore(args.bit)
    if difference:
        (original, mutant), trace = difference
        print(f"survivor_102: FAIL, bit {args.bit} inverted: after {len(trace)} steps ({', '.join(trace)})"
              f" the original counts {original} and the mutant {mutant}, so frame_seen differs")
        return 1
    mutant_path = [0]
    while mutant_path[-1] != 12 and len(mutant_path) < 20:
        mutant_path.append(step(mutant_path[-1], args.bit))
    print(f"survivor_102: EQUIVALENT, bit {args.bit} inverted: {len(seen)} reachable state pairs, frame_seen equal"
          f" in each; the mutant counts {', '.join(map(str, mutant_path))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
