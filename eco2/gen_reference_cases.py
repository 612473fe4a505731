#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import numpy as np

# Run from beside scripts/gen_cases.py, so that the case and its expectations come from the
# model next to that copy.
import gen_cases

model = gen_cases.model

REFERENCE_SIGNS = (1, -1, -1, 1, -1, 1)  # every reference of symbol m carries REFERENCE_SIGNS[m] (1 + j) / sqrt 2
FIRST_BOUNDARY = 100
CHECKED_SYMBOLS = range(2, 6)
WRONG_LIMIT = 0.01
DATA_CARRIERS = [j for j in range(model.SIDEBAND_CARRIERS) if j % model.REFERENCE_SPACING]


# SIGNAL
def reference_signal(rng, count, boundaries):
    """Both antennas over samples 0..count-1, one symbol from each boundary, silence elsewhere.
    Also returns the QPSK sent, [symbol][side][j] = (real sign, imaginary sign)."""
    margin = 16
    transmitted = np.zeros(count + margin, dtype=complex)
    sent = []
    for sign, start in zip(REFERENCE_SIGNS, boundaries):
        bins = np.zeros(model.FFT_SIZE, dtype=complex)
        symbol = [{}, {}]
        for side in range(2):
            for j in range(model.SIDEBAND_CARRIERS):
                if j % model.REFERENCE_SPACING == 0:
                    value = sign * (1 + 1j) / np.sqrt(2)
                else:
                    parts = (int(rng.choice((-1, 1))), int(rng.choice((-1, 1))))
                    symbol[side][j] = parts
                    value = (parts[0] + 1j * parts[1]) / np.sqrt(2)
                bins[model.carrier_bin(side, j)] = value
        body = gen_cases.CARRIER_LEVEL * np.fft.ifft(bins) * model.FFT_SIZE
        transmitted[margin + start:margin + start + model.SYMBOL_SAMPLES] = np.concatenate(
            [body[-model.GUARD_SAMPLES:], body])
        sent.append(symbol)

    received = np.zeros((2, count), dtype=complex)
    for a, paths in enumerate(gen_cases.WANTED_PATHS):
        for delay, gain in paths:
            received[a] += gain * transmitted[margin - delay:margin - delay + count]

    # offset as the boundaries carry it, removed again by the derotator
    noise = gen_cases.NOISE_LEVEL * (rng.standard_normal((2, count)) + 1j * rng.standard_normal((2, count)))
    rotation = np.exp(2j * np.pi * gen_cases.OFFSET / 65536 * np.arange(count))
    received = (received + noise) * rotation
    peak = max(np.abs(received.real).max(), np.abs(received.imag).max())
    assert peak < 32767, f"input clips at {peak:.0f}"
    return received, sent


# CASE
def reference_bpsk(case, seed):
    rng = np.random.default_rng(seed)
    boundaries = [FIRST_BOUNDARY + model.SYMBOL_SAMPLES * m for m in range(len(REFERENCE_SIGNS))]
    last = case.symbol_end(boundaries[-1])
    received, sent = reference_signal(rng, last + 1, boundaries)
    words = gen_cases.pack_beats(received)

    # both neighbors and adaptation off, EQUALIZER at its reset value
    case.reset(7)
    case.sink(1)
    case.write(model.CONTROL, 0x0)
    case.stream(words, 0, last, {b: gen_cases.OFFSET for b in boundaries})
    case.drain()
    case.counters()
    case.wait_symbols(len(boundaries))
    case.idle(12000)
    case.counters()
    case.estimates()
    return sent


# SIGN DECISIONS
def soft_part(beat, shift):
    value = (beat >> shift) & 0xFFF
    return value - 0x1000 if value & 0x800 else value


def wrong_shares(expected, sent):
    """Share of soft-symbol parts whose sign differs from the QPSK sent, symbol by symbol. A
    part of zero decides +1, as the decoder's sign bit does."""
    beats = model.DATA_CARRIERS * 2
    assert len(expected) == beats * len(sent), f"{len(expected)} beats for {len(sent)} symbols"
    shares = []
    for m, symbol in enumerate(sent):
        wrong = 0
        for number in range(beats):
            beat = expected[m * beats + number]
            parts = symbol[number % 2][DATA_CARRIERS[number // 2]]
            decided = [1 if soft_part(beat, 20) >= 0 else -1, 1 if soft_part(beat, 8) >= 0 else -1]
            wrong += (decided[0] != parts[0]) + (decided[1] != parts[1])
        shares.append(wrong / (2 * beats))
    return shares


def main():
    parser = argparse.ArgumentParser(description="Write the reference_bpsk case and check its sign decisions.")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--lanes", type=int, default=3, help="NUM_LANES of the design under test")
    args = parser.parse_args()

    case = gen_cases.Case("reference_bpsk", args.lanes)
    sent = reference_bpsk(case, gen_cases.SEED + len(gen_cases.CASES))
    case.finish()

    shares = wrong_shares(case.expected, sent)
    for m, share in enumerate(shares):
        print(f"symbol {m}, references {REFERENCE_SIGNS[m]:+d}: {100 * share:5.1f}% wrong sign decisions")
    checked = float(np.mean([shares[m] for m in CHECKED_SYMBOLS]))
    print(f"symbols {CHECKED_SYMBOLS.start} to {CHECKED_SYMBOLS.stop - 1}: {100 * checked:.2f}% wrong sign decisions"
          f" (limit {100 * WRONG_LIMIT:.0f}%)")
    if checked > WRONG_LIMIT:
        print("reference_bpsk: FAIL, the estimates follow the reference modulation")
        sys.exit(1)

    case.write_files(args.out)
    print(f"{case.name:<15} {case.beats:6d} samples {len(case.expected):5d} beats {len(case.commands):6d} commands")


if __name__ == "__main__":
    main()
