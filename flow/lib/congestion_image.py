# ============================================================================
# congestion_image.py -- global-route demand map as a PNG
# ============================================================================
"""Usage: congestion_image.py MAP_DIR OUT.png [layer ...]

Reads demand.csv and banks.txt from congestion_map.tcl. Each gcell shows its
guides over its tracks, summed over the layers given (all routing layers by
default), from blue (empty) through green and yellow to red (full or over).
Guides reach one gcell beyond a net's route for pin access, so the figures
read high. Bank outlines are white."""

import csv
import struct
import sys
import zlib

SCALE = 3
CELL = 7.2


def colour(ratio):
    stops = [(0.0, (20, 20, 90)), (0.5, (30, 170, 60)), (0.8, (240, 220, 30)), (1.0, (220, 30, 30))]
    ratio = max(0.0, min(ratio, 1.0))
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if ratio <= high:
            t = (ratio - low) / (high - low)
            return tuple(int(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    folder, out = sys.argv[1], sys.argv[2]
    layers = set(sys.argv[3:])
    banks = []
    die = None
    with open(f"{folder}/banks.txt") as stream:
        for line in stream:
            fields = line.split()
            if fields[0] == "die":
                die = (float(fields[1]), float(fields[2]))
            elif fields[0] == "bank":
                banks.append(tuple(float(value) for value in fields[2:6]))
    if die is None:
        sys.exit("congestion image: no die line in banks.txt")
    columns = int(die[0] / CELL) + 1
    rows = int(die[1] / CELL) + 1
    demand = [[0.0] * columns for _ in range(rows)]
    capacity = [[0.0] * columns for _ in range(rows)]
    count = 0
    with open(f"{folder}/demand.csv") as stream:
        for record in csv.DictReader(stream):
            if layers and record["layer"] not in layers:
                continue
            x = int(float(record["x_um"]) / CELL + 0.5)
            y = int(float(record["y_um"]) / CELL + 0.5)
            if 0 <= x < columns and 0 <= y < rows:
                demand[y][x] += float(record["demand"])
                capacity[y][x] += float(record["capacity"])
                count += 1
    if count == 0:
        sys.exit("congestion image: no demand read")
    ratio = [[d / c if c else 0.0 for d, c in zip(*pair)] for pair in zip(demand, capacity)]
    width, height = columns * SCALE, rows * SCALE
    pixels = bytearray(width * height * 3)
    for y in range(height):
        source = ratio[rows - 1 - y // SCALE]
        for x in range(width):
            pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(colour(source[x // SCALE]))
    for x0, y0, x1, y1 in banks:
        for x in range(int(x0 / CELL * SCALE), int(x1 / CELL * SCALE)):
            for y_um in (y0, y1):
                y = height - 1 - int(y_um / CELL * SCALE)
                if 0 <= y < height and 0 <= x < width:
                    pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = b"\xff\xff\xff"
        for y in range(height - int(y1 / CELL * SCALE), height - int(y0 / CELL * SCALE)):
            for x_um in (x0, x1):
                x = int(x_um / CELL * SCALE)
                if 0 <= y < height and 0 <= x < width:
                    pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = b"\xff\xff\xff"
    write_png(out, width, height, pixels)
    print(f"congestion image: {out} ({width} x {height}, {count} gcell layers)")


if __name__ == "__main__":
    main()
