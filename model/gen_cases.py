# ============================================================================
# gen_cases.py -- directed full-load vectors for the testbench
# ============================================================================

import argparse
import random
import sys
from pathlib import Path

import numpy as np

import dbf_model as model

FRAMES = 8
SEED   = 64
OUTPUT = Path(__file__).resolve().parent.parent / "tests" / "cases" / "vectors"


def generate():
    source = random.Random(SEED)

    samples = np.array([[[source.getrandbits(24) for _ in range(model.ELEMENTS)]
                         for _ in range(model.INSTANTS)]
                        for _ in range(FRAMES)], dtype=np.int64)
    weights = [[source.getrandbits(64) for _ in range(512)] for _ in range(model.PAIRS)]
    settings = [model.FrameSettings(pair_mask=0xF, beam_mask=0xF, plan=0) for _ in range(FRAMES)]

    transfers = model.simulate(samples, np.array(weights, dtype=np.uint64), settings)
    return samples, weights, transfers


def write(directory):
    samples, weights, transfers = generate()
    directory.mkdir(parents=True, exist_ok=True)

    lines = [f"{element << 24 | int(word):08x}"
             for frame in samples for instant in frame for element, word in enumerate(instant)]
    (directory / "samples.hex").write_text("\n".join(lines) + "\n")

    lines = [f"{word:016x}" for pair in weights for word in pair]
    (directory / "weights.hex").write_text("\n".join(lines) + "\n")

    lines = [f"{int(tlast) << 34 | beam << 32 | tdata:010x}" for tdata, beam, tlast in transfers]
    (directory / "expected.hex").write_text("\n".join(lines) + "\n")

    (directory / "length.hex").write_text(f"{len(transfers):08x}\n")
    return len(transfers)


def main():
    parser = argparse.ArgumentParser(description="Write the directed full-load vectors")
    parser.add_argument("--output", type=Path, default=OUTPUT)
    arguments = parser.parse_args()

    count = write(arguments.output)
    print(f"{arguments.output}: {FRAMES} frames in, {count} transfers expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
