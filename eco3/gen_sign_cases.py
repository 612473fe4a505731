#!/usr/bin/env python3
"""Cases of the reference rule (Fallow-FAC design plan, section Equalizer and soft symbols):
references on the standard's points, a block that opens at -(1 + j), a window move of one
sample and both neighbors on air. Each case is written for the bench with the patched model's
output, and the model's sign decisions are checked here first. The signal, the check against
known references and the sequence that references carry serve ECO 4's cases too."""
import argparse
import sys
from pathlib import Path

import numpy as np

# Run from beside scripts/gen_cases.py, so that the case and its expectations come from the
# model next to that copy.
import gen_cases

model = gen_cases.model

SEED = 3200
SPACING = model.SYMBOL_SAMPLES          # symbols sent every 2,160 samples from sample 0
LEVEL = 1500.0                          # rms of the OFDM signal
NOISE = 60.0                            # uniform noise, +-60 a part
CHANNELS = (1.0, 0.6 + 0.5j)            # flat, per antenna
NEIGHBORS = ((200000.0, (1.0, 0.3 + 0.7j)), (-200000.0, (0.8 - 0.2j, -0.5 + 0.6j)))
NEIGHBOR_LEVEL = 7000.0
WRONG_LIMIT = 0.01
DATA_CARRIERS = [j for j in range(model.SIDEBAND_CARRIERS) if j % model.REFERENCE_SPACING]
POINT = (1 + 1j) / np.sqrt(2)           # a reference sent as +1


# REFERENCE SEQUENCE
def block_negative(identification, block_count=0, service_mode=1):
    """Signs of a block's 32 symbols on a reference of this identification as sent, True for
    -(1 + j) (NRSC-5, FM Layer 1, the system control data sequence): the sync 0110010, 0 and
    its parity bit, 1, the identification's two bits and 0 with their parity bit, 0, 0 and the
    block count with its parity bit, 11, 10 and the service mode with their parity bit,
    differentially coded. Every block opens after a negative symbol."""
    bits = [0, 1, 1, 0, 0, 1, 0, 0, 0, 1, identification >> 1 & 1, identification & 1, 0]
    bits.append(bits[10] ^ bits[11] ^ bits[12])
    count = [block_count >> (3 - i) & 1 for i in range(4)]
    bits += [0, 0] + count + [sum(count) % 2]
    mode = [service_mode >> (5 - i) & 1 for i in range(6)]
    bits += [1, 1, 1, 0] + mode + [sum(mode) % 2]
    negative = True
    signs = []
    for bit in bits:
        negative ^= bool(bit)
        signs.append(negative)
    return signs


