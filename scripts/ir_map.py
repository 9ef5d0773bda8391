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


def read_points(args):
    """(x_um, y_um, drop_mv, instance) of each point."""
    with open(args.drops, newline="") as file:
        reader = csv.DictReader(file)
        if args.net is None:
            return [(float(r["x_um"]), float(r["y_um"]), float(r["drop_mv"]), "") for r in reader]
        # The sign-off's voltage file: one row a supply terminal
        rows = []
        for r in reader:
            volts = float(r["Voltage"])
            drop = args.supply - volts if args.net == "VDD" else volts
            rows.append((float(r["X location"]), float(r["Y location"]), drop * 1000.0,
                         r["Instance"].replace("\\", "")))
        return rows


def module_of(instance, depth):
    """The instance's hierarchy up to depth levels, with bus indices kept."""
    parts = instance.split(".")
    return ".".join(parts[:depth]) if len(parts) > depth else ".".join(parts[:-1])


def hot_spots(rows, count, size_um, depth):
    """The bins of size_um with the worst drops, no two adjacent, each with
    its worst drop and the module that most of its cells belong to."""
    bins = {}
    for x, y, drop, instance in rows:
        key = (int(x // size_um), int(y // size_um))
        worst, modules = bins.setdefault(key, [drop, {}])
        bins[key][0] = max(worst, drop)
        # Filler, tap and flattened logic cells carry no module name; the
        # registers and macros in the bin name it
        if "." in instance:
            module = module_of(instance, depth)
            modules[module] = modules.get(module, 0) + 1
    chosen = []
    for key, (worst, modules) in sorted(bins.items(), key=lambda item: -item[1][0]):
        if any(abs(key[0] - other[0]) <= 1 and abs(key[1] - other[1]) <= 1 for other, _, _ in chosen):
            continue
        chosen.append((key, worst, modules))
        if len(chosen) == count:
            break
    return chosen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("drops", help="x_um,y_um,drop_mv file from grid_drop.tcl, or with --net "
                                      "the sign-off's NET.voltage.csv")
    parser.add_argument("png")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--limit-mv", type=float, required=True)
    parser.add_argument("--scale", type=float, default=3.0, help="pixels per micron")
    parser.add_argument("--net", choices=("VDD", "VSS"), help="read a voltage file of this rail")
    parser.add_argument("--supply", type=float, default=0.7, help="supply in volts")
    parser.add_argument("--hot-spots", type=int, default=0, help="name this many hot spots")
    parser.add_argument("--bin-um", type=float, default=20.0)
    parser.add_argument("--depth", type=int, default=2, help="hierarchy levels in a hot spot's name")
    args = parser.parse_args()

    rows = read_points(args)
    if not rows:
        raise SystemExit(f"{args.drops}: no points")
    points = np.array([row[:3] for row in rows])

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

    # Each named hot spot gets a white frame
    spots = hot_spots(rows, args.hot_spots, args.bin_um, args.depth) if args.hot_spots else []
    for number, ((bx, by), drop, modules) in enumerate(spots, start=1):
        x0, y0 = int(bx * args.bin_um * args.scale), int(by * args.bin_um * args.scale)
        x1 = min(int((bx + 1) * args.bin_um * args.scale), width - 1)
        y1 = min(int((by + 1) * args.bin_um * args.scale), height - 1)
        image[y0:y1 + 1, [x0, x1]] = 255
        image[[y0, y1], x0:x1 + 1] = 255
        named = sorted(modules.items(), key=lambda item: -item[1])[:2]
        names = ", ".join(f"{name} ({cells} terminals)" for name, cells in named) or "no named cells"
        print(f"hot spot {number}: {drop:.2f} mV ({100 * drop / 1000 / args.supply:.2f}%) in "
              f"x {bx * args.bin_um:.0f}-{(bx + 1) * args.bin_um:.0f} um, "
              f"y {by * args.bin_um:.0f}-{(by + 1) * args.bin_um:.0f} um: {names}")

    # Scale bar along the bottom, from no drop to the limit
    bar = np.linspace(0, 1, width)[None, :].repeat(max(height // 40, 4), axis=0)
    image = np.concatenate([colour(bar), image], axis=0)
    write_png(args.png, image)
    print(f"{args.png}: worst {points[:, 2].max():.2f} mV, limit {args.limit_mv:.2f} mV")


if __name__ == "__main__":
    main()
