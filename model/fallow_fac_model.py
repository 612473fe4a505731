import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from gen_tables import sincos_table, twiddle_table  # noqa: E402

# CONSTANTS
SLOT_CYCLES = 171
GUARD_SAMPLES = 112
FFT_SIZE = 2048
SYMBOL_SAMPLES = GUARD_SAMPLES + FFT_SIZE
NEIGHBOR_STEP = 17613
DELAY_WORDS = 512

FIR_HALF = [52, 50, -3, -111, -192, -94, 236, 575, 493, -256, -1297, -1637, -288, 2867, 6686, 9301]
FIR_TAPS = FIR_HALF + FIR_HALF[::-1]
CORDIC_ANGLES = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1]

LANE_TAPS = 32
LANE_VISITS = 128
LFSR_SEED = 0xACE10001
LFSR_POLYNOMIAL = 0x80200003

SIDEBAND_CARRIERS = 267
FIRST_CARRIER = 280
REFERENCE_SPACING = 19
REFERENCE_COUNT = 15
DATA_CARRIERS = SIDEBAND_CARRIERS - REFERENCE_COUNT
RING_WORDS = 230
SYMBOL_WORDS = DATA_CARRIERS // 2
INTERPOLATION = [(m * 32768 * 2 + 19) // (2 * 19) for m in range(REFERENCE_SPACING)]

SINCOS = sincos_table()
TWIDDLE = twiddle_table()

# REGISTERS
ID = 0x000
CONTROL = 0x004
STEP = 0x008
ALIGN = 0x00C
EQUALIZER = 0x010
COUNTER_CLEAR = 0x014
STATUS = 0x020
SAMPLE_COUNT = 0x024
SYMBOL_COUNT = 0x028
DROP_COUNT = 0x02C
FFT_BUSY = 0x030
LANE_UPDATES = 0x040
READBACK_SEL = 0x080
READBACK_LO = 0x084
READBACK_HI = 0x088

RESET_VALUES = {CONTROL: 0x0000000B, STEP: 0x00000C0C, EQUALIZER: 0x00090602, READBACK_SEL: 0}


def align_reset(lanes):
    return LANE_TAPS * lanes // 2 + 16
FIELD_MASKS = {CONTROL: 0x0000000F, STEP: 0x00000F0F, ALIGN: 0x000001FF, EQUALIZER: 0x001F1F07, READBACK_SEL: 0x0000F1FF}

# FFT and equalizer timing, in core cycles after the start of the slot that hands the last
# collected sample to the FFT. The readout window is narrowed to the RTL as measured: first
# carrier at 11,442 and last at 13,574 (FFT_BUSY reads 13,433, counted from the collected
# sample 140 cycles into that slot), estimates updated by 20,616. The readout reads the
# buffer, so it is busy up to 13,400 at least and may be free anywhere from there up to the
# 19,100-cycle goal. An outcome that would depend on where in a window an event falls
# raises TimingAmbiguity instead of guessing.
READOUT_WINDOW = (11300, 11600)
READOUT_CYCLES = 2136
BUSY_WINDOW = (13400, 19100)
COMMIT_AFTER = 21000
EGRESS_CYCLES = 1200
READBACK_CYCLES = 400
MARGIN = 500


class TimingAmbiguity(Exception):
    pass


# FORMATS
def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def rnd15(value):
    return sat((value + (1 << 14)) >> 15, 16)


def rot(x, c, s):
    return (rnd15(x[0] * c + x[1] * s), rnd15(x[1] * c - x[0] * s))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack16(real, imag):
    return ((imag & 0xFFFF) << 16) | (real & 0xFFFF)


def cordic(x, y):
    if x < 0:
        x, y, theta = -x, -y, 32768
    else:
        theta = 0
    for i, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, theta = x + (y >> i), y - (x >> i), theta + angle
        else:
            x, y, theta = x - (y >> i), y + (x >> i), theta - angle
    return theta & 0xFFFF


# LFSR SEQUENCES
def lfsr_step(state):
    lsb = state & 1
    state >>= 1
    if lsb:
        state ^= LFSR_POLYNOMIAL
    return state


def apply_matrix(columns, states):
    values = np.arange(256, dtype=np.uint64)
    result = np.zeros_like(states)
    for byte in range(4):
        table = np.zeros(256, dtype=np.uint64)
        for bit in range(8):
            table ^= np.where((values >> np.uint64(bit)) & np.uint64(1), columns[8 * byte + bit], np.uint64(0))
        result ^= table[(states >> np.uint64(8 * byte)) & np.uint64(255)]
    return result


def lfsr_sequence(first, count):
    """States first, step(first), ... for each seed in first, as uint64 rows of count."""
    # The step is linear over GF(2), so blocks are extended by doubling with the
    # matching power of the step matrix instead of stepping one state at a time.
    states = np.array(first, dtype=np.uint64).reshape(-1, 1)
    columns = np.array([lfsr_step(1 << bit) for bit in range(32)], dtype=np.uint64)
    while states.shape[1] < count:
        states = np.concatenate([states, apply_matrix(columns, states)], axis=1)
        columns = apply_matrix(columns, columns)
    return states[:, :count]


class LfsrBank:
    def __init__(self, lanes):
        self.lanes = lanes
        self.reset()

    def reset(self):
        self.next_states = [LFSR_SEED + lane for lane in range(self.lanes)]
        self.block = None
        self.position = 0

    def slot(self):
        if self.block is None or self.position == self.block.shape[1]:
            size = LANE_VISITS * 2048
            block = lfsr_sequence(self.next_states, size + 1)
            self.next_states = [int(state) for state in block[:, -1]]
            self.block = block[:, :size].astype(np.int64)
            self.position = 0
        states = self.block[:, self.position:self.position + LANE_VISITS]
        self.position += LANE_VISITS
        return states


# FRONT END
class Derotator:
    def reset(self):
        self.phase = 0
        self.offset = 0

    def process(self, antennas, boundary, offset):
        if boundary:
            self.offset = offset
        c, s = SINCOS[self.phase >> 6]
        out = tuple(rot(x, c, s) for x in antennas)
        self.phase = (self.phase + self.offset) & 0xFFFF
        return out


class Regenerator:
    def __init__(self, direction):
        self.step = direction * NEIGHBOR_STEP

    def reset(self):
        self.psi = 0
        self.history = [(0, 0)] * len(FIR_TAPS)

    def process(self, x, enabled):
        if not enabled:
            return (0, 0)

        c, s = SINCOS[self.psi >> 6]
        mixed = rot(x, c, s)
        self.history = [mixed] + self.history[:-1]

        real = rnd15(sum(h * m[0] for h, m in zip(FIR_TAPS, self.history)))
        imag = rnd15(sum(h * m[1] for h, m in zip(FIR_TAPS, self.history)))
        theta = cordic(real, imag)

        replica = SINCOS[((theta + self.psi) & 0xFFFF) >> 6]
        self.psi = (self.psi + self.step) & 0xFFFF
        return replica


class DelayUnit:
    def reset(self):
        self.memory = [((0, 0), (0, 0))] * DELAY_WORDS
        self.pending = None

    def process(self, index, x, boundary, delay):
        self.memory[index % DELAY_WORDS] = x
        r = self.memory[(index - delay) % DELAY_WORDS]

        moved = False
        if self.pending == index:
            moved = True
            self.pending = None
        if boundary:
            if delay == 0:
                moved = True
                self.pending = None
            else:
                self.pending = index + delay
        return r, moved


# CANCELLER
class Canceller:
    def __init__(self, lanes):
        self.lanes = lanes
        self.taps = LANE_TAPS * lanes
        self.lfsr = LfsrBank(lanes)
        self.reset()

    def reset(self):
        shape = (2, 2, self.taps)
        self.coeff_real = np.zeros(shape, dtype=np.int64)
        self.coeff_imag = np.zeros(shape, dtype=np.int64)
        self.origin = self.taps + 2
        self.replica_real = np.zeros((2, self.origin + 4096), dtype=np.int64)
        self.replica_imag = np.zeros_like(self.replica_real)
        self.errors = {}
        self.lfsr.reset()

    def push_replicas(self, index, replicas):
        position = self.origin + index
        if position >= self.replica_real.shape[1]:
            grow = np.zeros((2, self.replica_real.shape[1]), dtype=np.int64)
            self.replica_real = np.concatenate([self.replica_real, grow], axis=1)
            self.replica_imag = np.concatenate([self.replica_imag, grow], axis=1)
        for k in range(2):
            self.replica_real[k, position] = replicas[k][0]
            self.replica_imag[k, position] = replicas[k][1]

    def window(self, newest):
        """z_k(newest - t) for t = 0..T-1, zero before the reset."""
        stop = self.origin + newest + 1
        start = stop - self.taps
        return (self.replica_real[:, start:stop][:, ::-1], self.replica_imag[:, start:stop][:, ::-1])

    def dither(self, shifts):
        states = self.lfsr.slot()
        # visit v of lane l is filter v >> 5 (antenna v >> 6), local tap v & 31
        states = states.reshape(self.lanes, 2, 2, LANE_TAPS).transpose(1, 2, 0, 3).reshape(2, 2, self.taps)
        masks = np.array([(1 << (15 + shift)) - 1 for shift in shifts], dtype=np.int64).reshape(1, 2, 1)
        real = (states & 0x3FFFFFFF) & masks
        imag = (((states & 0x7FFF) << 15) | ((states >> 15) & 0x7FFF)) & masks
        return real, imag

    def slot(self, index, received, adapt, shifts):
        """Handle sample index (one slot late); return e(index) for both antennas."""
        dither_real, dither_imag = self.dither(shifts)
        if index < 0:
            return None

        # FILTER
        z_real, z_imag = self.window(index)
        y_real = (self.coeff_real * z_real - self.coeff_imag * z_imag).sum(axis=(1, 2))
        y_imag = (self.coeff_real * z_imag + self.coeff_imag * z_real).sum(axis=(1, 2))
        errors = []
        for a in range(2):
            error_real = sat(received[a][0] - ((int(y_real[a]) + (1 << 14)) >> 15), 16)
            error_imag = sat(received[a][1] - ((int(y_imag[a]) + (1 << 14)) >> 15), 16)
            errors.append((error_real, error_imag))
        self.errors[index] = errors
        self.errors.pop(index - 3, None)

        # UPDATE
        if adapt:
            late = self.errors.get(index - 2, [(0, 0), (0, 0)])
            e_real = np.array([late[0][0], late[1][0]], dtype=np.int64).reshape(2, 1, 1)
            e_imag = np.array([late[0][1], late[1][1]], dtype=np.int64).reshape(2, 1, 1)
            z_real, z_imag = self.window(index - 2)
            shift = np.array([15 + s for s in shifts], dtype=np.int64).reshape(1, 2, 1)
            increment_real = (e_real * z_real + e_imag * z_imag + dither_real) >> shift
            increment_imag = (e_imag * z_real - e_real * z_imag + dither_imag) >> shift
            self.coeff_real = np.clip(self.coeff_real + increment_real, -32768, 32767)
            self.coeff_imag = np.clip(self.coeff_imag + increment_imag, -32768, 32767)
        return errors

    def word(self, lane, address):
        f = address >> 4
        a, k = f >> 1, f & 1
        tap = LANE_TAPS * lane + 2 * (address & 15)
        low = pack16(int(self.coeff_real[a, k, tap]), int(self.coeff_imag[a, k, tap]))
        high = pack16(int(self.coeff_real[a, k, tap + 1]), int(self.coeff_imag[a, k, tap + 1]))
        return (high << 32) | low


# FFT
def digit_reversed(k):
    d = [(k >> (2 * i)) & 3 for i in range(5)] + [(k >> 10) & 1]
    return 512 * d[0] + 128 * d[1] + 32 * d[2] + 8 * d[3] + 2 * d[4] + d[5]


DIGIT_REVERSED = np.array([digit_reversed(k) for k in range(FFT_SIZE)])
TWIDDLE_REAL = np.array([w[0] for w in TWIDDLE], dtype=np.int64)
TWIDDLE_IMAG = np.array([w[1] for w in TWIDDLE], dtype=np.int64)


def fft(real, imag, clips=None):
    """Fixed-point transform of int64 arrays (..., 2048); returns bins in natural order.
    clips, a list [high, low], counts the radix-4 outputs that saturate."""
    real = np.array(real, dtype=np.int64)
    imag = np.array(imag, dtype=np.int64)
    lead = real.shape[:-1]

    # RADIX-4 STAGES
    for span in (512, 128, 32, 8, 2):
        groups = FFT_SIZE // (4 * span)
        xr = real.reshape(lead + (groups, 4, span))
        xi = imag.reshape(lead + (groups, 4, span))
        x0r, x1r, x2r, x3r = (xr[..., m, :] for m in range(4))
        x0i, x1i, x2i, x3i = (xi[..., m, :] for m in range(4))
        sums = [
            (x0r + x1r + x2r + x3r, x0i + x1i + x2i + x3i),
            (x0r + x1i - x2r - x3i, x0i - x1r - x2i + x3r),
            (x0r - x1r + x2r - x3r, x0i - x1i + x2i - x3i),
            (x0r - x1i - x2r + x3i, x0i + x1r - x2i - x3r),
        ]
        j = np.arange(span)
        out_real = np.empty_like(xr)
        out_imag = np.empty_like(xi)
        for m, (ar, ai) in enumerate(sums):
            index = (m * j * 512 // span) % FFT_SIZE
            wr, wi = TWIDDLE_REAL[index], TWIDDLE_IMAG[index]
            product_real = (ar * wr - ai * wi + (1 << 16)) >> 17
            product_imag = (ar * wi + ai * wr + (1 << 16)) >> 17
            if clips is not None:
                for product in (product_real, product_imag):
                    clips[0] += int((product > 32767).sum())
                    clips[1] += int((product < -32768).sum())
            out_real[..., m, :] = np.clip(product_real, -32768, 32767)
            out_imag[..., m, :] = np.clip(product_imag, -32768, 32767)
        real = out_real.reshape(lead + (FFT_SIZE,))
        imag = out_imag.reshape(lead + (FFT_SIZE,))

    # RADIX-2 STAGE
    xr = real.reshape(lead + (FFT_SIZE // 2, 2))
    xi = imag.reshape(lead + (FFT_SIZE // 2, 2))
    real = np.stack([np.clip((xr[..., 0] + xr[..., 1] + 1) >> 1, -32768, 32767),
                     np.clip((xr[..., 0] - xr[..., 1] + 1) >> 1, -32768, 32767)], axis=-1).reshape(lead + (FFT_SIZE,))
    imag = np.stack([np.clip((xi[..., 0] + xi[..., 1] + 1) >> 1, -32768, 32767),
                     np.clip((xi[..., 0] - xi[..., 1] + 1) >> 1, -32768, 32767)], axis=-1).reshape(lead + (FFT_SIZE,))

    return real[..., DIGIT_REVERSED], imag[..., DIGIT_REVERSED]


def carrier_bin(side, j):
    return FFT_SIZE - FIRST_CARRIER - j if side == 0 else FIRST_CARRIER + j


# EQUALIZER
class Equalizer:
    def reset(self):
        # [side][j][antenna] = (real, imag)
        self.estimates = [[[(0, 0), (0, 0)] for _ in range(SIDEBAND_CARRIERS)] for _ in range(2)]
        self.references = [[[(0, 0), (0, 0)] for _ in range(REFERENCE_COUNT)] for _ in range(2)]
        self.first = True

    def readout(self, real, imag, config):
        smoothing = config & 7
        soft_shift = (config >> 8) & 0x1F
        weight_shift = (config >> 16) & 0x1F

        # COMBINE
        values = [[[(int(real[a, carrier_bin(side, j)]), int(imag[a, carrier_bin(side, j)])) for a in range(2)]
                   for j in range(SIDEBAND_CARRIERS)] for side in range(2)]
        soft = [[], []]
        for side in range(2):
            for j in range(SIDEBAND_CARRIERS):
                x = values[side][j]
                if j % REFERENCE_SPACING == 0:
                    self.references[side][j // REFERENCE_SPACING] = x
                    continue
                soft_real = soft_imag = weight = 0
                for a in range(2):
                    hr, hi = self.estimates[side][j][a]
                    soft_real += hr * x[a][0] + hi * x[a][1]
                    soft_imag += hr * x[a][1] - hi * x[a][0]
                    weight += hr * hr + hi * hi
                soft[side].append(((sat(soft_real >> soft_shift, 12) & 0xFFF) << 20)
                                  | ((sat(soft_imag >> soft_shift, 12) & 0xFFF) << 8)
                                  | min(weight >> weight_shift, 255))
        beats = []
        for d in range(DATA_CARRIERS):
            beats += [soft[0][d], soft[1][d]]

        # INTERPOLATE AND SMOOTH
        for side in range(2):
            refs = self.references[side]
            for j in range(SIDEBAND_CARRIERS):
                r = j // REFERENCE_SPACING
                m = j - REFERENCE_SPACING * r
                updated = []
                for a in range(2):
                    parts = []
                    for p in range(2):
                        if m == 0:
                            target = refs[r][a][p]
                        else:
                            low, high = refs[r][a][p], refs[r + 1][a][p]
                            target = sat(low + (((high - low) * INTERPOLATION[m]) >> 15), 16)
                        if self.first:
                            parts.append(target)
                        else:
                            old = self.estimates[side][j][a][p]
                            parts.append(old + ((target - old) >> smoothing))
                    updated.append(tuple(parts))
                self.estimates[side][j] = updated
        self.first = False
        return beats

    def word(self, side, address):
        if address < SIDEBAND_CARRIERS:
            values = self.estimates[side][address]
        elif address < SIDEBAND_CARRIERS + REFERENCE_COUNT:
            values = self.references[side][address - SIDEBAND_CARRIERS]
        else:
            raise TimingAmbiguity("ring words are not modelled")
        return (pack16(*values[1]) << 32) | pack16(*values[0])


# TIMING
class Elapsed:
    """Cycles since an event, as a closed interval."""

    def __init__(self):
        self.low = 0
        self.high = 0

    def add(self, low, high):
        self.low += low
        self.high += high


class Job:
    def __init__(self, real, imag, lost):
        self.real = real
        self.imag = imag
        self.lost = lost
        self.elapsed = Elapsed()
        self.config = None  # EQUALIZER as taken at the first carrier, once it may differ
        self.applied = False
        self.written = False

    def may_have_started(self):
        return self.elapsed.high >= READOUT_WINDOW[0] - MARGIN


class RingSymbol:
    def __init__(self, beats):
        self.beats = beats
        self.drain = None  # elapsed since draining could start, with its deadline
        self.deadline = 0
        self.sent = False


# TOP LEVEL
class FallowFac:
    def __init__(self, lanes=3):
        self.lanes = lanes
        self.derotator = Derotator()
        self.regenerators = [Regenerator(+1), Regenerator(-1)]
        self.delay = DelayUnit()
        self.canceller = Canceller(lanes)
        self.equalizer = Equalizer()
        self.expected = []  # RingSymbol objects in egress order
        self.sink_ready = True
        self.trackers = []
        self.fft_clips = [0, 0]       # radix-4 outputs saturated high and low, whole case
        self.readout_skips = 0        # skips that surely fell inside a readout
        self.core_reset()

    # RESETS
    def core_reset(self):
        self.registers = dict(RESET_VALUES)
        self.registers[ALIGN] = align_reset(self.lanes)
        self.sample_count = 0
        self.symbol_count = 0
        self.drop_count = 0
        self.lane_updates = 0
        self.symbol_dropped = False
        self.symbol_skipped = False
        self.readback = 0
        self.readback_tracker = None
        self.readouts = 0

        self.index = 0
        self.derotator.reset()
        for regenerator in self.regenerators:
            regenerator.reset()
        self.delay.reset()
        self.canceller.reset()
        self.equalizer.reset()
        self.received = {}

        self.collector_reset()
        self.lost_before_collection = False
        self.drop_pending = False
        self.job = None
        self.ring = []
        self.since_slot = Elapsed()
        self.since_slot.low = self.since_slot.high = 10 * SLOT_CYCLES
        self.trackers = [self.since_slot]
        self.quiescent = True

    def collector_reset(self):
        self.guard_start = None
        self.collection = None
        self.aligned = False

    def reset(self, mask):
        if not self.quiescent:
            raise TimingAmbiguity("reset while beats are in flight")
        self.advance(50, 1500)
        if mask & 1:
            self.commit_jobs()
            if self.job is not None:
                if self.job.may_have_started():
                    raise TimingAmbiguity("core reset during an FFT readout")
            for symbol in self.ring:
                if symbol.drain is not None and not self.drained(symbol):
                    raise TimingAmbiguity("core reset while a symbol is leaving")
            self.forget_unsent()
            self.core_reset()
            self.advance(50, 1500)
        elif mask & 2:
            if self.delay.pending is not None or self.received.get(self.index - 1, (None, False))[1]:
                raise TimingAmbiguity("fe reset with a boundary in the delay line")
            if self.collection is not None:
                self.lost_before_collection |= self.collection_lost
            self.collector_reset()

    # TIME
    def advance(self, low, high):
        for tracker in self.trackers:
            tracker.add(low, high)
        self.commit_jobs()

    def track(self):
        tracker = Elapsed()
        self.trackers.append(tracker)
        return tracker

    def drained(self, symbol):
        return symbol.sent or (symbol.drain is not None and symbol.drain.low >= symbol.deadline)

    def commit_jobs(self):
        if self.job is not None and self.job.elapsed.low >= COMMIT_AFTER:
            job, self.job = self.job, None
            self.trackers.remove(job.elapsed)
            self.apply_readout(job)
        for symbol in list(self.ring):
            if self.drained(symbol):
                symbol.sent = True
                self.ring.remove(symbol)
                if symbol.drain is not None:
                    self.trackers.remove(symbol.drain)

    def apply_readout(self, job):
        if job.applied:
            return
        job.applied = True
        self.readouts += 1
        # Ring room is judged at the readout check, which lay between READOUT_WINDOW
        # cycles after the job's base; job.elapsed is where the clock is now.
        used_low = used_high = 0
        for symbol in self.ring:
            if symbol.drain is None:
                used_low += SYMBOL_WORDS
                used_high += SYMBOL_WORDS
                continue
            before_check_low = symbol.drain.low - (job.elapsed.high - READOUT_WINDOW[0])
            before_check_high = symbol.drain.high - (job.elapsed.low - READOUT_WINDOW[1])
            if before_check_low >= symbol.deadline:
                continue
            if before_check_high < 0:
                used_low += SYMBOL_WORDS
            used_high += SYMBOL_WORDS
        room_low = RING_WORDS - used_high >= SYMBOL_WORDS
        room_high = RING_WORDS - used_low >= SYMBOL_WORDS
        if room_low != room_high:
            raise TimingAmbiguity("ring room depends on egress timing")

        config = self.registers[EQUALIZER] if job.config is None else job.config
        beats = self.equalizer.readout(job.real, job.imag, config)
        if room_low:
            if job.lost or self.drop_pending:
                beats[0] |= 1 << 32
            beats[-1] |= 1 << 33
            self.drop_pending = False
            job.written = True
            self.symbol_count += 1
            symbol = RingSymbol(beats)
            self.expected.append(symbol)
            if self.sink_ready:
                symbol.sent = True
            else:
                self.ring.append(symbol)
        else:
            self.drop_pending = True
            self.drop_count += 1
            self.symbol_dropped = True

    def check_readout_quiet(self, what):
        if self.job is not None and self.job.may_have_started():
            raise TimingAmbiguity(f"{what} during an FFT readout")

    # DATAPATH
    def beat(self, tdata, tuser):
        if self.since_slot.low >= SLOT_CYCLES:
            self.advance(5, 60)
        else:
            self.advance(SLOT_CYCLES - self.since_slot.high if self.since_slot.high < SLOT_CYCLES else 0,
                         SLOT_CYCLES - self.since_slot.low)
        self.since_slot.low = self.since_slot.high = 0
        self.quiescent = False

        control = self.registers[CONTROL]
        step = self.registers[STEP]
        shifts = (step & 0xF, (step >> 8) & 0xF)
        adapt = bool(control & 8)
        n = self.index
        self.sample_count += 1

        # LANES, SAMPLE n - 1
        if adapt:
            self.lane_updates += LANE_VISITS
        received, boundary = self.received.pop(n - 1, (None, False))
        errors = self.canceller.slot(n - 1, received, adapt, shifts)
        if errors is not None:
            self.collect(n - 1, errors, boundary)

        # FRONT END, SAMPLE n
        antennas = tuple((to_signed(tdata >> (32 * a), 16), to_signed(tdata >> (32 * a + 16), 16)) for a in range(2))
        x = self.derotator.process(antennas, tuser & 1, (tuser >> 1) & 0xFFFF)
        source = x[(control >> 2) & 1]
        replicas = [self.regenerators[k].process(source, (control >> k) & 1) for k in range(2)]
        self.canceller.push_replicas(n, replicas)
        r, moved = self.delay.process(n, x, tuser & 1, self.registers[ALIGN] & 0x1FF)
        self.received[n] = (r, moved)
        self.index += 1

    def collect(self, index, errors, boundary):
        if boundary:
            self.aligned = True
            self.guard_start = index

        if self.collection is not None:
            self.collection.append(errors)
            if len(self.collection) == FFT_SIZE:
                real = np.array([[e[a][0] for e in self.collection] for a in range(2)], dtype=np.int64)
                imag = np.array([[e[a][1] for e in self.collection] for a in range(2)], dtype=np.int64)
                self.collection = None
                real, imag = fft(real, imag, self.fft_clips)
                self.job = Job(real, imag, self.collection_lost)
                self.trackers.append(self.job.elapsed)

        if self.guard_start is not None and index == self.guard_start + GUARD_SAMPLES:
            self.guard_start = None
            if self.buffer_free():
                self.collection = [errors]
                self.collection_lost = self.lost_before_collection
                self.lost_before_collection = False
            else:
                self.symbol_skipped = True
                self.drop_count += 1
                self.lost_before_collection = True
                job = self.job
                if (job is not None and job.elapsed.low >= READOUT_WINDOW[1]
                        and job.elapsed.high + SLOT_CYCLES <= READOUT_WINDOW[0] + READOUT_CYCLES):
                    self.readout_skips += 1

    def buffer_free(self):
        if self.collection is not None:
            return False
        if self.job is None:
            return True
        if self.job.elapsed.low >= BUSY_WINDOW[1]:
            return True
        if self.job.elapsed.high < BUSY_WINDOW[0]:
            return False
        raise TimingAmbiguity("collection starts while the FFT may still be busy")

    # COMMANDS
    def drain(self, extra):
        self.advance(extra, extra + 300)
        self.quiescent = True

    def idle(self, cycles):
        self.advance(cycles, cycles + 20)

    def sink(self, ready):
        ready = bool(ready)
        if ready == self.sink_ready:
            return
        self.check_readout_quiet("sink change")
        if ready:
            for position, symbol in enumerate(self.ring):
                symbol.drain = self.track()
                symbol.deadline = EGRESS_CYCLES * (position + 1)
        else:
            for symbol in self.ring:
                if symbol.drain is not None:
                    raise TimingAmbiguity("sink stops while a symbol is leaving")
        self.sink_ready = ready

    def wait_symbols(self, count):
        while self.symbols_sent() < count:
            draining = [s for s in self.ring if s.drain is not None]
            if self.symbols_sent() + len(draining) >= count:
                target = draining[count - self.symbols_sent() - 1]
                self.advance(0, max(0, target.deadline - target.drain.low))
                for symbol in draining[:draining.index(target) + 1]:
                    symbol.sent = True
                self.commit_jobs()
            elif self.job is not None and not self.job.applied:
                # the symbol's arrival proves the readout ended; the estimate update may still run
                job = self.job
                self.apply_readout(job)
                if job.written:
                    self.advance(max(0, BUSY_WINDOW[0] - job.elapsed.high),
                                 max(0, BUSY_WINDOW[1] + EGRESS_CYCLES - job.elapsed.low))
            else:
                raise TimingAmbiguity(f"waiting for {count} symbols, only {self.symbols_sent()} can arrive")

    def symbols_sent(self):
        return len(self.expected) - sum(1 for s in self.ring if not s.sent)

    def forget_unsent(self):
        unsent = [s for s in self.ring if s.drain is None and not s.sent]
        self.expected = [s for s in self.expected if all(s is not u for u in unsent)]
        self.ring = [s for s in self.ring if s.drain is not None or s.sent]

    def finish(self):
        self.advance(10 ** 9, 10 ** 9)
        if self.sink_ready:
            for symbol in self.ring:
                symbol.sent = True
        else:
            for symbol in self.ring:
                if symbol.drain is not None:
                    raise TimingAmbiguity("case ends while a symbol is leaving")
            self.forget_unsent()
        self.ring = []
        return [beat for symbol in self.expected for beat in symbol.beats]

    # REGISTERS
    def write(self, address, data):
        address &= 0xFFC
        self.advance(8, 60)
        if address in (CONTROL, STEP, ALIGN):
            if not self.quiescent:
                raise TimingAmbiguity("configuration written while beats are in flight")
            self.registers[address] = data & FIELD_MASKS[address]
        elif address == EQUALIZER:
            job = self.job
            if job is not None and not job.applied and job.may_have_started():
                if job.elapsed.low < READOUT_WINDOW[1]:
                    raise TimingAmbiguity("EQUALIZER written as a readout may be starting")
                if job.config is None:
                    job.config = self.registers[EQUALIZER]
            self.registers[address] = data & FIELD_MASKS[address]
        elif address == COUNTER_CLEAR:
            if data & 1:
                if not self.settled():
                    raise TimingAmbiguity("counters cleared while a slot may be running")
                self.check_readout_quiet("counter clear")
                self.sample_count = self.symbol_count = self.drop_count = self.lane_updates = 0
        elif address == STATUS:
            self.check_readout_quiet("STATUS clear")
            if data & 1:
                self.symbol_dropped = False
            if data & 2:
                if not self.settled():
                    raise TimingAmbiguity("STATUS cleared while a slot may be running")
                self.symbol_skipped = False
        elif address == READBACK_SEL:
            self.registers[address] = data & FIELD_MASKS[address]
            memory = (data >> 12) & 0xF
            word = data & 0x1FF
            if memory < self.lanes and word < 64:
                if not self.quiescent:
                    raise TimingAmbiguity("coefficient read-back while beats are in flight")
                self.readback = self.canceller.word(memory, word)
            elif memory in (8, 9):
                self.check_readout_quiet("estimate read-back")
                self.readback = self.equalizer.word(memory - 8, word)
            else:
                raise TimingAmbiguity("read-back of an unmapped memory")
            if self.readback_tracker is not None:
                self.trackers.remove(self.readback_tracker)
            self.readback_tracker = self.track()

    def settled(self):
        """No beat in flight and the last slot over, so lane counts and collector events are final."""
        return self.quiescent and self.since_slot.low >= SLOT_CYCLES

    def read(self, address):
        address &= 0xFFC
        self.advance(8, 60)
        if address in (SAMPLE_COUNT, STATUS, DROP_COUNT) or LANE_UPDATES <= address < LANE_UPDATES + 4 * self.lanes:
            if not self.settled():
                raise TimingAmbiguity("sample-driven register read while a slot may be running")
        if address in (SYMBOL_COUNT, DROP_COUNT, STATUS):
            self.check_readout_quiet("status read")

        if address == ID:
            return 0xFAC10100 | self.lanes
        if address in (CONTROL, STEP, ALIGN, EQUALIZER):
            return self.registers[address]
        if address == STATUS:
            in_flight = self.delay.pending is not None or self.received.get(self.index - 1, (None, False))[1]
            if in_flight and not self.aligned:
                raise TimingAmbiguity("aligned read while a boundary is in the delay line")
            return (int(self.symbol_dropped) | int(self.symbol_skipped) << 1 | int(self.aligned) << 8
                    | int(self.readback_complete()) << 10)
        if address == SAMPLE_COUNT:
            return self.sample_count & 0xFFFFFFFF
        if address == SYMBOL_COUNT:
            return self.symbol_count & 0xFFFFFFFF
        if address == DROP_COUNT:
            return self.drop_count & 0xFFFFFFFF
        if address == FFT_BUSY:
            if self.readouts or self.job is not None:
                raise TimingAmbiguity("FFT_BUSY is a measured figure")
            return 0
        if LANE_UPDATES <= address < LANE_UPDATES + 4 * self.lanes:
            return self.lane_updates & 0xFFFFFFFF
        if address == READBACK_SEL:
            return self.registers[READBACK_SEL]
        if address in (READBACK_LO, READBACK_HI):
            if self.readback_tracker is not None and not self.readback_complete():
                raise TimingAmbiguity("read-back data read too early")
            return (self.readback >> (32 if address == READBACK_HI else 0)) & 0xFFFFFFFF
        return 0

    def readback_complete(self):
        tracker = self.readback_tracker
        if tracker is None:
            return False
        if tracker.low >= READBACK_CYCLES:
            return True
        raise TimingAmbiguity("read-back may still be running")
