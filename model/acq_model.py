"""Bit-exact reference model of the Cayambe-ACQ capture and search."""

import functools
import math

import numpy as np

WORDS = 1023
SAMPLES = 8192
RAW_SAMPLES = 8 * 8 * WORDS
CODE_LENGTH = 1023
HALF_CHIPS = 2 * CODE_LENGTH
HYPOTHESES = 128
BLOCKS = 4
POINTS = 16
SUM_SAMPLES = 128
ENERGY_MAX = 65535

# G2 output taps (s1, s2) by PRN, IS-GPS-200 Table 3-Ia
G2_TAPS = {
    1: (2, 6), 2: (3, 7), 3: (4, 8), 4: (5, 9),
    5: (1, 9), 6: (2, 10), 7: (1, 8), 8: (2, 9),
    9: (3, 10), 10: (2, 3), 11: (3, 4), 12: (5, 6),
    13: (6, 7), 14: (7, 8), 15: (8, 9), 16: (9, 10),
    17: (1, 4), 18: (2, 5), 19: (3, 6), 20: (4, 7),
    21: (5, 8), 22: (6, 9), 23: (1, 3), 24: (4, 6),
    25: (5, 7), 26: (6, 8), 27: (7, 9), 28: (8, 10),
    29: (1, 6), 30: (2, 7), 31: (3, 8), 32: (4, 9),
}

# carrier rotation at (i + 0.5) x 45 degrees
COS = [2, 1, -1, -2, -2, -1, 1, 2]
SIN = [1, 2, 2, 1, -1, -2, -2, -1]

# twiddles for exponents 0 to 9 (t * E[m] reaches 3 * 3)
WC = [4096, 3784, 2896, 1567, 0, -1567, -2896, -3784, -4096, -3784]
WS = [0, 1567, 2896, 3784, 4096, 3784, 2896, 1567, 0, -1567]
TWIDDLE_STEP = [0, 2, 1, 3]
OUTPUT_BASE = [0, 2, 1, 3]


# C/A code

@functools.lru_cache(maxsize=None)
def _chips(prn):
    s1, s2 = G2_TAPS[prn]
    g1 = [1] * 10
    g2 = [1] * 10
    chips = []
    for _ in range(CODE_LENGTH):
        chips.append(g1[9] ^ g2[s1 - 1] ^ g2[s2 - 1])
        feedback1 = g1[2] ^ g1[9]
        feedback2 = g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]
        g1 = [feedback1] + g1[:9]
        g2 = [feedback2] + g2[:9]
    return tuple(chips)


def ca_code(prn):
    if prn not in G2_TAPS:
        raise ValueError(f"PRN {prn} is outside 1 to 32")
    return list(_chips(prn))


@functools.lru_cache(maxsize=16)
def replica(prn, window):
    """Replica signs (+1 for chip 0) of the 128 hypotheses, shape (128, 8192)."""
    signs = 1 - 2 * np.array(ca_code(prn), dtype=np.int64)
    phases = (window + np.arange(HYPOTHESES)) % HALF_CHIPS
    n = np.arange(SAMPLES)
    chip = ((n[None, :] - phases[:, None]) % HALF_CHIPS) // 2
    table = signs[chip]
    table.flags.writeable = False
    return table


# samples

def _value(code):
    return (1 - 2 * ((code >> 1) & 1)) * (1 + 2 * (code & 1))


def _requantise(total, threshold):
    return ((total < 0).astype(np.int64) << 1) | (np.abs(total) >= threshold)


def capture(raw, threshold):
    raw = np.asarray(raw, dtype=np.int64)
    if raw.shape != (RAW_SAMPLES,):
        raise ValueError(f"capture takes {RAW_SAMPLES} raw samples")
    groups = raw.reshape(WORDS * 8, 8)

    # integrate and dump
    i_sum = _value(groups & 3).sum(axis=1)
    q_sum = _value((groups >> 2) & 3).sum(axis=1)

    # requantise and pack
    samples = _requantise(i_sum, threshold) | (_requantise(q_sum, threshold) << 2)
    shifts = 4 * np.arange(8)
    words = (samples.reshape(WORDS, 8) << shifts).sum(axis=1)
    return [int(word) for word in words]


def snapshot_samples(snapshot_words):
    """I and Q of the 8,192 samples, word 1,023 counted as zeros."""
    words = np.asarray(snapshot_words, dtype=np.int64)
    if words.shape != (WORDS,):
        raise ValueError(f"a snapshot has {WORDS} words")
    nibbles = ((words[:, None] >> (4 * np.arange(8))) & 15).reshape(-1)
    i = np.zeros(SAMPLES, dtype=np.int64)
    q = np.zeros(SAMPLES, dtype=np.int64)
    i[:WORDS * 8] = _value(nibbles & 3)
    q[:WORDS * 8] = _value(nibbles >> 2)
    return i, q


# carrier wipe-off

def wiped(snapshot_words, freq):
    """(Iw, Qw) of every sample, shape (8192, 2)."""
    i, q = snapshot_samples(snapshot_words)
    n = np.arange(SAMPLES, dtype=np.int64)
    sector = ((n * (freq % 2**32)) % 2**32) >> 29
    cos = np.array(COS)[sector]
    sin = np.array(SIN)[sector]
    return np.stack([i * cos + q * sin, q * cos - i * sin], axis=-1)


# correlation

