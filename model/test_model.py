# ============================================================================
# test_model.py -- checks of the reference model
# ============================================================================

import random
import sys
import tempfile
from pathlib import Path

import numpy as np

import dbf_model as model
import gen_cases

failures = []


def check(condition, name):
    print(f"{'pass' if condition else 'FAIL'}  {name}")
    if not condition:
        failures.append(name)


# ----------------------------------------------------------------------------
# Arithmetic and twiddles
# ----------------------------------------------------------------------------

def test_arithmetic():
    check(model.rnd(32768, 16) == 1 and model.rnd(-32768, 16) == 0 and model.rnd(-32769, 16) == -1,
          "rnd rounds half up")
    check(model.sat16(40000) == 32767 and model.sat16(-40000) == -32768, "sat16 clips")
    check([model.bitrev6(p) for p in (1, 2, 32, 63)] == [32, 16, 1, 63], "bitrev6")


def test_twiddles():
    real, imag = model.TWIDDLE_FORWARD
    check((real[0], imag[0], real[8], imag[8], real[16], imag[16]) == (32767, 0, 23170, -23170, 0, -32767),
          "twiddle table values")
    check(np.array_equal(model.TWIDDLE_INVERSE[1], -imag), "inverse twiddle sign")

    # A product within float error of a rounding tie would make the table ambiguous.
    angle = 2 * np.pi * np.arange(32) / 64
    fractions = np.concatenate([np.modf(32767 * np.cos(angle))[0], np.modf(32767 * np.sin(angle))[0]])
    check(np.all(np.abs(np.abs(fractions) - 0.5) > 1e-6), "no twiddle near a rounding tie")


# ----------------------------------------------------------------------------
# Butterfly
# ----------------------------------------------------------------------------

def test_butterfly():
    w_real, w_imag = model.TWIDDLE_FORWARD

    result = model.butterfly(32767, 32767, 32767, 32767, w_real[0], w_imag[0])
    check(tuple(int(v) for v in result) == (32767, 32767, 0, 0), "butterfly sum of two maxima")

    result = model.butterfly(-32768, -32768, -32768, -32768, w_real[0], w_imag[0])
    check(tuple(int(v) for v in result) == (-32768, -32768, 0, 0), "butterfly sum of two minima")

    result = model.butterfly(32767, 32767, -32768, -32768, w_real[8], w_imag[8])
    check(tuple(int(v) for v in result) == (0, 0, 32767, 0), "butterfly difference saturates high")

    result = model.butterfly(-32768, -32768, 32767, 32767, w_real[8], w_imag[8])
    check(tuple(int(v) for v in result) == (0, 0, -32768, 0), "butterfly difference saturates low")

    result = model.butterfly(32767, -32768, -32768, 32767, w_real[0], w_imag[0])
    check(tuple(int(v) for v in result) == (0, 0, 32767, -32767), "butterfly difference at unit twiddle")

    partial = model.mac((-32768, -32768), (-32768, -32768), (-32768, 32767), (-32768, 32767))
    check(all(abs(int(v)) < 1 << 19 for v in partial), "partial beam fits 20 bits at the extremes")


# ----------------------------------------------------------------------------
# Transforms
# ----------------------------------------------------------------------------

def test_tone():
    n = np.arange(64)
    for tone in (0, 1, 5, 31, 32, 47, 63):
        real = np.round(2000 * np.cos(2 * np.pi * tone * n / 64)).astype(np.int64) * 8
        imag = np.round(2000 * np.sin(2 * np.pi * tone * n / 64)).astype(np.int64) * 8
        out_real, out_imag = model.transform(real, imag)
        magnitude = np.hypot(out_real, out_imag)[model.BITREV]
        check(np.argmax(magnitude) == tone and abs(magnitude[tone] - 16000) < 8
              and np.sort(magnitude)[-2] < 8, f"tone in bin {tone}")

    real = np.zeros((64,), dtype=np.int64)
    imag = np.zeros((64,), dtype=np.int64)
    real[0] = 12800
    real, imag = model.transform(real[model.BITREV], imag, inverse=True)
    check(np.all(real == 200) and np.all(imag == 0), "inverse of a constant spectrum")


