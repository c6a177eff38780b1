#!/usr/bin/env python3
"""Checks of the reference model, each also run once against a broken variant."""

import contextlib
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "model"))
import acq_model as model  # noqa: E402

# first ten chips in octal, IS-GPS-200 Table 3-Ia
FIRST_CHIPS = {1: 0o1440, 2: 0o1620, 3: 0o1710, 5: 0o1133, 7: 0o1131,
               10: 0o1504, 17: 0o1156, 23: 0o1063, 32: 0o1712}


@contextlib.contextmanager
def mutated(name, value):
    original = getattr(model, name)
    setattr(model, name, value)
    model._chips.cache_clear()
    model.replica.cache_clear()
    try:
        yield
    finally:
        setattr(model, name, original)
        model._chips.cache_clear()
        model.replica.cache_clear()


def expect_failure(check, *arguments):
    try:
        check(*arguments)
    except AssertionError:
        return
    raise AssertionError(f"{check.__name__} passed a broken input")


# C/A codes

def check_codes(code):
    for prn, octal in FIRST_CHIPS.items():
        chips = code(prn)
        value = int("".join(str(chip) for chip in chips[:10]), 2)
        assert value == octal, f"PRN {prn} starts {value:o}, expected {octal:o}"
    for prn in range(1, 33):
        assert sum(code(prn)) == 512, f"PRN {prn} is not balanced"


def test_codes():
    check_codes(model.ca_code)
    expect_failure(check_codes, lambda prn: model.ca_code(prn % 32 + 1))


# FFT

def check_fft_exact():
    rng = np.random.default_rng(11)
    x = rng.integers(-1152, 1153, size=(64, 16, 2))
    result = model.fft16(x, rounding=False)
    dft = np.fft.fft(x[..., 0] + 1j * x[..., 1], axis=-1)
    error = np.abs(result[..., 0] + 1j * result[..., 1] - dft).max()
    assert error < 1e-6, f"FFT differs from the DFT by {error}"


def transcribed_fft(x):
    """Steps 1 to 5 of the FFT with Python integers and complex pairs."""
    wc = [round(4096 * math.cos(2 * math.pi * e / 16)) for e in range(10)]
    ws = [round(4096 * math.sin(2 * math.pi * e / 16)) for e in range(10)]

    def rot(v, e):
        return ((v[0] * wc[e] + v[1] * ws[e] + 2048) >> 12, (v[1] * wc[e] - v[0] * ws[e] + 2048) >> 12)

    def add(u, v):
        return (u[0] + v[0], u[1] + v[1])

    def sub(u, v):
        return (u[0] - v[0], u[1] - v[1])

    def jmul(v):
        return (-v[1], v[0])

    a = [add(x[n], x[n + 8]) for n in range(8)] + [sub(x[n], x[n + 8]) for n in range(8)]
    b = [None] * 16
    for n in range(4):
        b[n] = add(a[n], a[n + 4])
        b[n + 4] = sub(a[n], a[n + 4])
        b[n + 8] = sub(a[n + 8], jmul(a[n + 12]))
        b[n + 12] = add(a[n + 8], jmul(a[n + 12]))
    c = [rot(b[4 * m + t], t * [0, 2, 1, 3][m]) for m in range(4) for t in range(4)]
    out = [None] * 16
    for m in range(4):
        d0, d2 = add(c[4 * m], c[4 * m + 2]), sub(c[4 * m], c[4 * m + 2])
        d1, d3 = add(c[4 * m + 1], c[4 * m + 3]), sub(c[4 * m + 1], c[4 * m + 3])
        y = [add(d0, d1), sub(d2, jmul(d3)), sub(d0, d1), add(d2, jmul(d3))]
        for q in range(4):
            out[[0, 2, 1, 3][m] + 4 * q] = y[q]
    return out


def check_fft_rounded():
    rng = np.random.default_rng(12)
    x = rng.integers(-1152, 1153, size=(200, 16, 2))
    x[0] = 1152
    x[1] = -1152
    result = model.fft16(x)
    for vector, output in zip(x, result):
        expected = transcribed_fft([tuple(int(part) for part in point) for point in vector])
        assert [tuple(int(part) for part in point) for point in output] == expected, \
            "rounded FFT differs from the transcription"
    dft = np.fft.fft(x[..., 0] + 1j * x[..., 1], axis=-1)
    error = np.abs(result[..., 0] + 1j * result[..., 1] - dft).max()
    assert error < 3, f"rounding error {error}"


