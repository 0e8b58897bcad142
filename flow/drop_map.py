#!/usr/bin/env python3
"""Drop map of one supply net as a small picture"""

import argparse
import csv
import re
import struct
import sys
import zlib
from pathlib import Path


def colour(fraction):
    """Blue at no drop through green and yellow to red at the limit; dark red beyond it."""
    if fraction > 1.0:
        return (120, 0, 0)
    stops = [(0.0, (40, 60, 200)), (0.35, (40, 180, 80)), (0.7, (240, 220, 40)), (1.0, (230, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            part = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * part) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, rows):
    """Write an 8-bit RGB picture from rows of (r, g, b) tuples."""
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in rows)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                           + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltages", help="CSV of the drop analysis: instance, pin, layer, x, y, voltage")
    parser.add_argument("output", help="PNG to write")
    parser.add_argument("--def", dest="def_file", required=True, help="the level's DEF, for its die")
    parser.add_argument("--supply", type=float, required=True, help="V, 0 for a ground net")
    parser.add_argument("--nominal", type=float, default=0.7, help="V that the percentage counts from")
    parser.add_argument("--limit", type=float, required=True, help="drop in % that shows red")
    parser.add_argument("--width", type=int, default=360, help="pixels across")
    args = parser.parse_args()

    # Read the die, and the worst drop in each pixel
    text = Path(args.def_file).read_text(errors="replace")[:200000]
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) / units for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                                      text, re.M).groups()]
    width = args.width
    height = max(1, round(width * (die[3] - die[1]) / (die[2] - die[0])))
    scale = width / (die[2] - die[0])
    worst = {}
    count = 0
    with open(args.voltages) as handle:
        reader = csv.reader(handle)
        next(reader)
        for row in reader:
            x, y, volts = float(row[3]), float(row[4]), float(row[5])
            drop = abs(args.supply - volts) / args.nominal * 100
            key = (min(width - 1, int(x * scale)), min(height - 1, int(y * scale)))
            worst[key] = max(worst.get(key, 0.0), drop)
            count += 1
    if not count:
        sys.exit(f"drop_map: no pin voltages in {args.voltages}")

    # Paint north up, empty pixels black
    rows = []
    for line in range(height - 1, -1, -1):
        rows.append([colour(worst[(column, line)] / args.limit) if (column, line) in worst else (0, 0, 0)
                     for column in range(width)])
    write_png(args.output, width, height, rows)
    print(f"drop_map: {count} pins, worst {max(worst.values()):.3f}% against {args.limit}%, wrote {args.output}")


if __name__ == "__main__":
    main()