# ----------------------------------------------------------------------------
# Frame and contribution rules
# ----------------------------------------------------------------------------

def frame_samples(transfers, beam_mask):
    beams = bin(beam_mask).count("1")
    size = 32 * beams
    return [transfers[i:i + size] for i in range(0, len(transfers), size)]


def test_frames():
    rng = np.random.default_rng(3)
    frames = 8
    samples = model.random_samples(rng, (frames, 32, 8))
    weights = model.random_weights(rng, (4, 512))
    full = [model.FrameSettings() for _ in range(frames)]
    reference = model.simulate(samples, weights, full)

    check(len(reference) == 5 * 32 * 4, "frames 0 to N-4 leave")
    check(all(tdata == 0 for tdata, _, _ in reference[:128]), "frame 0 is zero")
    check([tid for _, tid, _ in reference[:8]] == [0, 1, 2, 3] * 2, "point-major beam order")
    check([i % 128 for i, (_, _, tlast) in enumerate(reference) if tlast] == [124, 125, 126, 127] * 5,
          "tlast on point 63 of every beam")
    check(any(tdata for tdata, _, _ in reference[128:]), "later frames carry data")

    # pair 3 off for frame 3: no contribution to frames 3 and 4
    settings = [model.FrameSettings() for _ in range(frames)]
    settings[3].pair_mask = 0x7
    changed = model.simulate(samples, weights, settings)
    dropped = weights.copy()
    dropped[3] = 0
    without = model.simulate(samples, dropped, full)
    by_frame = frame_samples(changed, 0xF)
    check(by_frame[1] == frame_samples(reference, 0xF)[1] and by_frame[2] == frame_samples(reference, 0xF)[2],
          "pair change leaves earlier frames alone")
    check(by_frame[3] == frame_samples(without, 0xF)[3] and by_frame[4] == frame_samples(without, 0xF)[4],
          "pair disabled for F or F-1 does not contribute")

    # samples of a pair while it is disabled never reach the output
    disturbed = samples.copy()
    disturbed[3][:, 6:8] = rng.integers(0, 1 << 24, size=(32, 2))
    check(model.simulate(disturbed, weights, settings) == changed, "disabled pair samples discarded")

    # beam mask applies to the frame only
    settings = [model.FrameSettings() for _ in range(frames)]
    settings[2].beam_mask = 0x5
    masked = model.simulate(samples, weights, settings)
    second = masked[256:256 + 64]
    check(len(masked) == 4 * 128 + 64 and [tid for _, tid, _ in second[:4]] == [0, 2, 0, 2],
          "disabled beams leave no samples")
    reference_second = [t for t in reference[256:384] if t[1] in (0, 2)]
    check(second == reference_second and masked[320:] == reference[384:], "beam mask changes no data")

    # plan B reads words 256 to 511
    settings = [model.FrameSettings(plan=1) for _ in range(frames)]
    planned = model.simulate(samples, weights, settings)
    swapped = weights.copy()
    swapped[:, :256] = weights[:, 256:]
    check(planned == model.simulate(samples, swapped, full), "plan B weight addresses")


# ----------------------------------------------------------------------------
# Directed vectors
# ----------------------------------------------------------------------------

def test_vectors():
    with tempfile.TemporaryDirectory() as scratch:
        gen_cases.write(Path(scratch))
        same = all((Path(scratch) / name).read_bytes() == (gen_cases.OUTPUT / name).read_bytes()
                   for name in ("samples.hex", "weights.hex", "expected.hex", "length.hex"))
    check(same, "directed vectors match their generator")


def main():
    test_arithmetic()
    test_twiddles()
    test_butterfly()
    test_tone()
    test_frames()
    test_vectors()
    print(f"{len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
