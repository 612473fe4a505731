#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "scripts"))
import fallow_fac_model as model  # noqa: E402
from gen_cases import OFFSET, alignment, pack_beats, synthesize  # noqa: E402

FIRST_BOUNDARY = 100
ALLOWED_LOSS_DB = 3.0


# FRONT END
def front_end(beats, lanes, with_replicas=True):
    """Received samples r and replicas z as complex int arrays, as the model forms them."""
    derotator = model.Derotator()
    derotator.reset()
    regenerators = [model.Regenerator(+1), model.Regenerator(-1)]
    for regenerator in regenerators:
        regenerator.reset()
    delay = model.DelayUnit()
    delay.reset()
    align = alignment(lanes)

    received = np.zeros((2, len(beats)), dtype=complex)
    replicas = np.zeros((2, len(beats)), dtype=complex)
    for n, word in enumerate(beats):
        boundary = n == FIRST_BOUNDARY
        antennas = tuple((model.to_signed(word >> (32 * a), 16), model.to_signed(word >> (32 * a + 16), 16))
                         for a in range(2))
        x = derotator.process(antennas, boundary, OFFSET)
        if with_replicas:
            for k in range(2):
                replicas[k, n] = complex(*regenerators[k].process(x[0], True))
        r, _ = delay.process(n, x, boundary, align)
        received[:, n] = [complex(*r[a]) for a in range(2)]
    return received, replicas


# CANCELLERS
class Truncating(model.Canceller):
    def dither(self, shifts):
        self.lfsr.slot()
        zero = np.zeros((2, 2, self.taps), dtype=np.int64)
        return zero, zero


class Rounding(model.Canceller):
    def dither(self, shifts):
        self.lfsr.slot()
        half = np.array([1 << (14 + shift) for shift in shifts], dtype=np.int64).reshape(1, 2, 1)
        half = np.broadcast_to(half, (2, 2, self.taps))
        return half, half


def run_fixed(kind, received, replicas, lanes, shift):
    canceller = kind(lanes)
    errors = np.zeros_like(received)
    for n in range(received.shape[1]):
        canceller.push_replicas(n, [(int(z.real), int(z.imag)) for z in replicas[:, n]])
        r = [(int(v.real), int(v.imag)) for v in received[:, n]]
        e = canceller.slot(n, r, True, (shift, shift))
        errors[:, n] = [complex(*e[a]) for a in range(2)]
    return errors


def run_float(received, replicas, lanes, shift):
    taps = model.LANE_TAPS * lanes
    count = received.shape[1]
    history = np.concatenate([np.zeros((2, taps + 2), dtype=complex), replicas], axis=1)
    coefficients = np.zeros((2, 2, taps), dtype=complex)
    errors = np.zeros_like(received)
    step = 2.0 ** -(15 + shift)
    for n in range(count):
        stop = taps + 2 + n + 1
        window = history[:, stop - taps:stop][:, ::-1]
        y = (coefficients * window).sum(axis=(1, 2)) / 32768
        errors[:, n] = received[:, n] - y
        if n >= 2:
            late = history[:, stop - 2 - taps:stop - 2][:, ::-1]
            coefficients += step * errors[:, n - 2].reshape(2, 1, 1) * np.conj(late)
    return errors


def depth(received, wanted, errors, start):
    before = np.mean(np.abs(received[:, start:] - wanted[:, start:]) ** 2, axis=1)
    after = np.mean(np.abs(errors[:, start:] - wanted[:, start:]) ** 2, axis=1)
    return 10 * np.log10(before / after)


def main():
    parser = argparse.ArgumentParser(description="Cancellation depth of the fixed-point canceller against LMS in floating point.")
    parser.add_argument("--lanes", type=int, default=3)
    parser.add_argument("--samples", type=int, default=12000)
    parser.add_argument("--shifts", type=int, nargs="+", default=[12, 13, 14])
    parser.add_argument("--levels", type=float, nargs="+", default=[0.0, -12.0],
                        help="input levels against the case files, dB")
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()

    kinds = [("stochastic", model.Canceller), ("truncation", Truncating), ("rounding", Rounding)]
    start = 2 * args.samples // 3
    print(f"{args.samples} samples, {args.lanes} lanes, depth over the last {args.samples - start}")
    print(f"{'level':>6} {'shift':>5} {'canceller':<11} {'ant0 dB':>8} {'ant1 dB':>8}")
    failed = False
    for level in args.levels:
        wanted_signal, neighbor_signal = synthesize(args.samples, FIRST_BOUNDARY, args.seed, args.lanes)
        gain = 10 ** (level / 20)
        received, replicas = front_end(pack_beats(gain * (wanted_signal + neighbor_signal)), args.lanes)
        wanted, _ = front_end(pack_beats(gain * wanted_signal), args.lanes, with_replicas=False)
        for shift in args.shifts:
            reference = depth(received, wanted, run_float(received, replicas, args.lanes, shift), start)
            print(f"{level:>6.0f} {shift:>5} {'float':<11} {reference[0]:8.1f} {reference[1]:8.1f}")
            for name, kind in kinds:
                result = depth(received, wanted, run_fixed(kind, received, replicas, args.lanes, shift), start)
                print(f"{level:>6.0f} {shift:>5} {name:<11} {result[0]:8.1f} {result[1]:8.1f}")
                if kind is model.Canceller and np.any(result < reference - ALLOWED_LOSS_DB):
                    failed = True
    if failed:
        print(f"FAIL: fixed point more than {ALLOWED_LOSS_DB:.0f} dB short of floating point")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
