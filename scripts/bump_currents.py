#!/usr/bin/env python3
# ============================================================================
# bump_currents.py
# Current through each bump of the top's drop runs
# ============================================================================

import argparse
import csv
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

NETS = ("VDD", "VSS")

# Search buckets of the source rectangles, in database units
BUCKET = 10000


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
        self.current = 0.0
        self.nodes = 0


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
    try:
        return [(str(layer), float(x), float(y)) for layer, x, y in points]
    except (TypeError, ValueError):
        fail(f"{config}: sources.{net} holds an entry that is not [layer, x, y]")


def assign_points(args, net, points, bumps):
    """Each feed point with the bump under whose pad it lies."""
    fed = []
    for layer, x, y in points:
        column = round((x - args.origin[0]) / args.pitch)
        row = round((y - args.origin[1]) / args.pitch)
        if (column, row) not in bumps:
            fail(f"{net} feed point ({x:g}, {y:g}) lies outside the bump pattern")
        bump_net, bump = bumps[column, row]
        if abs(x - bump.x) > args.pad_um / 2 or abs(y - bump.y) > args.pad_um / 2:
            fail(f"{net} feed point ({x:g}, {y:g}) lies outside the pad of bump ({bump.x:g}, {bump.y:g})")
        if bump_net != net:
            fail(f"{net} feed point ({x:g}, {y:g}) lies on the {bump_net} bump at ({bump.x:g}, {bump.y:g})")
        fed.append((layer, x, y, bump))
    used = {id(bump) for *_, bump in fed}
    unfed = [bump for bump_net, bump in bumps.values() if bump_net == net and id(bump) not in used]
    if unfed:
        fail(f"{len(unfed)} {net} bumps have no feed point, the first at ({unfed[0].x:g}, {unfed[0].y:g})")
    return fed


# ---------------------------------------------------------------------------
# Sources as the run gave them to the analysis
# ---------------------------------------------------------------------------

def database_units(run):
    path = run / "layout" / "final.def"
    if not path.exists():
        fail(f"missing {path}")
    with open(path) as file:
        for line in file:
            found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
            if found:
                return int(found.group(1))
            if line.lstrip().startswith(("COMPONENTS", "NETS", "SPECIALNETS")):
                break
    fail(f"{path}: no UNITS DISTANCE MICRONS before the components")


def run_boxes(run, net):
    """Source rectangles of one rail in database units, from the line of the
    run's ir/NET.tcl that turns them into the net's pin."""
    path = run / "ir" / f"{net}.tcl"
    if not path.exists():
        fail(f"missing {path}")
    found = re.search(r"^set ::so::sources \[list (.*)\]\s*$", path.read_text(), re.MULTILINE)
    if not found:
        fail(f"{path}: no line setting ::so::sources")
    entry = re.compile(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]')
    body = found.group(1)
    if entry.sub("", body).strip():
        fail(f"{path}: cannot read the sources list")
    boxes = [(layer, *map(int, corners)) for layer, *corners in entry.findall(body)]
    if not boxes:
        fail(f"{path}: no sources")
    return boxes


def match_boxes(net, fed, boxes, units):
    """Each rectangle with the feed point at its centre. A point off by the
    rounding to database units still matches."""
    by_centre = defaultdict(list)
    for index, (layer, left, bottom, right, top) in enumerate(boxes):
        by_centre[layer, left + right, bottom + top].append(index)

    owners = [None] * len(boxes)
    for layer, x, y, bump in fed:
        centre_x = round(2 * x * units)
        centre_y = round(2 * y * units)
        near = [index for step_x in (-1, 0, 1) for step_y in (-1, 0, 1)
                for index in by_centre.get((layer, centre_x + step_x, centre_y + step_y), ())]
        if not near:
            fail(f"{net} feed point ({x:g}, {y:g}) on {layer} is not a source of the run")
        for index in near:
            owners[index] = (x, y, bump)

    for index, owner in enumerate(owners):
        if owner is None:
            layer, left, bottom, right, top = boxes[index]
            fail(f"{net} source ({left / units:g}, {bottom / units:g}) to ({right / units:g}, {top / units:g}) "
                 f"on {layer} of the run is no feed point of the configuration")
    return owners


# ---------------------------------------------------------------------------
# Held nodes and the current leaving them
# ---------------------------------------------------------------------------

