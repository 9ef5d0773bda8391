#!/usr/bin/env python3
# ============================================================================
# wide_metal_drc.py
# Kit deck markers on the top's bump straps
# ============================================================================
"""Runs the kit's DRC deck on the M8 and M9 shapes of a GDS and counts the
markers of each M8 and M9 rule, among them the wide-metal width and spacing
rules."""

import argparse
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

LAYERS = {(80, 0), (90, 0)}
MAX_WIDTH_UM = 2.0


def fail(message):
    print(f"wide metal: FAIL, {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", type=Path)
    parser.add_argument("--deck", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    arguments = parser.parse_args()
    if not arguments.gds.exists():
        fail(f"missing {arguments.gds}")
    arguments.work = arguments.work.resolve()
    arguments.work.mkdir(parents=True, exist_ok=True)

    # ---- Straps only -------------------------------------------------------
    layout = db.Layout()
    layout.read(str(arguments.gds))
    top = layout.top_cell()
    flat = db.Layout()
    flat.dbu = layout.dbu
    cell = flat.create_cell(top.name)
    count = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) not in LAYERS:
            continue
        target = flat.layer(info.layer, info.datatype)
        region = db.Region(top.begin_shapes_rec(index))
        region.merge()
        cell.shapes(target).insert(region)
        count += region.count()
    if count == 0:
        fail(f"{arguments.gds}: no shapes on M8 or M9")
    straps = arguments.work / "straps.gds"
    flat.write(str(straps))

    # ---- Widest strap ----------------------------------------------------------
    # The deck writes the 2 um maximum width as two shrinks of 1 um, which
    # leave nothing of a strap up to 4 um wide, so the width is also measured
    # here: a strap that survives a shrink of just over half the limit on each
    # side is wider than the limit.
    over_width = 0
    margin = int(round((MAX_WIDTH_UM / 2) / flat.dbu)) + 1
    for layer, datatype in sorted(LAYERS):
        region = db.Region(cell.begin_shapes_rec(flat.layer(layer, datatype)))
        wide = region.sized(-margin)
        widest = max((polygon.bbox().width() if polygon.bbox().width() < polygon.bbox().height()
                      else polygon.bbox().height() for polygon in region.each()), default=0)
        print(f"  layer {layer}: {region.count()} shapes, {wide.count()} wider than "
              f"{MAX_WIDTH_UM} um, narrowest side of the widest {widest * flat.dbu:.3f} um")
        over_width += wide.count()

    # ---- Deck ----------------------------------------------------------------
    report = arguments.work / "straps.lyrdb"
    result = subprocess.run(["klayout", "-b", "-r", str(arguments.deck),
                             "-rd", f"in_gds={straps}", "-rd", f"report_file={report}"],
                            capture_output=True, text=True)
    if result.returncode != 0 or not report.exists():
        fail(f"the deck stopped: {result.stderr.strip()[-400:]}")

    # ---- Markers by rule -----------------------------------------------------
    tree = ElementTree.parse(report)
    counts = {}
    for item in tree.getroot().iter("item"):
        category = item.findtext("category", "").strip("'")
        counts[category] = counts.get(category, 0) + 1
    print(f"{arguments.gds}: {count} merged shapes on M8 and M9")
    for rule in sorted(counts):
        if rule.split(".")[0] in ("M8", "M9"):
            print(f"  {rule:12s} {counts[rule]:8d}")
    total = sum(number for rule, number in counts.items() if rule.split(".")[0] in ("M8", "M9"))
    verdict = "PASS" if total == 0 and over_width == 0 else "FAIL"
    print(f"wide metal: {verdict}, {total} deck markers in M8 and M9 rules, "
          f"{over_width} straps wider than {MAX_WIDTH_UM} um")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