def identified_signs(positions, block_count=0):
    """Each symbol's reference signs, [symbol][r] = +-1, for block positions counted on from
    the block of block_count (32 and on are the next block), each reference r with its own
    identification r mod 4."""
    return [tuple(-1 if block_negative(r % 4, block_count + position // 32)[position % 32] else 1
                  for r in range(model.REFERENCE_COUNT)) for position in positions]


def reference_signs(sign):
    """One symbol's signs, [r] = +-1, from one sign for all references or one for each."""
    return tuple(sign) if isinstance(sign, tuple) else (sign,) * model.REFERENCE_COUNT


# SIGNAL
def signal(rng, count, signs, neighbors=False, echo=None):
    """Both antennas over samples 0..count-1, symbol m from sample 2,160 m with reference r at
    signs[m][r] (1 + j) / sqrt 2, or every reference at signs[m]. echo = (delay, gain) adds to
    each antenna the signal sent delay samples earlier at gain times its channel. Also returns
    the QPSK sent, [symbol][side][j] = signs."""
    bins_level = LEVEL / np.sqrt(2 * model.SIDEBAND_CARRIERS)
    transmitted = np.zeros(count, dtype=complex)
    sent = []
    for m, sign in enumerate(signs):
        sign = reference_signs(sign)
        bins = np.zeros(model.FFT_SIZE, dtype=complex)
        symbol = [{}, {}]
        for side in range(2):
            for j in range(model.SIDEBAND_CARRIERS):
                if j % model.REFERENCE_SPACING == 0:
                    value = sign[j // model.REFERENCE_SPACING] * POINT
                else:
                    parts = (int(rng.choice((-1, 1))), int(rng.choice((-1, 1))))
                    symbol[side][j] = parts
                    value = (parts[0] + 1j * parts[1]) / np.sqrt(2)
                bins[model.carrier_bin(side, j)] = value
        body = bins_level * np.fft.ifft(bins) * model.FFT_SIZE
        whole = np.concatenate([body[-model.GUARD_SAMPLES:], body])
        start = SPACING * m
        stop = min(start + model.SYMBOL_SAMPLES, count)
        if start < count:
            transmitted[start:stop] = whole[:stop - start]
        sent.append(symbol)

    if echo is not None:
        delay, gain = echo
        transmitted[delay:] += gain * transmitted[:count - delay].copy()
    received = np.array([gain * transmitted for gain in CHANNELS])
    if neighbors:
        t = np.arange(count, dtype=float)
        for frequency, gains in NEIGHBORS:
            phase = gen_cases.fm_phase(rng, 75000.0)(t)
            carrier = rng.uniform(0, 2 * np.pi)
            station = NEIGHBOR_LEVEL * np.exp(1j * (2 * np.pi * frequency * t / gen_cases.SAMPLE_RATE + phase + carrier))
            for a, gain in enumerate(gains):
                received[a] += gain * station
    received += rng.uniform(-NOISE, NOISE, (2, count)) + 1j * rng.uniform(-NOISE, NOISE, (2, count))
    peak = max(np.abs(received.real).max(), np.abs(received.imag).max())
    assert peak < 32767, f"input clips at {peak:.0f}"
    return received, sent


# KNOWN REFERENCES
class KnownEqualizer(model.Equalizer):
    """The patched equalizer told each symbol's reference signs as sent, for comparison."""

    def __init__(self, signs):
        self.signs = signs

    def reset(self):
        super().reset()
        self.symbol = 0

    def sign_decision(self, sums):
        signs = reference_signs(self.signs[self.symbol])
        negative = []
        for c in range(len(sums)):
            sent = {signs[r] for r in range(c, model.REFERENCE_COUNT, len(sums))}
            assert len(sent) == 1, f"symbol {self.symbol}: identification {c} sent with both signs"
            negative.append(sent.pop() < 0)
        self.symbol += 1
        return negative


# CASE
def run(name, lanes, seed, signs, flags, control, neighbors=False, known=False, echo=None, equalizer=None,
        watch=None):
    """Core reset, CONTROL and EQUALIZER (unless None), the symbols flagged at flags, and the
    estimates read back. watch is an equalizer of the model's class to run in the case's model."""
    rng = np.random.default_rng(seed)
    case = gen_cases.Case(name, lanes)
    case.delay = model.align_reset(lanes)   # ALIGN keeps its reset value
    if known:
        case.model.equalizer = KnownEqualizer(signs)
        case.model.equalizer.reset()
    elif watch is not None:
        case.model.equalizer = watch
        case.model.equalizer.reset()
    last = case.symbol_end(flags[-1])
    received, sent = signal(rng, last + 1, signs, neighbors, echo)
    words = gen_cases.pack_beats(received)

    case.reset(7)
    case.sink(1)
    if control is not None:
        case.write(model.CONTROL, control)
    if equalizer is not None:
        case.write(model.EQUALIZER, equalizer)
    case.stream(words, 0, last, {b: 0 for b in flags}, offset=0)
    case.drain()
    case.counters()
    case.wait_symbols(len(flags))
    case.idle(12000)
    case.counters()
    case.estimates()
    case.finish()
    return case, sent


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


def report(name, shares, signs):
    for m, share in enumerate(shares):
        sent = "".join("+" if sign > 0 else "-" for sign in reference_signs(signs[m]))
        print(f"{name}: symbol {m}, references {sent}: {100 * share:5.1f}% wrong sign decisions")


def limit_check(name, shares, symbols):
    """Every symbol named within WRONG_LIMIT."""
    worst = max(shares[m] for m in symbols)
    print(f"{name}: symbols {symbols[0]} to {symbols[-1]}, at most {100 * worst:.2f}% wrong"
          f" (limit {100 * WRONG_LIMIT:.0f}%)")
    return worst <= WRONG_LIMIT


# THE FOUR CASES
def constellation(lanes):
    signs = (1,) * 5
    case, sent = run("reference_constellation", lanes, SEED, signs, [SPACING * m for m in range(5)], 0)
    shares = wrong_shares(case.expected, sent)
    report(case.name, shares, signs)
    return case, limit_check(case.name, shares, range(2, 5))


def sync(lanes):
    """A block from its first symbol, each reference with its own identification: the sync,
    the identification and two symbols more. The sign of the first symbols cannot be known
    before the frame, sync and identification, has passed; from the symbol after it every
    decision must be right."""
    signs = identified_signs(range(15))
    case, sent = run("reference_sync", lanes, SEED + 1, signs, [SPACING * m for m in range(len(signs))], 0)
    shares = wrong_shares(case.expected, sent)
    report(case.name, shares, signs)
    return case, limit_check(case.name, shares, range(13, 15))


def move(lanes):
    """Flags of symbols 3 to 8 one sample early: the estimates must be right again within
    three symbols, as the smoothing of known references gives."""
    signs = (1,) * 9
    flags = [SPACING * m - (1 if m >= 3 else 0) for m in range(9)]
    case, sent = run("reference_move", lanes, SEED + 2, signs, flags, 0)
    shares = wrong_shares(case.expected, sent)
    report(case.name, shares, signs)
    known, _ = run("reference_move", lanes, SEED + 2, signs, flags, 0, known=True)
    known_shares = wrong_shares(known.expected, sent)
    report(case.name + " (references known)", known_shares, signs)
    same = case.expected == known.expected
    print(f"{case.name}: soft symbols {'equal' if same else 'differ from'} those of known references")
    return case, limit_check(case.name, shares, range(6, 9)) and same


def interference(lanes, seeds):
    """Both neighbors on air in the reset configuration: the sign decisions of symbols 2 to 4
    may be no worse than with the references known, on each signal."""
    signs = (1,) * 5
    flags = [SPACING * m for m in range(5)]
    cases = []
    good = True
    for number, seed in enumerate(seeds):
        case, sent = run("reference_interference", lanes, seed, signs, flags, None, neighbors=True)
        known, _ = run("reference_interference", lanes, seed, signs, flags, None, neighbors=True, known=True)
        mine = float(np.mean(wrong_shares(case.expected, sent)[2:5]))
        theirs = float(np.mean(wrong_shares(known.expected, sent)[2:5]))
        verdict = mine <= theirs
        good &= verdict
        print(f"reference_interference: signal {number} (seed {seed}), symbols 2 to 4: {100 * mine:.2f}% wrong,"
              f" {100 * theirs:.2f}% with the references known: {'pass' if verdict else 'FAIL'}")
        cases.append(case)
    return cases[0], good


def main():
    parser = argparse.ArgumentParser(description="Write the cases of the reference rule and check their sign decisions.")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--lanes", type=int, default=3, help="NUM_LANES of the design under test")
    parser.add_argument("--signals", type=int, default=4, help="signals of the interference case checked in the model")
    args = parser.parse_args()

    results = [constellation(args.lanes), sync(args.lanes), move(args.lanes),
               interference(args.lanes, [SEED + 3 + n for n in range(args.signals)])]
    failed = [case.name for case, good in results if not good]
    if failed:
        print("gen_sign_cases: FAIL, " + ", ".join(failed))
        sys.exit(1)
    for case, _ in results:
        case.write_files(args.out)
        print(f"{case.name:<23} {case.beats:6d} samples {len(case.expected):5d} beats {len(case.commands):6d} commands")


if __name__ == "__main__":
    main()