def partial_sums(snapshot_words, prn, window, freq):
    """psum[h][b][s] = (I, Q), shape (128, 4, 16, 2)."""
    samples = wiped(snapshot_words, freq)
    products = replica(prn, window)[:, :, None] * samples[None, :, :]
    return products.reshape(HYPOTHESES, BLOCKS, POINTS, SUM_SAMPLES, 2).sum(axis=3)


# FFT

def _times_minus_j(v):
    return np.stack([v[..., 1], -v[..., 0]], axis=-1)


def _times_j(v):
    return np.stack([-v[..., 1], v[..., 0]], axis=-1)


def _rotate_rounded(v, e):
    real = (v[..., 0] * WC[e] + v[..., 1] * WS[e] + 2048) >> 12
    imag = (v[..., 1] * WC[e] - v[..., 0] * WS[e] + 2048) >> 12
    return np.stack([real, imag], axis=-1)


def _rotate_exact(v, e):
    cos = math.cos(2 * math.pi * e / 16)
    sin = math.sin(2 * math.pi * e / 16)
    real = v[..., 0] * cos + v[..., 1] * sin
    imag = v[..., 1] * cos - v[..., 0] * sin
    return np.stack([real, imag], axis=-1)


def fft16(x, rounding=True):
    """16-point FFT over the last but one axis of x, shape (..., 16, 2).

    Without rounding the twiddles are exact and the result is float."""
    x = np.asarray(x, dtype=np.int64 if rounding else float)
    rotate = _rotate_rounded if rounding else _rotate_exact
    x = [x[..., n, :] for n in range(16)]

    # step 1
    a = [None] * 16
    for n in range(8):
        a[n] = x[n] + x[n + 8]
        a[n + 8] = x[n] - x[n + 8]

    # step 2
    b = [None] * 16
    for n in range(4):
        b[n] = a[n] + a[n + 4]
        b[n + 4] = a[n] - a[n + 4]
        b[n + 8] = a[n + 8] + _times_minus_j(a[n + 12])
        b[n + 12] = a[n + 8] + _times_j(a[n + 12])

    # step 3, twiddles
    c = [None] * 16
    for m in range(4):
        for t in range(4):
            c[4 * m + t] = rotate(b[4 * m + t], t * TWIDDLE_STEP[m])

    # steps 4 and 5
    result = [None] * 16
    for m in range(4):
        d0 = c[4 * m] + c[4 * m + 2]
        d2 = c[4 * m] - c[4 * m + 2]
        d1 = c[4 * m + 1] + c[4 * m + 3]
        d3 = c[4 * m + 1] - c[4 * m + 3]
        y = [d0 + d1, d2 + _times_minus_j(d3), d0 - d1, d2 + _times_j(d3)]
        for q in range(4):
            result[OUTPUT_BASE[m] + 4 * q] = y[q]
    return np.stack(result, axis=-2)


# energy grid

def grid(snapshot_words, prn, window, freq, scale):
    """(cells[h][k], saturated) with k the FFT index 0 to 15."""
    spectrum = fft16(partial_sums(snapshot_words, prn, window, freq))
    energy = spectrum[..., 0] ** 2 + spectrum[..., 1] ** 2
    scaled = energy >> scale
    saturated = bool((scaled > ENERGY_MAX).any())
    scaled = np.minimum(scaled, ENERGY_MAX)

    cells = scaled[:, 0, :]
    for block in range(1, BLOCKS):
        total = cells + scaled[:, block, :]
        saturated = saturated or bool((total > ENERGY_MAX).any())
        cells = np.minimum(total, ENERGY_MAX)
    return cells, saturated


# peak search

def neighbourhood(hp, kp):
    """Mask of the cells next to (hp, kp), shape (128, 16)."""
    h = np.arange(HYPOTHESES)[:, None]
    k = np.arange(POINTS)[None, :]
    bin_distance = np.minimum((k - kp) % POINTS, (kp - k) % POINTS)
    return (np.abs(h - hp) <= 1) & (bin_distance <= 1)


def peaks(cells):
    """(hp, kp, peak, hs, ks, second); argmax takes the lowest key 16 h + k on ties."""
    cells = np.asarray(cells, dtype=np.int64)
    if cells.shape != (HYPOTHESES, POINTS):
        raise ValueError("a grid has 128 x 16 cells")
    hp, kp = divmod(int(np.argmax(cells)), POINTS)
    outside = np.where(neighbourhood(hp, kp), -1, cells)
    hs, ks = divmod(int(np.argmax(outside)), POINTS)
    return hp, kp, int(cells[hp, kp]), hs, ks, int(cells[hs, ks])


# report word

def report(job_ctrl, job_freq, snapshot_words, snap_valid, snap_seq):
    window = job_ctrl & 0x7FF
    command = (job_ctrl >> 11) & 1
    prn = (job_ctrl >> 12) & 0x3F
    scale = (job_ctrl >> 18) & 0x1F
    tag = (job_ctrl >> 24) & 0xFF
    if command != 0:
        raise ValueError("a capture job has no report")
    if window >= HALF_CHIPS or prn not in G2_TAPS:
        raise ValueError("the host interface refuses this job")

    word = (tag << 56) | (prn << 50) | ((snap_seq & 1) << 49)
    if not snap_valid:
        return word | (1 << 48)

    cells, saturated = grid(snapshot_words, prn, window, job_freq, scale)
    hp, kp, peak, hs, ks, second = peaks(cells)
    phase = (window + hp) % HALF_CHIPS
    return word | (int(saturated) << 47) | (kp << 43) | (phase << 32) | (second << 16) | peak
