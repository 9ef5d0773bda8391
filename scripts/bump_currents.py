#!/usr/bin/env python3
# ============================================================================
# bump_currents.py
# Current through each bump of the top's drop runs
# ============================================================================

import argparse
import csv
import json
import sys
import tomllib
from pathlib import Path

NETS = ("VDD", "VSS")


def fail(message):
    print(f"bump currents: FAIL, {message}")
    sys.exit(1)


# ---------------------------------------------------------------------------
# Bumps and their feed points
# ---------------------------------------------------------------------------

class Bump:
    def __init__(self, column, row, x, y):
        self.column = column
        self.row = row
        self.x = x
        self.y = y
        self.straps = {}
        self.current = 0.0

    def add_point(self, x, y):
        self.straps.setdefault(round(x, 4), []).append(y)

    def segments(self, reach):
        """Fed stretches of each strap as (x, y_low, y_high), points closer
        than twice the reach merged."""
        found = []
        for x, heights in self.straps.items():
            heights.sort()
            low = high = heights[0]
            for y in heights[1:]:
                if y - high > 2 * reach:
                    found.append((x, low - reach, high + reach))
                    low = y
                high = y
            found.append((x, low - reach, high + reach))
        return found


def bump_pattern(args):
    bumps = {}
    for column in range(args.columns):
        for row in range(args.rows):
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            bumps[column, row] = (net, Bump(column, row, args.origin[0] + args.pitch * column,
                                            args.origin[1] + args.pitch * row))
    return bumps


def read_sources(config, net):
    if not config.exists():
        fail(f"missing {config}")
    try:
        with open(config, "rb") as file:
            settings = tomllib.load(file)
    except tomllib.TOMLDecodeError as error:
        fail(f"{config}: {error}")
    points = settings.get("power", {}).get("sources", {}).get(net)
    if not points:
        fail(f"{config}: no [power] sources.{net}")
    layers = {point[0] for point in points}
    if len(layers) != 1:
        fail(f"{config}: sources.{net} on several layers {sorted(layers)}")
    return layers.pop(), [(float(x), float(y)) for _, x, y in points]


def assign_points(args, net, points, bumps):
    """Each feed point to the bump under whose pad it lies."""
    fed = {}
    for x, y in points:
        column = round((x - args.origin[0]) / args.pitch)
        row = round((y - args.origin[1]) / args.pitch)
        if (column, row) not in bumps:
            fail(f"{net} feed point ({x}, {y}) lies outside the bump pattern")
        bump_net, bump = bumps[column, row]
        if abs(x - bump.x) > args.pad_um / 2 or abs(y - bump.y) > args.pad_um / 2:
            fail(f"{net} feed point ({x}, {y}) lies outside the pad of bump ({bump.x:g}, {bump.y:g})")
        if bump_net != net:
            fail(f"{net} feed point ({x}, {y}) lies on the {bump_net} bump at ({bump.x:g}, {bump.y:g})")
        bump.add_point(x, y)
        fed[column, row] = bump
    unfed = [bump for bump_net, bump in bumps.values() if bump_net == net and bump not in fed.values()]
    if unfed:
        fail(f"{len(unfed)} {net} bumps have no feed point, the first at ({unfed[0].x:g}, {unfed[0].y:g})")
    return fed


# ---------------------------------------------------------------------------
# Segment currents
# ---------------------------------------------------------------------------

def total_current(report, supply):
    """Rail current at the run's power figure."""
    if not report.exists():
        fail(f"missing {report}")
    try:
        power_mw = json.loads(report.read_text())["figures"]["power_mw"]
    except (ValueError, KeyError, TypeError):
        fail(f"{report}: no power_mw figure")
    return power_mw / 1000.0 / supply


