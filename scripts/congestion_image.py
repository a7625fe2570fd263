#!/usr/bin/env python3
"""Draw the global route's gcell usage as a PNG heat map.

Reads the gcell table of the global-route stage (x0, y0, x1, y1, then capacity and usage for each
routing layer) and colours each gcell by the larger of its horizontal and vertical usage over
capacity: black when empty, through blue and green to yellow at full, and red above full.
"""

import argparse
import csv
import struct
import sys
import zlib

HORIZONTAL = ("M2", "M4", "M6")
VERTICAL = ("M3", "M5", "M7")
SCALE = 4


def colour(share):
    if share > 1.0:
        return (255, 0, 0)
    stops = [(0.0, (0, 0, 0)), (0.4, (0, 0, 160)), (0.7, (0, 170, 0)), (1.0, (255, 230, 0))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            return tuple(int(a + t * (b - a)) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def share(row, layers):
    capacity = sum(float(row.get(f"{layer}_capacity", 0) or 0) for layer in layers)
    usage = sum(float(row.get(f"{layer}_usage", 0) or 0) for layer in layers)
    if capacity <= 0:
        return 2.0 if usage > 0 else 0.0
    return usage / capacity


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("table", help="gcell table written by the global-route stage")
    parser.add_argument("image", help="PNG to write")
    args = parser.parse_args()

    try:
        with open(args.table, newline="") as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        sys.exit(f"congestion_image: {error}")
    if not rows:
        sys.exit("congestion_image: the gcell table is empty")

    xs = sorted({float(row["x0"]) for row in rows})
    ys = sorted({float(row["y0"]) for row in rows})
    column = {x: i for i, x in enumerate(xs)}
    line = {y: j for j, y in enumerate(ys)}
    width, height = len(xs) * SCALE, len(ys) * SCALE
    pixels = bytearray(width * height * 3)
    for row in rows:
        value = max(share(row, HORIZONTAL), share(row, VERTICAL))
        red, green, blue = colour(value)
        i = column[float(row["x0"])]
        j = len(ys) - 1 - line[float(row["y0"])]
        for dy in range(SCALE):
            for dx in range(SCALE):
                offset = ((j * SCALE + dy) * width + i * SCALE + dx) * 3
                pixels[offset:offset + 3] = bytes((red, green, blue))
    write_png(args.image, width, height, pixels)


if __name__ == "__main__":
    main()