def test_fft():
    check_fft_exact()
    check_fft_rounded()
    with mutated("TWIDDLE_STEP", [0, 1, 2, 3]):
        expect_failure(check_fft_exact)
    with mutated("WC", [4096, 3784, 2896, 1568, 0, -1567, -2896, -3784, -4096, -3784]):
        expect_failure(check_fft_rounded)


# capture

def check_capture(capture):
    raw = np.zeros(model.RAW_SAMPLES, dtype=np.int64)
    assert capture(raw, 5)[0] == 0x55555555, "eight raw +1 samples do not give +3"

    # I sums 6, -6, 4, 0 and Q sums -8 in word 1
    i_codes = [[1, 1, 0, 0, 2, 2, 0, 2], [3, 3, 2, 2, 0, 0, 2, 0],
               [0, 0, 0, 0, 0, 0, 2, 2], [0, 2, 0, 2, 0, 2, 0, 2]]
    for sample, codes in enumerate(i_codes):
        raw[8 * (8 + sample):8 * (9 + sample)] = np.array(codes) | (2 << 2)
    word = capture(raw, 6)[1]
    assert word & 0xFFFF == 0xCCFD, f"requantiser gives {word & 0xFFFF:04x}"


def test_capture():
    check_capture(model.capture)
    expect_failure(check_capture, lambda raw, threshold: model.capture(raw, threshold + 1))


# wipe-off and partial sums

