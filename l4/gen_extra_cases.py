#!/usr/bin/env python3
import argparse
from pathlib import Path

import numpy as np

# make l4-cases copies this script beside scripts/gen_cases.py and the patched model, so both
# cases and expectations come from the patched model.
import gen_cases

LANES = 4
QUIET_LEVEL = 1.0  # receiver noise, LSB rms per part
QUIET_SAMPLES = 2000


# CASES
def quiet_band(case, seed):
    # With no station in the band the regenerators low-pass a vector of a few LSB, so the
    # replica's phase turns on the last bits of the mixer and filter products. The lanes adapt
    # on those replicas, and one word of each of a lane's four filters is read back.
    rng = np.random.default_rng(seed)
    noise = QUIET_LEVEL * (rng.standard_normal((2, QUIET_SAMPLES)) + 1j * rng.standard_normal((2, QUIET_SAMPLES)))
    words = gen_cases.pack_beats(noise)
    case.reset(7)
    case.sink(1)
    case.stream(words, 0, QUIET_SAMPLES - 1, {})
    case.drain()
    case.counters()
    for lane in range(case.lanes):
        for word in (5, 21, 37, 53):
            case.readback(lane, word)


CASES = [quiet_band]


def main():
    parser = argparse.ArgumentParser(description="Write the four-lane derivative's own cases.")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    for number, build in enumerate(CASES, start=len(gen_cases.CASES)):
        case = gen_cases.Case(build.__name__, LANES)
        build(case, gen_cases.SEED + number)
        case.finish()
        case.write_files(args.out)
        print(f"{case.name:<15} {case.beats:6d} samples {len(case.expected):5d} beats {len(case.commands):6d} commands")


if __name__ == "__main__":
    main()
