# ============================================================================
# dbf_model.py -- bit-exact reference model of the datapath
# ============================================================================

import argparse
import sys
from dataclasses import dataclass

import numpy as np

POINTS   = 64
INSTANTS = 32
ELEMENTS = 8
PAIRS    = 4
BEAMS    = 4
STAGES   = 6
LATENCY  = 4


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

def rnd(x, n):
    return (x + (1 << (n - 1))) >> n


def sat16(x):
    return np.clip(x, -32768, 32767)


def bitrev6(p):
    return int(f"{p:06b}"[::-1], 2)


BITREV = np.array([bitrev6(p) for p in range(POINTS)])


def signed(value, bits):
    value = np.asarray(value, dtype=np.int64) & ((1 << bits) - 1)
    return np.where(value >= 1 << (bits - 1), value - (1 << bits), value)


# ----------------------------------------------------------------------------
# Word packing
# ----------------------------------------------------------------------------

def unpack_sample(word):
    word = np.asarray(word, dtype=np.int64)
    return signed(word >> 12, 12), signed(word, 12)


def pack_sample(q, i):
    return ((int(q) & 0xFFF) << 12) | (int(i) & 0xFFF)


def unpack32(word):
    word = np.asarray(word, dtype=np.int64)
    return signed(word >> 16, 16), signed(word, 16)


def pack32(q, i):
    return ((int(q) & 0xFFFF) << 16) | (int(i) & 0xFFFF)


def unpack_weight(word):
    # Split while unsigned because a full 64-bit word wraps in int64.
    words = np.asarray(word, dtype=np.uint64)
    low = (words & np.uint64(0xFFFFFFFF)).astype(np.int64)
    high = (words >> np.uint64(32)).astype(np.int64)
    return unpack32(low), unpack32(high)


def pack_weight(low, high):
    return (int(high) << 32) | int(low)


# ----------------------------------------------------------------------------
# Twiddle table
# ----------------------------------------------------------------------------