class HeldNodes:
    """The analysis holds at the supply every node of the source layer that
    lies in a source rectangle or on its edge."""

    def __init__(self, net, boxes, owners, units):
        self.net = net
        self.boxes = boxes
        self.owners = owners
        self.units = units
        self.reached = [False] * len(boxes)
        self.cache = {}
        self.buckets = defaultdict(list)
        for index, (_, left, bottom, right, top) in enumerate(boxes):
            for column in range(left // BUCKET, right // BUCKET + 1):
                for row in range(bottom // BUCKET, top // BUCKET + 1):
                    self.buckets[column, row].append(index)

    def bump(self, layer, x_text, y_text):
        key = (layer, x_text, y_text)
        if key not in self.cache:
            self.cache[key] = self.find(layer, round(float(x_text) * self.units), round(float(y_text) * self.units))
        return self.cache[key]

    def find(self, layer, x, y):
        owner = None
        for index in self.buckets.get((x // BUCKET, y // BUCKET), ()):
            box_layer, left, bottom, right, top = self.boxes[index]
            if box_layer != layer or not (left <= x <= right and bottom <= y <= top):
                continue
            self.reached[index] = True
            bump = self.owners[index][2]
            if owner is not None and owner is not bump:
                fail(f"{self.net} node ({x / self.units:g}, {y / self.units:g}) on {layer} is held by the bumps "
                     f"at ({owner.x:g}, {owner.y:g}) and ({bump.x:g}, {bump.y:g})")
            owner = bump
        if owner is not None:
            owner.nodes += 1
        return owner

    def check_reached(self):
        for index, reached in enumerate(self.reached):
            if not reached:
                x, y, _ = self.owners[index]
                fail(f"{self.net} feed point ({x:g}, {y:g}) holds no node of the solution")


def total_current(report, supply):
    """Rail current at the run's power figure."""
    if not report.exists():
        fail(f"missing {report}")
    try:
        power_mw = float(json.loads(report.read_text())["figures"]["power_mw"])
    except (ValueError, KeyError, TypeError):
        fail(f"{report}: no power_mw figure")
    return power_mw / 1000.0 / supply


def add_currents(path, held):
    """Adds to each bump the current of every segment from one of its held
    nodes to a node that is not held. The held nodes are the highest (VDD) or
    lowest (VSS) of the rail, so all of these segments carry current out of
    the bump and their sizes add up."""
    if not path.exists():
        fail(f"missing {path}")
    layers = {box[0] for box in held.boxes}
    rows = 0
    with open(path, newline="") as file:
        reader = csv.reader(file)
        header = next(reader, None)
        if not header or len(header) != 7 or not header[6].strip().startswith("Current"):
            fail(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, start=2):
            rows += 1
            try:
                if len(row) != 7:
                    raise ValueError
                current = abs(float(row[6]))
                first = held.bump(row[0], row[1], row[2]) if row[0] in layers else None
                second = held.bump(row[3], row[4], row[5]) if row[3] in layers else None
            except ValueError:
                fail(f"{path}:{number}: cannot read '{','.join(row)}'")
            if first is second:
                continue
            if first is not None and second is not None:
                fail(f"{path}:{number}: segment joins the held nodes of the bumps at "
                     f"({first.x:g}, {first.y:g}) and ({second.x:g}, {second.y:g})")
            (first or second).current += current
    if rows == 0:
        fail(f"{path}: no rows")
    held.check_reached()


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", type=Path, default=Path("build/signoff/horntail"),
                        help="sign-off run folder with report.json, layout/final.def and ir/NET.*")
    parser.add_argument("--config", type=Path, default=Path("signoff/horntail.toml"),
                        help="configuration whose [power] sources the run used")
    parser.add_argument("--origin", type=float, nargs=2, default=(35.0, 26.0), metavar=("X", "Y"))
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--columns", type=int, default=9)
    parser.add_argument("--rows", type=int, default=7)
    parser.add_argument("--pad-um", type=float, default=16.0)
    parser.add_argument("--supply", type=float, default=0.7, help="supply in volts")
    parser.add_argument("--tolerance-pct", type=float, default=0.5,
                        help="largest gap between the bumps' sum and the rail current")
    args = parser.parse_args()

    bumps = bump_pattern(args)
    units = database_units(args.run)
    expected = total_current(args.run / "report.json", args.supply)
    summary = []
    failed = []
    print(f"{'Net':4} {'Column':>6} {'Row':>4} {'X (um)':>8} {'Y (um)':>8} {'Nodes':>6} {'Current (mA)':>13}")
    for net in NETS:
        fed = assign_points(args, net, read_sources(args.config, net), bumps)
        boxes = run_boxes(args.run, net)
        held = HeldNodes(net, boxes, match_boxes(net, fed, boxes, units), units)
        add_currents(args.run / "ir" / f"{net}.current.csv", held)

        ordered = sorted({id(bump): bump for *_, bump in fed}.values(), key=lambda bump: (bump.column, bump.row))
        for bump in ordered:
            print(f"{net:4} {bump.column:6d} {bump.row:4d} {bump.x:8.1f} {bump.y:8.1f} {bump.nodes:6d} "
                  f"{1000 * bump.current:13.2f}")
        total = sum(bump.current for bump in ordered)
        worst = max(ordered, key=lambda bump: bump.current)
        least = min(ordered, key=lambda bump: bump.current)
        gap = 100.0 * abs(total - expected) / expected
        if gap > args.tolerance_pct:
            failed.append(f"{net} bumps carry {1000 * total:.1f} mA against {1000 * expected:.1f} mA "
                          f"of the rail ({gap:.2f}%, at most {args.tolerance_pct:g}%)")
        summary.append(f"{net} {len(ordered)} bumps {1000 * total:.1f} mA ({gap:.2f}% from the rail's "
                       f"{1000 * expected:.1f} mA), {1000 * least.current:.2f} to {1000 * worst.current:.2f} mA, "
                       f"most at ({worst.x:g}, {worst.y:g})")

    print()
    if failed:
        fail("; ".join(failed))
    print("bump currents: PASS, " + "; ".join(summary))


if __name__ == "__main__":
    main()
