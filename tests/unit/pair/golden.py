#!/usr/bin/env python3
# ============================================================================
# golden.py -- partition stimulus and bit-exact partial beams
# ============================================================================

import argparse
import math
import pathlib
import random

PB_LAT = 8
FIRST_START = 1900
WORD_SPACING = 7


# ============================================================================
# Arithmetic
# ============================================================================

def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat16(value):
    return max(-32768, min(32767, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def bitrev6(index):
    return int(f"{index:06b}"[::-1], 2)


def twiddles():
    table = []
    for t in range(32):
        angle = 2 * math.pi * t / 64
        table.append((math.floor(32767 * math.cos(angle) + 0.5),
                      -math.floor(32767 * math.sin(angle) + 0.5)))
    return table


def forward_fft(points):
    table = twiddles()
    words = list(points)
    for stage in range(6):
        half = 32 >> stage
        for group in range(1 << stage):
            for i in range(half):
                p = 2 * half * group + i
                q = p + half
                w_real, w_imag = table[i << stage]
                a_real, a_imag = words[p]
                b_real, b_imag = words[q]
                d_real = a_real - b_real
                d_imag = a_imag - b_imag
                words[p] = (sat16((a_real + b_real + 1) >> 1),
                            sat16((a_imag + b_imag + 1) >> 1))
                words[q] = (sat16(rnd(d_real * w_real - d_imag * w_imag, 16)),
                            sat16(rnd(d_real * w_imag + d_imag * w_real, 16)))
    return words


def ring_word(sample):
    return (signed(sample, 12) * 8, signed(sample >> 12, 12) * 8)


def partial_beam(spectra, weight_word):
    total_real = 0
    total_imag = 0
    for element in range(2):
        s_real, s_imag = spectra[element]
        half = weight_word >> (32 * element)
        w_real = signed(half, 16)
        w_imag = signed(half >> 16, 16)
        total_real += s_real * w_real - s_imag * w_imag
        total_imag += s_real * w_imag + s_imag * w_real
    pb_real = rnd(total_real, 14)
    pb_imag = rnd(total_imag, 14)
    assert -(1 << 19) <= pb_real < (1 << 19)
    assert -(1 << 19) <= pb_imag < (1 << 19)
    return ((pb_imag & 0xFFFFF) << 20) | (pb_real & 0xFFFFF)


# ============================================================================
# Scenario
# ============================================================================

# Per slot: pair enable, plan and beam mask of the MAC starting then, and
# slot length. The pair is disabled for slots 3 to 5, its clock is stopped
# in slot 5, and slot 7 is longer than the minimum.
SLOTS = [
    (1, 0, 0xF, 512),
    (1, 0, 0xF, 512),
    (1, 0, 0xF, 512),
    (0, 0, 0xF, 512),
    (0, 1, 0xB, 512),
    (0, 0, 0xF, 512),
    (1, 0, 0xF, 512),
    (1, 0, 0xF, 600),
    (1, 0, 0xF, 512),
    (0, 1, 0x6, 512),
    (0, 0, 0xF, 512),
    (0, 0, 0xF, 512),
]
CLOCK_STOP = (5, 40, 6, -3)
HALF_INSTANT = (3, 50)


def enabled(frame):
    return frame >= 0 and SLOTS[frame][0] == 1


def contributes(frame):
    return enabled(frame) and enabled(frame - 1)


def extreme_component(rng, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return rng.choice([low, high, low, high, rng.randint(low, high), 0])


def sample_timeline(rng, starts):
    events = []
    samples = {}
    for frame in range(len(SLOTS)):
        if not enabled(frame):
            continue
        time = starts[frame] - 100 if enabled(frame - 1) else starts[frame] + 4
        instants = []
        for instant in range(32):
            pair = []
            for element in range(2):
                if rng.random() < 0.2:
                    real = extreme_component(rng, 12)
                    imag = extreme_component(rng, 12)
                else:
                    real = rng.randint(-2048, 2047)
                    imag = rng.randint(-2048, 2047)
                pair.append(((imag & 0xFFF) << 12) | (real & 0xFFF))
            instants.append(pair)

            # Tight spacing with a late second element builds a queue backlog
            spacing = rng.choice([8, 8, 8, 12, 16, 20])
            delay = rng.choice([1, 1, spacing - 1, rng.randint(1, spacing - 1)])
            address = (frame % 4) * 32 + instant
            events.append((time, 0, address, pair[0]))
            events.append((time + delay, 1, address, pair[1]))
            time += spacing
        assert time < starts[frame + 1] - 8
        samples[frame] = instants

    # First element of an instant whose second element was dropped
    slot, offset = HALF_INSTANT
    events.append((starts[slot] + offset, 0, (slot % 4) * 32, 0x7FF800))
    return events, samples


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(args.seed)

    starts = [FIRST_START]
    for slot in SLOTS:
        starts.append(starts[-1] + slot[3])

    # Weights, plan A before the first start, plan B during slots 0 to 3
    weights = []
    for address in range(512):
        halves = []
        for _ in range(2):
            if rng.random() < 0.1:
                real = extreme_component(rng, 16)
                imag = extreme_component(rng, 16)
            else:
                real = rng.randint(-32768, 32767)
                imag = rng.randint(-32768, 32767)
            halves.append(((imag & 0xFFFF) << 16) | (real & 0xFFFF))
        weights.append((halves[1] << 32) | halves[0])

    reload_lines = []
    for address in range(512):
        if address < 256:
            cycle = 20 + WORD_SPACING * address
        else:
            cycle = starts[0] + 3 + WORD_SPACING * (address - 256)
        reload_lines.append(f"{cycle:04x}{address:03x}{weights[address]:016x}")

    events, samples = sample_timeline(rng, starts)
    events.sort()
    sample_lines = [f"{time:04x}{(element << 7) | address:02x}{data:06x}"
                    for time, element, address, data in events]

    control_lines = []
    for slot, (enable, plan, beams, _) in enumerate(SLOTS):
        contrib = int(contributes(slot - 2))
        fields = (enable << 8) | (contrib << 7) | ((slot % 4) << 5) | (plan << 4) | beams
        control_lines.append(f"{starts[slot]:04x}{fields:03x}")

    # Partial beams of every contributing frame, two slots after its own
    expected_lines = []
    for slot, (_, plan, beams, _) in enumerate(SLOTS):
        frame = slot - 2
        if not contributes(frame):
            continue
        spectra = []
        for element in range(2):
            points = [ring_word(samples[frame - 1][i][element]) for i in range(32)]
            points += [ring_word(samples[frame][i][element]) for i in range(32)]
            spectra.append(forward_fft(points))
        for k in range(64):
            for beam in range(4):
                if not (beams >> beam) & 1:
                    continue
                word = weights[plan * 256 + beam * 64 + k]
                pair_spectra = [spectra[e][bitrev6(k)] for e in range(2)]
                cycle = starts[slot] + 1 + 8 * k + 2 * beam + PB_LAT
                expected_lines.append(f"{cycle:04x}{partial_beam(pair_spectra, word):010x}")

    stop_slot, stop_offset, resume_slot, resume_offset = CLOCK_STOP
    clock_lines = [f"{starts[stop_slot] + stop_offset:04x}",
                   f"{starts[resume_slot] + resume_offset:04x}"]

    files = {
        "clock.hex": clock_lines,
        "reload.hex": reload_lines,
        "samples.hex": sample_lines,
        "control.hex": control_lines,
        "expected.hex": expected_lines,
    }
    for name, lines in files.items():
        (out / name).write_text("\n".join(lines) + "\n")
    (out / "counts.hex").write_text(
        f"{len(reload_lines):x}\n{len(sample_lines):x}\n"
        f"{len(control_lines):x}\n{len(expected_lines):x}\n")
    print(f"golden: {len(expected_lines)} partial beams, {len(sample_lines)} samples")


if __name__ == "__main__":
    main()