def check_partial_sums():
    rng = np.random.default_rng(13)
    words = [int(word) for word in rng.integers(0, 2**32, size=model.WORDS)]
    prn, window, freq = 13, 2000, 0x9ABCDEF0
    sums = model.partial_sums(words, prn, window, freq)
    assert np.abs(sums).max() <= 1152, "a partial sum is out of range"

    chips = model.ca_code(prn)
    cos = [2, 1, -1, -2, -2, -1, 1, 2]
    sin = [1, 2, 2, 1, -1, -2, -2, -1]
    for h in (0, 45, 46, 127):
        phase = (window + h) % 2046
        expected = np.zeros((4, 16, 2), dtype=np.int64)
        for n in range(model.WORDS * 8):
            nibble = (words[n // 8] >> (4 * (n % 8))) & 15
            i = (-1 if nibble & 2 else 1) * (3 if nibble & 1 else 1)
            q = (-1 if nibble & 8 else 1) * (3 if nibble & 4 else 1)
            sector = (n * freq % 2**32) >> 29
            sign = 1 - 2 * chips[((n - phase) % 2046) // 2]
            expected[n // 2048, (n // 128) % 16] += sign * np.array(
                [i * cos[sector] + q * sin[sector], q * cos[sector] - i * sin[sector]])
        assert (sums[h] == expected).all(), f"hypothesis {h} differs"


def test_partial_sums():
    check_partial_sums()
    with mutated("SIN", [-value for value in model.SIN]):
        expect_failure(check_partial_sums)


# noiseless satellites

def noiseless_snapshot(prn, phase, doppler):
    m = np.arange(model.RAW_SAMPLES)
    chips = np.array(model.ca_code(prn))
    code = 1 - 2 * chips[((m - 8 * phase) % 16368) // 16]
    signal = 2 * code * np.exp(2j * math.pi * (doppler * m / 16.368e6 + 0.1))

    def quantise(value):
        return ((value < 0).astype(np.int64) << 1) | (np.abs(value) >= 1)

    return model.capture(quantise(signal.real) | (quantise(signal.imag) << 2), 12)


def check_satellites():
    spacing = 2.046e6 / 2048
    for prn, phase, window, estimate, bin_ in ((7, 100, 60, 1500.0, 3),
                                               (22, 30, 2000, -2000.0, -5),
                                               (31, 1777, 1650, 4000.0, -8)):
        words = noiseless_snapshot(prn, phase, estimate + bin_ * spacing)
        freq = round(estimate / 2.046e6 * 2**32) % 2**32
        cells, saturated = model.grid(words, prn, window, freq, 16)
        hp, kp, peak, hs, ks, second = model.peaks(cells)
        found = ((window + hp) % 2046, kp - 16 if kp >= 8 else kp)
        assert found == (phase, bin_), f"PRN {prn} found at {found}, placed at {(phase, bin_)}"
        assert peak > 10 * second and not saturated


def test_satellites():
    check_satellites()
    with mutated("SIN", [-value for value in model.SIN]):
        expect_failure(check_satellites)


# ties and neighbourhood

def check_peaks(peaks):
    def cells(*entries):
        grid = np.full((128, 16), 7, dtype=np.int64)
        for h, k, energy in entries:
            grid[h, k] = energy
        return grid

    cases = [
        (cells((5, 9, 100), (5, 3, 100)), (5, 3, 100, 5, 9, 100)),
        (cells((3, 0, 90), (2, 15, 90), (7, 12, 50), (7, 7, 50)), (2, 15, 90, 7, 7, 50)),
        (cells((20, 7, 900), (20, 8, 899), (21, 6, 898), (22, 7, 500), (20, 5, 500)),
         (20, 7, 900, 20, 5, 500)),
        (cells((0, 4, 1000), (1, 4, 800), (127, 4, 700)), (0, 4, 1000, 127, 4, 700)),
        (cells((39, 2, 600), (40, 2, 5200), (41, 2, 5400), (42, 2, 600)),
         (41, 2, 5400, 39, 2, 600)),
    ]
    for grid, expected in cases:
        assert tuple(peaks(grid)) == expected, f"peaks {tuple(peaks(grid))}, expected {expected}"


def single_scan_peaks(cells):
    """One pass keeping the best cell and the best cell outside its neighbourhood."""
    best = second = None
    for h in range(128):
        for k in range(16):
            energy = int(cells[h][k])
            if best is None or energy > best[2]:
                if best is not None and not model.neighbourhood(h, k)[best[0], best[1]]:
                    second = best
                elif second is not None and model.neighbourhood(h, k)[second[0], second[1]]:
                    second = None
                best = (h, k, energy)
            elif not model.neighbourhood(*best[:2])[h, k] and (second is None or energy > second[2]):
                second = (h, k, energy)
    return best + second


def test_peaks():
    check_peaks(model.peaks)
    expect_failure(check_peaks, single_scan_peaks)

    def without_bin_wrap(hp, kp):
        h = np.arange(128)[:, None]
        bins = np.arange(16)[None, :]
        bins = np.where(bins >= 8, bins - 16, bins)
        peak_bin = kp - 16 if kp >= 8 else kp
        return (np.abs(h - hp) <= 1) & (np.abs(bins - peak_bin) <= 1)

    with mutated("neighbourhood", without_bin_wrap):
        expect_failure(check_peaks, model.peaks)


# report word

def check_report(report):
    ctrl = (0xA5 << 24) | (9 << 18) | (17 << 12) | 5
    word = report(ctrl, 0, None, False, 1)
    assert word == (0xA5 << 56) | (17 << 50) | (1 << 49) | (1 << 48), f"invalid report {word:016x}"

    words = noiseless_snapshot(22, 30, -2000.0 - 5 * 999.0234375)
    freq = round(-2000.0 / 2.046e6 * 2**32) % 2**32
    ctrl = (0x3C << 24) | (16 << 18) | (22 << 12) | 2000
    word = report(ctrl, freq, words, True, 0)
    hp, kp, peak, hs, ks, second = model.peaks(model.grid(words, 22, 2000, freq, 16)[0])
    fields = (word >> 56, (word >> 50) & 63, (word >> 47) & 7, (word >> 43) & 15,
              (word >> 32) & 0x7FF, (word >> 16) & 0xFFFF, word & 0xFFFF)
    assert fields == (0x3C, 22, 0, 11, 30, second, peak), f"report fields {fields}"


def test_report():
    check_report(model.report)
    expect_failure(check_report, lambda *arguments: model.report(*arguments) ^ (1 << 49))


if __name__ == "__main__":
    for name, test in list(globals().items()):
        if name.startswith("test_"):
            test()
            print(f"{name}: pass")
