#!/usr/bin/env python3
"""Cases of the reference identification (Fallow-FAC design plan, section Equalizer and soft
symbols): every reference carries the standard's sequence with its own identification r mod 4,
so in block positions 10 to 12 the references of a symbol differ in sign. Each case is written
for the bench with the patched model's output, and is checked here first against the model
told every reference's sign as sent."""
import argparse
import sys
from pathlib import Path

import numpy as np

# Run from beside scripts/gen_cases.py and gen_sign_cases.py, so that the case and its
# expectations come from the model next to that copy.
import gen_sign_cases as sign_cases

model = sign_cases.model

SEED = 3600
SPACING = sign_cases.SPACING
ECHO = (26, 0.8)                         # 26 samples (35 us) earlier, at 0.8 of the channel
UNSMOOTHED = (model.RESET_VALUES[model.EQUALIZER] & ~7) | 0


def check(name, case, known, sent, first):
    """From symbol first on, no sign decision wrong and the soft symbols those of the known
    references; the frame found nowhere."""
    shares = sign_cases.wrong_shares(case.expected, sent)
    known_shares = sign_cases.wrong_shares(known.expected, sent)
    sign_cases.report(name, shares, case.signs)
    worst = max(shares[first:])
    same = case.expected == known.expected
    found = case.model.equalizer.locked or any(case.flips)
    print(f"{name}: symbols {first} to {len(shares) - 1}, at most {100 * worst:.2f}% wrong"
          f" ({100 * max(known_shares[first:]):.2f}% with the references known); soft symbols"
          f" {'equal' if same else 'differ from'} those of known references; frame {'found' if found else 'not found'}")
    return worst == 0 and same and not found


class Watched(sign_cases.model.Equalizer):
    """The patched equalizer, noting the identifications that each symbol turns."""

    def reset(self):
        super().reset()
        self.flips = []

    def frame(self, negative):
        flips = super().frame(negative)
        self.flips.append(any(flips))
        return flips


def run(name, lanes, seed, positions, equalizer=None, echo=None):
    """The case from block position positions[0] on, and the same told the references as sent."""
    signs = sign_cases.identified_signs(positions)
    flags = [SPACING * m for m in range(len(positions))]
    watched = Watched()
    case, sent = sign_cases.run(name, lanes, seed, signs, flags, 0, echo=echo, equalizer=equalizer, watch=watched)
    known, _ = sign_cases.run(name, lanes, seed, signs, flags, 0, known=True, echo=echo, equalizer=equalizer)
    case.signs = signs
    case.flips = watched.flips
    return case, known, sent


def identification(lanes):
    """Block positions 5 to 15 at the reset smoothing (2): from the second symbol no decision
    is wrong."""
    case, known, sent = run("reference_identification", lanes, SEED, list(range(5, 16)))
    return case, check(case.name, case, known, sent, 1)


def unsmoothed(lanes):
    """Case 1 at smoothing 0."""
    case, known, sent = run("reference_identification_unsmoothed", lanes, SEED + 1, list(range(5, 16)),
                            equalizer=UNSMOOTHED)
    return case, check(case.name, case, known, sent, 1)


def echo(lanes):
    """Case 1's signal through a two-path channel, block positions 8 to 17: the echo weights the
    references unevenly, and no frame may be found where none is sent."""
    case, known, sent = run("reference_echo", lanes, SEED + 2, list(range(8, 18)), echo=ECHO)
    return case, check(case.name, case, known, sent, 1)


def main():
    parser = argparse.ArgumentParser(description="Write the cases of the reference identification and check them.")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--lanes", type=int, default=3, help="NUM_LANES of the design under test")
    args = parser.parse_args()

    results = [identification(args.lanes), unsmoothed(args.lanes), echo(args.lanes)]
    failed = [case.name for case, good in results if not good]
    if failed:
        print("gen_identification_cases: FAIL, " + ", ".join(failed))
        sys.exit(1)
    for case, _ in results:
        case.write_files(args.out)
        print(f"{case.name:<36} {case.beats:6d} samples {len(case.expected):5d} beats {len(case.commands):6d} commands")


if __name__ == "__main__":
    main()
