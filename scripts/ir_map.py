#!/usr/bin/env python3
# ============================================================================
# ir_map.py
# Static drop map of one rail as a PNG
# ============================================================================

import argparse
import csv
import struct
import zlib

import numpy as np


def colour(fraction):
    # blue through green and yellow to red, then white past the limit
    stops = np.array([[0, 0, 160], [0, 170, 0], [230, 210, 0], [220, 0, 0]], dtype=float)
    position = np.clip(fraction, 0.0, 1.0) * (len(stops) - 1)
    low = np.floor(position).astype(int).clip(0, len(stops) - 2)
    blend = (position - low)[..., None]
    rgb = stops[low] * (1 - blend) + stops[low + 1] * blend
    rgb[fraction > 1.0] = 255
    return rgb.astype(np.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height - 1, -1, -1))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("drops", help="x_um,y_um,drop_mv file from grid_drop.tcl")
    parser.add_argument("png")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--limit-mv", type=float, required=True)
    parser.add_argument("--scale", type=float, default=3.0, help="pixels per micron")
    args = parser.parse_args()

    with open(args.drops) as file:
        rows = [(float(r["x_um"]), float(r["y_um"]), float(r["drop_mv"])) for r in csv.DictReader(file)]
    points = np.array(rows)

    # Each pixel takes the worst drop of the points within 4 um, so the
    # sparse load points of the slices and taps read as areas
    width = int(args.die[0] * args.scale)
    height = int(args.die[1] * args.scale)
    worst = np.full((height, width), -1.0)
    reach = int(4 * args.scale)
    for x, y, drop in points:
        column = int(x * args.scale)
        row = int(y * args.scale)
        area = worst[max(row - reach, 0):row + reach, max(column - reach, 0):column + reach]
        np.maximum(area, drop, out=area)

    image = colour(worst / args.limit_mv)
    image[worst < 0] = 40

    # Scale bar along the bottom, from no drop to the limit
    bar = np.linspace(0, 1, width)[None, :].repeat(max(height // 40, 4), axis=0)
    image = np.concatenate([colour(bar), image], axis=0)
    write_png(args.png, image)
    print(f"{args.png}: worst {points[:, 2].max():.2f} mV, limit {args.limit_mv:.2f} mV")


if __name__ == "__main__":
    main()