def twiddle_table(inverse=False):
    angle = 2 * np.pi * np.arange(POINTS // 2) / POINTS
    real = np.floor(32767 * np.cos(angle) + 0.5).astype(np.int64)
    imag = -np.floor(32767 * np.sin(angle) + 0.5).astype(np.int64)
    if inverse:
        imag = -imag
    return real, imag


TWIDDLE_FORWARD = twiddle_table(False)
TWIDDLE_INVERSE = twiddle_table(True)


# ----------------------------------------------------------------------------
# Butterfly and transform
# ----------------------------------------------------------------------------

def stage_indices(stage):
    half = 32 >> stage
    p = np.array([2 * half * g + i for g in range(1 << stage) for i in range(half)])
    t = np.array([i << stage for g in range(1 << stage) for i in range(half)])
    return p, p + half, t


STAGE_INDICES = [stage_indices(s) for s in range(STAGES)]


def butterfly(a_real, a_imag, b_real, b_imag, w_real, w_imag):
    sum_real = sat16((a_real + b_real + 1) >> 1)
    sum_imag = sat16((a_imag + b_imag + 1) >> 1)

    diff_real = a_real - b_real
    diff_imag = a_imag - b_imag
    product_real = sat16(rnd(diff_real * w_real - diff_imag * w_imag, 16))
    product_imag = sat16(rnd(diff_real * w_imag + diff_imag * w_real, 16))

    return sum_real, sum_imag, product_real, product_imag


def transform(real, imag, inverse=False):
    """Runs the in-place engine over the last axis. Word p returns bin bitrev6(p)."""
    real = np.array(real, dtype=np.int64)
    imag = np.array(imag, dtype=np.int64)
    w_real, w_imag = TWIDDLE_INVERSE if inverse else TWIDDLE_FORWARD

    for p, q, t in STAGE_INDICES:
        results = butterfly(real[..., p], imag[..., p], real[..., q], imag[..., q],
                            w_real[t], w_imag[t])
        real[..., p], imag[..., p], real[..., q], imag[..., q] = results

    return real, imag


def forward(older_real, older_imag, newer_real, newer_imag):
    """Stage 0 pairs older word i with newer word i, which is x[i] with x[i+32]."""
    real = np.concatenate([older_real, newer_real], axis=-1)
    imag = np.concatenate([older_imag, newer_imag], axis=-1)
    return transform(real, imag)


def ring_words(samples):
    q, i = unpack_sample(samples)
    return 8 * i, 8 * q


# ----------------------------------------------------------------------------
# MAC and beam sum
# ----------------------------------------------------------------------------

def mac(s0, s1, w0, w1):
    (s0r, s0i), (s1r, s1i), (w0r, w0i), (w1r, w1i) = s0, s1, w0, w1
    product_real = s0r * w0r - s0i * w0i + s1r * w1r - s1i * w1i
    product_imag = s0r * w0i + s0i * w0r + s1r * w1i + s1i * w1r
    return rnd(product_real, 14), rnd(product_imag, 14)


def beam_sum(partials):
    real = sum(p[0] for p in partials)
    imag = sum(p[1] for p in partials)
    return sat16(real), sat16(imag)


# ----------------------------------------------------------------------------
# Frame simulator
# ----------------------------------------------------------------------------

@dataclass
class FrameSettings:
    pair_mask: int = 0xF
    beam_mask: int = 0xF
    plan:      int = 0


def contributing(settings, frame, pair):
    if frame == 0:
        return False
    now = settings[frame].pair_mask >> pair & 1
    before = settings[frame - 1].pair_mask >> pair & 1
    return bool(now and before)


def frame_banks(samples, weights, settings, frame):
    """Returns the real and imaginary beam bank words, one row per beam in bin order."""
    bank_real = np.zeros((BEAMS, POINTS), dtype=np.int64)
    bank_imag = np.zeros((BEAMS, POINTS), dtype=np.int64)
    ring_real, ring_imag = ring_words(samples)

    partials = [[] for _ in range(BEAMS)]
    plan = settings[frame].plan
    for pair in range(PAIRS):
        if not contributing(settings, frame, pair):
            continue

        elements = [2 * pair, 2 * pair + 1]
        spectrum_real, spectrum_imag = forward(
            ring_real[frame - 1][:, elements].T, ring_imag[frame - 1][:, elements].T,
            ring_real[frame][:, elements].T, ring_imag[frame][:, elements].T)
        s0 = spectrum_real[0][BITREV], spectrum_imag[0][BITREV]
        s1 = spectrum_real[1][BITREV], spectrum_imag[1][BITREV]

        for beam in range(BEAMS):
            address = plan * 256 + beam * POINTS + np.arange(POINTS)
            (w0q, w0i), (w1q, w1i) = unpack_weight(weights[pair][address])
            partials[beam].append(mac(s0, s1, (w0i, w0q), (w1i, w1q)))

    for beam in range(BEAMS):
        if partials[beam]:
            bank_real[beam], bank_imag[beam] = beam_sum(partials[beam])
    return bank_real, bank_imag


def frame_output(bank_real, bank_imag):
    """Returns time points 32 to 63 of every beam."""
    real, imag = transform(bank_real, bank_imag, inverse=True)
    points = BITREV[POINTS // 2:]
    return real[:, points], imag[:, points]


def simulate(samples, weights, settings):
    """Returns the m_axis transfers (tdata, tid, tlast) of frames 0 to N-4.

    The samples are s_axis tdata words indexed by frame, instant and element.
    The weights hold the 512 weight RAM words of each pair, and the settings
    hold one FrameSettings for each of the N frames sent.
    """
    samples = np.asarray(samples, dtype=np.int64)
    weights = np.asarray(weights, dtype=np.uint64)
    frames = samples.shape[0]
    transfers = []

    for frame in range(frames - LATENCY + 1):
        out_real, out_imag = frame_output(*frame_banks(samples, weights, settings, frame))
        beams = [b for b in range(BEAMS) if settings[frame].beam_mask >> b & 1]
        for n in range(POINTS // 2):
            for beam in beams:
                tdata = pack32(out_imag[beam][n], out_real[beam][n])
                transfers.append((tdata, beam, n == POINTS // 2 - 1))

    return transfers


# ----------------------------------------------------------------------------
# Float check
# ----------------------------------------------------------------------------

def random_samples(rng, shape):
    return rng.integers(0, 1 << 24, size=shape, dtype=np.int64)


def random_weights(rng, shape):
    return rng.integers(0, 1 << 64, size=shape, dtype=np.uint64)


def error_figures(fixed, exact):
    error = np.abs(np.concatenate([np.ravel(fixed.real - exact.real),
                                   np.ravel(fixed.imag - exact.imag)]))
    return error.max(), np.sqrt(np.mean(error ** 2))


ERROR_BOUNDS = [3, 3, 4]


def float_check(trials=200, seed=7):
    rng = np.random.default_rng(seed)
    rows = []

    # forward transform
    real, imag = ring_words(random_samples(rng, (trials, POINTS)))
    fixed_real, fixed_imag = transform(real, imag)
    fixed = (fixed_real + 1j * fixed_imag)[:, BITREV]
    exact = np.fft.fft(real + 1j * imag, axis=-1) / POINTS
    rows.append(("forward 64-point", *error_figures(fixed, exact)))

    # inverse transform, half scale so that no stage clips
    real = rng.integers(-16384, 16384, size=(trials, POINTS))
    imag = rng.integers(-16384, 16384, size=(trials, POINTS))
    fixed_real, fixed_imag = transform(real, imag, inverse=True)
    fixed = (fixed_real + 1j * fixed_imag)[:, BITREV]
    exact = np.fft.ifft(real + 1j * imag, axis=-1)
    rows.append(("inverse 64-point", *error_figures(fixed, exact)))

    # whole chain, same gains in floating point
    frames = 8
    samples = random_samples(rng, (frames, INSTANTS, ELEMENTS))
    weights = random_weights(rng, (PAIRS, 512))
    settings = [FrameSettings() for _ in range(frames)]
    ring_real, ring_imag = ring_words(samples)
    fixed_all, exact_all, clipped = [], [], 0

    for frame in range(1, frames - LATENCY + 1):
        bank_real, bank_imag = frame_banks(samples, weights, settings, frame)
        out_real, out_imag = frame_output(bank_real, bank_imag)
        fixed_all.append(out_real + 1j * out_imag)
        clipped += int(np.sum(np.abs(bank_real) == 32768) + np.sum(np.abs(bank_imag) == 32768))

        x = np.concatenate([ring_real[frame - 1], ring_real[frame]]) \
            + 1j * np.concatenate([ring_imag[frame - 1], ring_imag[frame]])
        spectrum = np.fft.fft(x, axis=0) / POINTS
        beams = np.zeros((BEAMS, POINTS), dtype=complex)
        for pair in range(PAIRS):
            for beam in range(BEAMS):
                (w0q, w0i), (w1q, w1i) = unpack_weight(weights[pair][beam * POINTS + np.arange(POINTS)])
                beams[beam] += (spectrum[:, 2 * pair] * (w0i + 1j * w0q)
                                + spectrum[:, 2 * pair + 1] * (w1i + 1j * w1q)) / 2 ** 14
        beams = np.clip(beams.real, -32768, 32767) + 1j * np.clip(beams.imag, -32768, 32767)
        exact_all.append(np.fft.ifft(beams, axis=-1)[:, POINTS // 2:])

    rows.append(("chain, output sample", *error_figures(np.array(fixed_all), np.array(exact_all))))
    return rows, clipped


def main():
    parser = argparse.ArgumentParser(description="Reference model float check")
    parser.add_argument("--trials", type=int, default=200)
    arguments = parser.parse_args()

    rows, clipped = float_check(arguments.trials)
    print(f"{'path':<24}{'max LSB':>10}{'rms LSB':>10}{'bound':>8}")
    failed = False
    for (name, worst, rms), bound in zip(rows, ERROR_BOUNDS):
        failed |= worst > bound
        print(f"{name:<24}{worst:>10.2f}{rms:>10.3f}{bound:>8}")
    print(f"clipped bank components in chain check: {clipped}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
