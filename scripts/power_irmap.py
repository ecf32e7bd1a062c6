#!/usr/bin/env python3
# ============================================================================
# power_irmap.py -- static IR drop map of one rail as a PNG
# ============================================================================

import argparse
import csv
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

# Dark blue (no drop) through green and yellow to red (the worst drop)
COLOURS = np.array([(20, 30, 110), (30, 120, 200), (40, 180, 120), (230, 220, 50), (220, 40, 30)], dtype=float)
BACKGROUND = (40, 40, 40)
BAR_PIXELS = 16


def fail(message):
    print(f"POWER_ERROR {message}", file=sys.stderr)
    sys.exit(1)


def read_voltages(path):
    if not path.is_file():
        fail(f"missing {path}")
    points = []
    with path.open() as table:
        reader = csv.DictReader(table)
        needed = {"X location", "Y location", "Voltage"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            fail(f"{path}: columns {reader.fieldnames}, expected {sorted(needed)}")
        for number, row in enumerate(reader, 2):
            try:
                points.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
            except (TypeError, ValueError):
                fail(f"{path}:{number}: row not understood: {row}")
    if not points:
        fail(f"{path}: no rows")
    return np.array(points)


def colour(values):
    scaled = np.clip(values, 0.0, 1.0) * (len(COLOURS) - 1)
    low = np.floor(scaled).astype(int).clip(0, len(COLOURS) - 2)
    part = (scaled - low)[..., None]
    return (COLOURS[low] * (1 - part) + COLOURS[low + 1] * part).astype(np.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="drop map of NET.voltage.csv")
    parser.add_argument("voltages", type=Path, help="ir/NET.voltage.csv of a sign-off run")
    parser.add_argument("png", type=Path)
    parser.add_argument("--supply", type=float, default=1.2, help="rail voltage; 0 for a ground net")
    parser.add_argument("--bins", type=int, default=160, help="bins across the die")
    parser.add_argument("--width", type=int, default=800, help="image width in pixels")
    arguments = parser.parse_args()

    points = read_voltages(arguments.voltages)
    x, y, volts = points.T
    drop = np.abs(arguments.supply - volts)
    worst = int(np.argmax(drop))

    # Worst drop per bin, north up. Bins are square and a few rows high, so
    # that every bin over standard cells holds pins, and macros stay empty.
    x_low, x_high, y_low, y_high = x.min(), x.max(), y.min(), y.max()
    if x_high <= x_low or y_high <= y_low:
        fail(f"{arguments.voltages}: points span no area")
    bin_um = (x_high - x_low) / arguments.bins
    columns = arguments.bins
    rows = max(1, int(np.ceil((y_high - y_low) / bin_um)))
    column = np.minimum(((x - x_low) / bin_um).astype(int), columns - 1)
    row = np.minimum(((y_high - y) / bin_um).astype(int), rows - 1)
    worst_map = np.full((rows, columns), -1.0)
    np.maximum.at(worst_map, (row, column), drop)

    # Colours span the least to the worst drop
    least = drop.min()
    span = drop.max() - least if drop.max() > least else 1.0
    bins = np.empty((rows, columns, 3), dtype=np.uint8)
    bins[:] = BACKGROUND
    filled = worst_map >= 0
    bins[filled] = colour((worst_map[filled] - least) / span)
    zoom = max(1, arguments.width // columns)
    picture = bins.repeat(zoom, axis=0).repeat(zoom, axis=1)
    bar = colour(np.linspace(0.0, 1.0, picture.shape[1]))[None, :, :].repeat(BAR_PIXELS, axis=0)
    image = np.concatenate([picture, np.full((4, picture.shape[1], 3), 255, dtype=np.uint8), bar])
    arguments.png.parent.mkdir(parents=True, exist_ok=True)
    write_png(arguments.png, image)

    print(f"IRMAP {arguments.voltages} points {len(drop)} worst {1e3 * drop[worst]:.3f} mV "
          f"({100 * drop[worst] / (arguments.supply or 1.2):.3f}% of 1.2 V) at ({x[worst]:.2f}, {y[worst]:.2f}) um, "
          f"mean {1e3 * drop.mean():.3f} mV; bins of {bin_um:.1f} um; colour bar {1e3 * least:.3f} to {1e3 * drop.max():.3f} mV; {arguments.png}")


if __name__ == "__main__":
    main()
