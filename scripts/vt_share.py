#!/usr/bin/env python3
# ============================================================================
# vt_share.py
# SLVT share of the placed cells of both levels
# ============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOR = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def fail(message):
    print(f"SLVT share: FAIL, {message}")
    sys.exit(1)


def components(path):
    """Masters of the COMPONENTS section of a DEF, with the count of each."""
    if not Path(path).exists():
        fail(f"no DEF {path}")
    masters = Counter()
    expected = None
    inside = False
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                expected = int(words[1])
                inside = True
            elif inside and words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside and words[0] == "-":
                masters[words[2]] += 1
    if expected is None or sum(masters.values()) != expected:
        fail(f"{path}: read {sum(masters.values())} components, header gives {expected}")
    return masters


def tally(masters, block):
    counts = Counter()
    for master, count in masters.items():
        if master == block or PHYSICAL.match(master):
            counts["excluded"] += count
            continue
        flavor = FLAVOR.search(master)
        counts[flavor.group(1) if flavor else "macro"] += count
    counts["cells"] = counts["SL"] + counts["L"] + counts["R"]
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--block", default="horntail_slice")
    parser.add_argument("--limit-pct", type=float, default=28.0)
    args = parser.parse_args()

    slice_counts = tally(components(args.slice_def), args.block)
    top_masters = components(args.top_def)
    instances = top_masters[args.block]
    if instances == 0:
        fail(f"{args.top_def} places no {args.block}")
    top_counts = tally(top_masters, args.block)

    # Taps, fill and decap are left out, and macros carry no threshold flavor
    rows = [("partition, one", slice_counts, 1),
            (f"partitions, {instances}", slice_counts, instances),
            ("top", top_counts, 1)]
    print(f"{'Level':<16} {'Cells':>8} {'SLVT':>7} {'LVT':>7} {'RVT':>7} {'SLVT share':>11}")
    for name, counts, times in rows:
        print(f"{name:<16} {counts['cells'] * times:>8} {counts['SL'] * times:>7} "
              f"{counts['L'] * times:>7} {counts['R'] * times:>7} "
              f"{100.0 * counts['SL'] / counts['cells']:>10.1f}%")
    cells = instances * slice_counts["cells"] + top_counts["cells"]
    slvt = instances * slice_counts["SL"] + top_counts["SL"]
    if cells == 0:
        fail("no standard cells found")
    share = 100.0 * slvt / cells
    print(f"{'total':<16} {cells:>8} {slvt:>7} {'':>7} {'':>7} {share:>10.1f}%")

    verdict = "PASS" if share <= args.limit_pct else "FAIL"
    print(f"SLVT share: {verdict}, {share:.1f}% of {cells} placed cells "
          f"({instances} partitions and the top) against {args.limit_pct:g}%")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