def add_currents(path, layer, fed, args):
    """Adds to each bump the current of every segment that leaves its fed
    nodes. The fed nodes of a bump sit at the supply, so that current flows
    out of them and its size is enough."""
    if not path.exists():
        fail(f"missing {path}")
    segments = {key: bump.segments(args.reach_um) for key, bump in fed.items()}

    def owner(node_layer, x, y):
        if node_layer != layer:
            return None
        key = (round((x - args.origin[0]) / args.pitch), round((y - args.origin[1]) / args.pitch))
        for strap_x, low, high in segments.get(key, ()):
            if abs(x - strap_x) <= args.reach_um and low <= y <= high:
                return key
        return None

    rows = 0
    with open(path, newline="") as file:
        reader = csv.reader(file)
        header = next(reader, None)
        if not header or len(header) != 7 or not header[6].strip().startswith("Current"):
            fail(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, start=2):
            rows += 1
            try:
                if layer not in (row[0], row[3]):
                    continue
                first = owner(row[0], float(row[1]), float(row[2]))
                second = owner(row[3], float(row[4]), float(row[5]))
                current = abs(float(row[6]))
            except (IndexError, ValueError):
                fail(f"{path}:{number}: cannot read '{','.join(row)}'")
            if first == second:
                continue
            for key in (first, second):
                if key is not None:
                    fed[key].current += current
    if rows == 0:
        fail(f"{path}: no rows")


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", type=Path, default=Path("build/signoff/horntail"),
                        help="sign-off run folder with report.json and ir/NET.current.csv")
    parser.add_argument("--config", type=Path, default=Path("signoff/horntail.toml"),
                        help="configuration whose [power] sources the run used")
    parser.add_argument("--origin", type=float, nargs=2, default=(35.0, 26.0), metavar=("X", "Y"))
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--columns", type=int, default=9)
    parser.add_argument("--rows", type=int, default=7)
    parser.add_argument("--pad-um", type=float, default=16.0)
    parser.add_argument("--supply", type=float, default=0.7, help="supply in volts")
    # The sign-off feeds each point over a 4 um square (see its ir/NET.tcl)
    parser.add_argument("--reach-um", type=float, default=2.0)
    parser.add_argument("--tolerance-pct", type=float, default=0.5,
                        help="largest gap between the bumps' sum and the rail current")
    args = parser.parse_args()

    bumps = bump_pattern(args)
    summary = []
    failed = []
    print(f"{'Net':4} {'Column':>6} {'Row':>4} {'X (um)':>8} {'Y (um)':>8} {'Current (mA)':>13}")
    for net in NETS:
        layer, points = read_sources(args.config, net)
        fed = assign_points(args, net, points, bumps)
        expected = total_current(args.run / "report.json", args.supply)
        add_currents(args.run / "ir" / f"{net}.current.csv", layer, fed, args)

        ordered = sorted(fed.values(), key=lambda bump: (bump.column, bump.row))
        for bump in ordered:
            print(f"{net:4} {bump.column:6d} {bump.row:4d} {bump.x:8.1f} {bump.y:8.1f} {1000 * bump.current:13.2f}")
        total = sum(bump.current for bump in ordered)
        worst = max(ordered, key=lambda bump: bump.current)
        least = min(ordered, key=lambda bump: bump.current)
        gap = 100.0 * abs(total - expected) / expected
        if gap > args.tolerance_pct:
            failed.append(f"{net} bumps carry {1000 * total:.1f} mA against {1000 * expected:.1f} mA "
                          f"of the rail ({gap:.2f}%)")
        summary.append(f"{net} {len(ordered)} bumps {1000 * total:.1f} mA ({gap:.2f}% from the rail's "
                       f"{1000 * expected:.1f} mA), {1000 * least.current:.2f} to {1000 * worst.current:.2f} mA, "
                       f"most at ({worst.x:g}, {worst.y:g})")

    print()
    if failed:
        fail("; ".join(failed))
    print("bump currents: PASS, " + "; ".join(summary))


if __name__ == "__main__":
    main()
