#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
import fallow_fac_model as model  # noqa: E402

SAMPLE_RATE = 744187.5
SEED = 41
OFFSET = 61  # acquisition offset, units of 2**-16 turn a sample (about 690 Hz)

# SIGNAL LEVELS, LSB
CARRIER_LEVEL = 160
HOST_LEVEL = 5000
NEIGHBOR_LEVELS = (8000, 6500)
NOISE_LEVEL = 2.0

# WANTED CHANNEL (delay in samples, gain), per antenna
WANTED_PATHS = (
    ((0, 1.0), (3, 0.25 * np.exp(0.7j))),
    ((0, 0.85 * np.exp(1.2j)), (6, 0.3 * np.exp(-2.1j))),
)


def neighbor_paths(lanes, neighbor):
    """Per antenna, paths whose taps straddle lane boundaries of the canceller."""
    taps = model.LANE_TAPS * lanes
    main = alignment(lanes) - 15.5
    above = model.LANE_TAPS * (int(main) // model.LANE_TAPS + 1) - 0.5 - main
    below_boundary = model.LANE_TAPS * (int(main) // model.LANE_TAPS - 1)
    below = (below_boundary if below_boundary > 0 else taps) - 0.5 - main
    turn = 0.9 * neighbor
    return (
        ((0.0, 1.0), (above, 0.15 * np.exp(1j * (1.9 + turn)))),
        ((0.0, 0.8 * np.exp(1j * (0.4 - turn))), (below, 0.45 * np.exp(-1j * (1.3 + turn)))),
    )


def alignment(lanes):
    """ALIGN.delay that puts the direct path of a neighbor at the middle tap."""
    return model.LANE_TAPS * lanes // 2 + 16


# SIGNAL
def fm_phase(rng, deviation, tones=8):
    frequencies = rng.uniform(200.0, 15000.0, tones)
    phases = rng.uniform(0, 2 * np.pi, tones)
    weights = rng.uniform(0.3, 1.0, tones)
    weights /= weights.sum()

    def phase(t):
        total = np.zeros_like(t)
        for f, p, w in zip(frequencies, phases, weights):
            total += deviation * w / f * np.sin(2 * np.pi * f * t / SAMPLE_RATE + p)
        return total

    return phase


def ofdm(rng, count, first_start):
    """Unit-gain OFDM stream over samples 0..count-1 with symbols starting at first_start + 2160 m."""
    start = first_start - model.SYMBOL_SAMPLES * (first_start // model.SYMBOL_SAMPLES + 1)
    stream = np.zeros(count - start + model.SYMBOL_SAMPLES, dtype=complex)
    position = 0
    while position < len(stream) - model.SYMBOL_SAMPLES:
        bins = np.zeros(model.FFT_SIZE, dtype=complex)
        for side in range(2):
            for j in range(model.SIDEBAND_CARRIERS):
                if j % model.REFERENCE_SPACING == 0:
                    value = 1.0
                else:
                    value = (rng.choice((-1, 1)) + 1j * rng.choice((-1, 1))) / np.sqrt(2)
                bins[model.carrier_bin(side, j)] = value
        body = np.fft.ifft(bins) * model.FFT_SIZE
        stream[position:position + model.SYMBOL_SAMPLES] = np.concatenate([body[-model.GUARD_SAMPLES:], body])
        position += model.SYMBOL_SAMPLES
    return stream[-start:-start + count]


def synthesize(count, first_start, seed, lanes=3, offset=OFFSET):
    """Two-antenna signal with its wanted and neighbor parts, as float arrays (2, count)."""
    rng = np.random.default_rng(seed)
    margin = 128
    t = np.arange(-margin, count, dtype=float)

    # WANTED: HD SIDEBANDS AND FM HOST
    digital = CARRIER_LEVEL * ofdm(rng, count + margin, first_start + margin)
    host = HOST_LEVEL * np.exp(1j * fm_phase(rng, 75000.0)(t))
    transmitted = digital + host
    wanted = np.zeros((2, count), dtype=complex)
    for a, paths in enumerate(WANTED_PATHS):
        for delay, gain in paths:
            wanted[a] += gain * transmitted[margin - delay:margin - delay + count]

    # NEIGHBORS
    neighbors = np.zeros((2, count), dtype=complex)
    for k, frequency in enumerate((200000.0, -200000.0)):
        phase = fm_phase(rng, 75000.0)
        carrier = rng.uniform(0, 2 * np.pi)
        for a, paths in enumerate(neighbor_paths(lanes, k)):
            for delay, gain in paths:
                u = t[margin:] - delay
                neighbors[a] += gain * NEIGHBOR_LEVELS[k] * np.exp(
                    1j * (2 * np.pi * frequency * u / SAMPLE_RATE + phase(u) + carrier))

    # OFFSET AND NOISE
    rotation = np.exp(2j * np.pi * offset / 65536 * np.arange(count))
    noise = NOISE_LEVEL * (rng.standard_normal((2, count)) + 1j * rng.standard_normal((2, count)))
    wanted = (wanted + noise) * rotation
    neighbors = neighbors * rotation
    return wanted, neighbors


def quantize(signal):
    real = np.clip(np.round(signal.real), -32768, 32767).astype(np.int64)
    imag = np.clip(np.round(signal.imag), -32768, 32767).astype(np.int64)
    return real, imag


def full_scale(sign):
    return 32767 if sign > 0 else -32768


def signum(value):
    return 1 if value > 0 else -1


def pack_beats(signal):
    real, imag = quantize(signal)
    fields = [real[0], imag[0], real[1], imag[1]]
    words = np.zeros(real.shape[1], dtype=np.uint64)
    for position, field in enumerate(fields):
        words |= (field.astype(np.uint64) & np.uint64(0xFFFF)) << np.uint64(16 * position)
    return [int(w) for w in words]


# COMMANDS
class Case:
    def __init__(self, name, lanes):
        self.name = name
        self.lanes = lanes
        self.delay = alignment(lanes)
        self.model = model.FallowFac(lanes)
        self.commands = []
        self.beats = 0

    def command(self, opcode, value=0):
        assert 0 <= value < 1 << 120
        self.commands.append((opcode << 120) | value)

    def beat(self, word, user):
        self.model.beat(word, user)
        self.command(0x01, (user << 64) | word)
        self.beats += 1

    def write(self, address, data):
        self.model.write(address, data)
        self.command(0x02, (address << 32) | data)

    def drain(self, extra=2 * model.SLOT_CYCLES):
        self.model.drain(extra)
        self.command(0x03, extra)

    def reset(self, mask):
        self.model.reset(mask)
        self.command(0x04, mask)
        if mask & 1 and self.delay != model.align_reset(self.lanes):
            self.write(model.ALIGN, self.delay)

    def sink(self, ready):
        self.model.sink(ready)
        self.command(0x05, int(ready))

    def wait_symbols(self, count):
        self.model.wait_symbols(count)
        self.command(0x06, count)

    def expect(self, address):
        self.command(0x07, (address << 32) | self.model.read(address))

    def idle(self, cycles):
        self.model.idle(cycles)
        self.command(0x08, cycles)

    def readback(self, memory, word):
        self.write(model.READBACK_SEL, (memory << 12) | word)
        self.idle(model.READBACK_CYCLES)
        self.expect(model.READBACK_LO)
        self.expect(model.READBACK_HI)

    def stream(self, words, first, last, boundaries, offset=OFFSET, idle_offset=None):
        """Beats first..last of words; boundaries maps a sample to the offset it carries."""
        for n in range(first, last + 1):
            if n in boundaries:
                user = 1 | (boundaries[n] << 1)
            else:
                user = (offset if idle_offset is None else idle_offset) << 1
            self.beat(words[n], user)

    def saturate(self, targets):
        """One full-scale beat at a 45 degree NCO phase that drives a part of each antenna past
        a limit, targets giving (part, sign) per antenna. It must come straight after a reset,
        with step size 1 and no delay, so that its error makes the only coefficient update."""
        self.beat(0, 1 | 0x2000 << 1)
        c, s = model.SINCOS[self.model.derotator.phase >> 6]
        fields = []
        for part, sign in targets:
            if part == 0:
                real, imag = full_scale(sign * signum(c)), full_scale(sign * signum(s))
                raw = real * c + imag * s
            else:
                real, imag = full_scale(-sign * signum(s)), full_scale(sign * signum(c))
                raw = imag * c - real * s
            assert (raw + (1 << 14)) >> 15 not in range(-32768, 32768)
            fields += [real, imag]
        word = 0
        for position, field in enumerate(fields):
            word |= (field & 0xFFFF) << (16 * position)
        self.beat(word, 0)

        # Its error updates the coefficients in the slot of the third beat after it. Later
        # updates would take errors of the updated filter, so the stream stops there.
        for _ in range(3):
            self.beat(0, 0)
        self.drain()
        for word in (0, 16, 32, 48):
            self.readback(0, word)

    def symbol_end(self, boundary):
        """Last beat needed before a symbol flagged at boundary is fully collected."""
        return boundary + self.delay + model.SYMBOL_SAMPLES

    def registers_at_reset(self):
        for address in (model.ID, model.CONTROL, model.STEP, model.ALIGN, model.EQUALIZER, model.STATUS,
                        model.SAMPLE_COUNT, model.SYMBOL_COUNT, model.DROP_COUNT, model.FFT_BUSY,
                        model.READBACK_SEL, model.READBACK_LO, model.READBACK_HI):
            self.expect(address)
        for lane in range(self.lanes):
            self.expect(model.LANE_UPDATES + 4 * lane)

    def config_words(self):
        """Coefficient words of every lane and a few reference words, after a change."""
        for lane in range(self.lanes):
            self.readback(lane, (20 + 13 * lane) % 64)
        for memory, word in ((8, 267), (9, 274), (8, 281)):
            self.readback(memory, word)

    def estimates(self):
        for memory in (8, 9):
            for word in (10, 67, 124, 181, 238, 266, 267, 281):
                self.readback(memory, word)

    def counters(self):
        for address in (model.SAMPLE_COUNT, model.SYMBOL_COUNT, model.DROP_COUNT, model.STATUS,
                        model.LANE_UPDATES, model.LANE_UPDATES + 4 * (self.lanes - 1)):
            self.expect(address)

    def finish(self):
        self.expected = self.model.finish()
        self.command(0x00)

    def write_files(self, root):
        folder = root / self.name
        folder.mkdir(parents=True, exist_ok=True)
        header = "// Generated by scripts/gen_cases.py\n"
        (folder / "commands.hex").write_text(header + "".join(f"{c:032x}\n" for c in self.commands))
        (folder / "expect.hex").write_text(header + "".join(f"{b:09x}\n" for b in self.expected))
        (folder / "counts.hex").write_text(header + f"{len(self.expected):08x}\n")


def signal_words(count, first_start, seed, lanes):
    wanted, neighbors = synthesize(count, first_start, seed, lanes)
    return pack_beats(wanted + neighbors)


def overdriven_words(count, first_start, seed, lanes):
    """Antenna 0 as signal_words with no offset, antenna 1 a complex square wave at full
    scale, five periods in the FFT window from first_start."""
    wanted, neighbors = synthesize(count, first_start, seed, lanes, offset=0)
    signal = wanted + neighbors
    theta = 2 * np.pi * 5 * (np.arange(count) - first_start - model.GUARD_SAMPLES + 0.5) / model.FFT_SIZE
    signal[1] = 32767 * (np.sign(np.cos(theta)) + 1j * np.sign(np.sin(theta)))
    return pack_beats(signal)


# CASES
def workload(case, seed):
    boundaries = [100, 2260, 4420]
    last = case.symbol_end(boundaries[-1])
    words = signal_words(last + 1, boundaries[0], seed, case.lanes)
    case.reset(7)
    case.sink(1)
    case.registers_at_reset()
    case.expect(0x018)
    case.expect(0x0FC)

    case.stream(words, 0, last, {b: OFFSET for b in boundaries})

    case.drain()
    case.counters()
    middle = case.lanes // 2
    for lane, word in ((0, 0), (1, 15), (middle, 0), (middle, 16), (case.lanes - 1, 47), (case.lanes - 1, 63)):
        case.readback(lane, word)
    case.wait_symbols(3)
    case.idle(12000)
    case.counters()
    for memory, word in ((8, 1), (9, 18), (8, 266), (9, 267), (8, 281)):
        case.readback(memory, word)


def reset_core(case, seed):
    case.reset(7)
    case.sink(1)

    # derotator saturation, negative real and positive imaginary
    case.write(model.CONTROL, 0x0F)
    case.write(model.STEP, 0x0000)
    case.write(model.ALIGN, 0)
    case.write(model.EQUALIZER, 0x000A0503)
    case.saturate([(0, -1), (1, 1)])
    case.counters()

    case.reset(1)
    case.registers_at_reset()
    case.readback(0, 0)
    case.readback(0, 32)

    boundary = 4
    last = case.symbol_end(boundary)
    words = signal_words(last + 1, boundary, seed + 1000, case.lanes)
    case.stream(words, 0, last, {boundary: OFFSET})
    case.drain()
    case.counters()
    case.wait_symbols(1)
    case.idle(12000)
    case.counters()
    case.estimates()


def reset_fe(case, seed):
    abandon = 2 + case.delay + model.GUARD_SAMPLES + 12
    boundary = abandon + 8
    last = case.symbol_end(boundary)
    words = signal_words(last + 1, boundary, seed, case.lanes)
    case.reset(7)
    case.sink(1)

    # false lock first, so the collection it starts is abandoned
    case.stream(words, 0, abandon - 1, {2: OFFSET + 4})
    case.drain()
    case.counters()
    case.readback(case.lanes // 2, 0)

    case.reset(2)
    case.counters()
    case.readback(case.lanes // 2, 0)
    case.expect(model.CONTROL)

    case.stream(words, abandon, last, {boundary: OFFSET})
    case.drain()
    case.counters()
    case.wait_symbols(1)
    case.idle(12000)
    case.counters()
    case.estimates()


def reset_both(case, seed):
    case.reset(7)
    case.sink(1)

    # derotator saturation, positive real and negative imaginary
    case.write(model.STEP, 0x0000)
    case.write(model.ALIGN, 0)
    case.saturate([(0, 1), (1, -1)])

    case.reset(3)
    case.registers_at_reset()

    # Antenna 1 carries a full-scale square wave, which saturates the FFT's radix-4 stages
    # both ways. The offset stays zero, so the derotator passes it unrotated.
    boundary = 4
    last = case.symbol_end(boundary)
    words = overdriven_words(last + 1, boundary, seed + 1000, case.lanes)
    case.stream(words, 0, last, {boundary: 0}, offset=0)
    case.drain()
    case.counters()
    case.readback(0, 40)
    case.readback(case.lanes - 1, 31)
    case.wait_symbols(1)
    case.idle(12000)
    case.estimates()
    high, low = case.model.fft_clips
    assert high > 0 and low > 0, f"FFT saturated {high} times high and {low} low"


def backpressure(case, seed):
    boundaries = [20, 2180, 4341]
    last = case.symbol_end(boundaries[-1])
    words = signal_words(last + 1, boundaries[0], seed, case.lanes)
    case.reset(7)
    case.sink(0)

    # first symbol fills the rings, second finds no room
    middle = case.symbol_end(boundaries[1])
    case.stream(words, 0, middle, {b: OFFSET for b in boundaries})
    case.drain(25000)
    case.counters()

    # third symbol after a spacing of 2161, with new equalizer fields
    case.write(model.EQUALIZER, 0x000A0503)
    case.sink(1)
    case.wait_symbols(1)
    case.stream(words, middle + 1, last, {})

    # Written in the middle of the third readout, so the symbol and its estimate update
    # must keep the fields taken at its first carrier.
    case.drain(12250)
    case.write(model.EQUALIZER, 0x000C0706)
    case.wait_symbols(2)
    case.idle(12000)
    case.counters()
    case.expect(model.EQUALIZER)
    case.estimates()
    case.write(model.STATUS, 0x1)
    case.expect(model.STATUS)


def config_changes(case, seed):
    # A boundary 2,119 samples after the first ends its guard while the first symbol is
    # read out, so the skip must mark the second symbol and no later one. The OFDM symbols
    # line up with the second boundary, and the first window takes its symbol 72 samples early.
    first = 20
    skipped = first + 2119
    second = skipped + 113
    last = case.symbol_end(second)
    words = signal_words(last + 1, second - model.SYMBOL_SAMPLES, seed, case.lanes)
    flags = {first: OFFSET, skipped: OFFSET, second: OFFSET}
    collection = second + case.delay + model.GUARD_SAMPLES
    case.reset(7)
    case.sink(1)
    case.stream(words, 0, collection + 400, flags)

    # lower neighbor off, slower steps
    case.drain()
    case.counters()
    case.write(model.CONTROL, 0x9)
    case.write(model.STEP, 0x0D0E)
    case.stream(words, collection + 401, collection + 1000, flags)

    # upper neighbor off, replicas from antenna 1, adaptation held
    case.drain()
    case.config_words()
    case.write(model.CONTROL, 0x6)
    case.counters()
    case.stream(words, collection + 1001, collection + 1500, flags)

    case.drain()
    case.config_words()
    case.write(model.CONTROL, 0xB)
    case.write(model.STEP, 0x0C0C)
    case.expect(model.CONTROL)
    case.expect(model.STEP)
    case.stream(words, collection + 1501, last, flags)

    case.drain()
    case.counters()
    case.config_words()
    case.wait_symbols(2)
    case.idle(12000)
    case.counters()
    case.estimates()
    case.write(model.COUNTER_CLEAR, 1)
    case.counters()
    assert case.model.readout_skips == 1, "the skip does not fall inside the first readout"
    second_symbol = case.model.expected[1].beats
    assert second_symbol[0] >> 32 & 1, "the second symbol carries no loss mark"
    soft = sum(1 for beat in second_symbol if beat & 0xFFFFFF00)
    assert soft > 400, f"only {soft} soft symbols of the second symbol are not zero"


def boundaries(case, seed):
    # a boundary that restarts the guard, a false one inside the collection, spacing 2159,
    # then none where the next is due and a late one, which a collection started without a
    # boundary would make a skip
    late = 4419
    flags = {8: OFFSET, 40: OFFSET, 1200: OFFSET, 2199: OFFSET + 2, late: OFFSET}
    last = late + case.delay + model.GUARD_SAMPLES + 8
    words = signal_words(last + 1, 40, seed, case.lanes)
    case.reset(7)
    case.sink(1)
    case.stream(words, 0, last, flags, idle_offset=OFFSET + 5)
    case.drain()
    case.counters()
    case.wait_symbols(2)
    case.estimates()


CASES = [workload, reset_core, reset_fe, reset_both, backpressure, config_changes, boundaries]


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases and their expected egress beats.")
    parser.add_argument("--lanes", type=int, default=3, help="NUM_LANES of the design under test")
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    parser.add_argument("cases", nargs="*", help="case names, all by default")
    args = parser.parse_args()

    for number, build in enumerate(CASES):
        if args.cases and build.__name__ not in args.cases:
            continue
        case = Case(build.__name__, args.lanes)
        build(case, SEED + number)
        case.finish()
        case.write_files(args.out)
        print(f"{case.name:<15} {case.beats:6d} samples {len(case.expected):5d} beats {len(case.commands):6d} commands")


if __name__ == "__main__":
    main()
