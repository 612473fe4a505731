import math
import sys

import numpy as np

import fallow_fac_model as model


def fft_errors(real, imag):
    got_real, got_imag = model.fft(real, imag)
    reference = np.fft.fft(np.asarray(real) + 1j * np.asarray(imag)) / model.FFT_SIZE
    # Six roundings of half an LSB, plus the gain of W[0] = 32767/32768 in each radix-4 stage.
    allowed = 3.0 + 5.0 * np.abs(reference) / 32768
    excess = np.maximum(np.abs(got_real - reference.real), np.abs(got_imag - reference.imag)) - allowed
    return excess.max()


def cordic_errors(vectors):
    errors = []
    for x, y in vectors:
        exact = math.atan2(y, x) / (2 * math.pi) * 65536
        errors.append((model.cordic(x, y) - exact + 32768) % 65536 - 32768)
    return np.array(errors)


def random_vectors(seed, count, low, high):
    rng = np.random.default_rng(seed)
    radius = rng.uniform(low, high, count)
    angle = rng.uniform(-math.pi, math.pi, count)
    x = np.clip(np.round(radius * np.cos(angle)), -32768, 32767).astype(int)
    y = np.clip(np.round(radius * np.sin(angle)), -32768, 32767).astype(int)
    return list(zip(x.tolist(), y.tolist()))


# FFT
def test_fft_random():
    rng = np.random.default_rng(11)
    real = rng.integers(-12000, 12000, (2, model.FFT_SIZE))
    imag = rng.integers(-12000, 12000, (2, model.FFT_SIZE))
    assert fft_errors(real, imag) <= 0


def test_fft_tones():
    n = np.arange(model.FFT_SIZE)
    for k, amplitude in ((0, 20000), (300, 30000), (1768, 25000), (1023, 15000)):
        tone = amplitude * np.exp(2j * np.pi * k * n / model.FFT_SIZE)
        real = np.round(tone.real).astype(np.int64)[None, :]
        imag = np.round(tone.imag).astype(np.int64)[None, :]
        assert fft_errors(real, imag) <= 0, k


# CORDIC
def test_cordic_full_scale():
    # The residual of the last step (1.3 units) and the rounding of the angle table
    # limit the phase to about 4 units even at full scale.
    errors = cordic_errors(random_vectors(3, 20000, 16384, 32767))
    assert np.sqrt(np.mean(errors ** 2)) <= 2
    assert np.abs(errors).max() <= 4.5


def test_cordic_axes():
    for x, y, turn in ((32767, 0, 0), (0, 32767, 16384), (-32768, 0, 32768), (0, -32768, 49152),
                       (20000, 20000, 8192), (-20000, -20000, 40960)):
        error = (model.cordic(x, y) - turn + 32768) % 65536 - 32768
        assert abs(error) <= 2, (x, y)


# CANCELLER
def scalar_canceller(lanes, replicas, received, shifts, adapt):
    """Visit by visit, in lane word order, as the lanes do it."""
    coefficients = {}
    states = [model.LFSR_SEED + lane for lane in range(lanes)]
    errors = {}

    def replica(k, n):
        return replicas[k][n] if n >= 0 else (0, 0)

    for n in range(-1, len(received)):
        y = [[0, 0], [0, 0]]
        for lane in range(lanes):
            for visit in range(model.LANE_VISITS):
                word, half = visit >> 1, visit & 1
                f = word >> 4
                a, k = f >> 1, f & 1
                t = model.LANE_TAPS * lane + 2 * (word & 15) + half
                state = states[lane]
                states[lane] = model.lfsr_step(state)
                if n < 0:
                    continue
                cr, ci = coefficients.get((a, k, t), (0, 0))
                zr, zi = replica(k, n - t)
                y[a][0] += cr * zr - ci * zi
                y[a][1] += cr * zi + ci * zr
                if adapt[n]:
                    er, ei = errors.get(n - 2, ((0, 0), (0, 0)))[a]
                    zr, zi = replica(k, n - 2 - t)
                    mask = (1 << (15 + shifts[k])) - 1
                    dither_real = state & 0x3FFFFFFF & mask
                    dither_imag = (((state & 0x7FFF) << 15) | ((state >> 15) & 0x7FFF)) & mask
                    cr = model.sat(cr + ((er * zr + ei * zi + dither_real) >> (15 + shifts[k])), 16)
                    ci = model.sat(ci + ((ei * zr - er * zi + dither_imag) >> (15 + shifts[k])), 16)
                    coefficients[(a, k, t)] = (cr, ci)
        if n >= 0:
            errors[n] = tuple((model.sat(received[n][a][0] - ((y[a][0] + (1 << 14)) >> 15), 16),
                               model.sat(received[n][a][1] - ((y[a][1] + (1 << 14)) >> 15), 16)) for a in range(2))
    return errors, coefficients


def test_canceller_against_visits():
    lanes, count, shifts = 2, 60, (3, 5)
    rng = np.random.default_rng(5)
    angles = rng.integers(0, 1024, (2, count))
    replicas = [[model.SINCOS[angle] for angle in row] for row in angles]
    received = [tuple(tuple(int(v) for v in rng.integers(-20000, 20000, 2)) for _ in range(2)) for _ in range(count)]
    adapt = [n % 17 != 5 for n in range(count)]
    expected_errors, expected_coefficients = scalar_canceller(lanes, replicas, received, shifts, adapt)

    canceller = model.Canceller(lanes)
    canceller.slot(-1, None, adapt[0], shifts)
    for n in range(count):
        canceller.push_replicas(n, [replicas[0][n], replicas[1][n]])
        assert tuple(canceller.slot(n, received[n], adapt[n], shifts)) == expected_errors[n], n
    for (a, k, t), (cr, ci) in expected_coefficients.items():
        assert (canceller.coeff_real[a, k, t], canceller.coeff_imag[a, k, t]) == (cr, ci), (a, k, t)
    assert len(expected_coefficients) > 100


# LFSR
def test_lfsr_doubling():
    states = model.lfsr_sequence([model.LFSR_SEED + 3], 3000)[0]
    state = model.LFSR_SEED + 3
    for value in states:
        assert int(value) == state
        state = model.lfsr_step(state)


if __name__ == "__main__":
    failed = 0
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                print(f"PASS {name}")
            except AssertionError as error:
                failed += 1
                print(f"FAIL {name} {error}")
    sys.exit(1 if failed else 0)
