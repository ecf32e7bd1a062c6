#!/usr/bin/env python3
# ============================================================================
# golden.py -- bit-exact FFT engine cases for fft_engine_tb
# ============================================================================

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gen_twiddle import twiddle  # noqa: E402

WORDS = 256
HOLD_CYCLES = 4096
CASE_WORDS = 5
MAX_CASES = 64
SEED = 20250


# ============================================================================
# Arithmetic
# ============================================================================

def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def split(word):
    return signed16(word), signed16(word >> 16)


def pack(real, imag):
    return ((imag & 0xFFFF) << 16) | (real & 0xFFFF)


def sat16(value):
    return max(-32768, min(32767, value))


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


class Transform:
    def __init__(self, inverse):
        self.inverse = inverse
        self.saturations = 0

    def clip(self, value):
        result = sat16(value)
        if result != value:
            self.saturations += 1
        return result

    def butterfly(self, a_word, b_word, index):
        a_real, a_imag = split(a_word)
        b_real, b_imag = split(b_word)
        w_real, w_imag = twiddle(index)
        if self.inverse:
            w_imag = -w_imag
        p_real = self.clip((a_real + b_real + 1) >> 1)
        p_imag = self.clip((a_imag + b_imag + 1) >> 1)
        d_real = a_real - b_real
        d_imag = a_imag - b_imag
        q_real = self.clip(rnd(d_real * w_real - d_imag * w_imag, 16))
        q_imag = self.clip(rnd(d_real * w_imag + d_imag * w_real, 16))
        return pack(p_real, p_imag), pack(q_real, q_imag)

    def run(self, points):
        words = list(points)
        for stage in range(6):
            half_span = 32 >> stage
            for group in range(1 << stage):
                for offset in range(half_span):
                    p = 2 * half_span * group + offset
                    q = p + half_span
                    index = offset << stage
                    words[p], words[q] = self.butterfly(words[p], words[q], index)
        return words


# ============================================================================
# Stimulus
# ============================================================================

def ring_word(generator):
    real = generator.randint(-2048, 2047) * 8
    imag = generator.randint(-2048, 2047) * 8
    return pack(real, imag)


def full_word(generator):
    return generator.getrandbits(32)


EXTREMES = (-32768, -32767, -1, 0, 32766, 32767)


def extreme_word(generator):
    def component():
        if generator.random() < 0.8:
            return generator.choice(EXTREMES)
        return generator.randint(-32768, 32767)
    return pack(component(), component())


def corner_word(generator):
    return pack(generator.choice((-32768, 32767)), generator.choice((-32768, 32767)))


STIMULUS = {"ring": ring_word, "full": full_word, "extreme": extreme_word, "corner": corner_word}


def periodic_holds(phase):
    return [1 if (cycle + phase) % 8 == 0 else 0 for cycle in range(HOLD_CYCLES)]


def no_holds():
    return [0] * HOLD_CYCLES


def random_holds(generator, probability):
    return [1 if generator.random() < probability else 0 for _ in range(HOLD_CYCLES)]


def burst_holds(generator):
    holds = []
    while len(holds) < HOLD_CYCLES:
        holds += [0] * generator.randint(1, 12)
        holds += [1] * generator.randint(1, 12)
    return holds[:HOLD_CYCLES]


# ============================================================================
# Cases
# ============================================================================

def case_list(generator):
    cases = []
    for phase in range(8):
        cases.append(dict(inverse=0, src_lo=0x20, src_hi=0x40, dst=0x80, data="ring",
                          holds=periodic_holds(phase), periodic=1))
        cases.append(dict(inverse=1, src_lo=0x40, src_hi=0x60, dst=0x40, data="full",
                          holds=periodic_holds(phase), periodic=1))
    cases += [
        dict(inverse=0, src_lo=0x60, src_hi=0x00, dst=0xC0, data="ring",
             holds=periodic_holds(3), periodic=1),
        dict(inverse=0, src_lo=0x10, src_hi=0x38, dst=0x80, data="extreme",
             holds=periodic_holds(1), periodic=1),
        dict(inverse=1, src_lo=0xC0, src_hi=0xE0, dst=0xC0, data="extreme",
             holds=periodic_holds(6), periodic=1),
        dict(inverse=0, src_lo=0x80, src_hi=0xA0, dst=0x00, data="corner",
             holds=periodic_holds(2), periodic=1),
        dict(inverse=1, src_lo=0x40, src_hi=0x60, dst=0x40, data="corner",
             holds=periodic_holds(4), periodic=1),
        dict(inverse=0, src_lo=0x00, src_hi=0x20, dst=0xC0, data="full",
             holds=no_holds(), periodic=0),
        dict(inverse=1, src_lo=0x80, src_hi=0xA0, dst=0x80, data="full",
             holds=random_holds(generator, 0.3), periodic=0),
        dict(inverse=0, src_lo=0x40, src_hi=0x60, dst=0x00, data="extreme",
             holds=random_holds(generator, 0.6), periodic=0),
        dict(inverse=1, src_lo=0x00, src_hi=0x20, dst=0x00, data="extreme",
             holds=burst_holds(generator), periodic=0),
        dict(inverse=0, src_lo=0xF0, src_hi=0x10, dst=0x40, data="ring",
             holds=burst_holds(generator), periodic=0),
    ]
    return cases


def write_words(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def main():
    directory = sys.argv[1] if len(sys.argv) > 1 else "build/unit_fft"
    os.makedirs(directory, exist_ok=True)
    generator = random.Random(SEED)
    cases = case_list(generator)

    table = [len(cases)]
    for number, case in enumerate(cases):
        table += [case["inverse"], case["src_lo"], case["src_hi"], case["dst"], case["periodic"]]
        saturations = 0
        for bank in range(2):
            make_word = STIMULUS[case["data"]]
            memory = [generator.getrandbits(32) for _ in range(WORDS)]
            for offset in range(32):
                memory[(case["src_lo"] + offset) % WORDS] = make_word(generator)
                memory[(case["src_hi"] + offset) % WORDS] = make_word(generator)
            points = [memory[(case["src_lo"] + offset) % WORDS] for offset in range(32)]
            points += [memory[(case["src_hi"] + offset) % WORDS] for offset in range(32)]
            transform = Transform(case["inverse"])
            result = transform.run(points)
            saturations += transform.saturations
            expected = list(memory)
            expected[case["dst"]:case["dst"] + 64] = result
            write_words(os.path.join(directory, f"case{number}_in{bank}.hex"), memory, 8)
            write_words(os.path.join(directory, f"case{number}_exp{bank}.hex"), expected, 8)
        write_words(os.path.join(directory, f"case{number}_hold.hex"), case["holds"], 1)
        kind = "inverse" if case["inverse"] else "forward"
        print(f"case {number:2d}: {kind:7s} {case['data']:7s} saturations {saturations}")

    table += [0] * (1 + CASE_WORDS * MAX_CASES - len(table))
    write_words(os.path.join(directory, "cases.hex"), table, 8)


if __name__ == "__main__":
    main()
