#!/usr/bin/env python3
# ============================================================================
# macro_power.py
# SRAM share of the virus power at both levels
# ============================================================================

import argparse
import csv
import json
import sys
import tomllib
from pathlib import Path

SRAM_PREFIX = "fakeram_"


def fail(message):
    print(f"macro power: FAIL, {message}")
    sys.exit(1)


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

def added_power(config):
    """[power] macro_mw of a configuration and the files it includes."""
    if not config.exists():
        fail(f"missing {config}")
    try:
        with open(config, "rb") as file:
            settings = tomllib.load(file)
    except tomllib.TOMLDecodeError as error:
        fail(f"{config}: {error}")
    found = dict(settings.get("power", {}).get("macro_mw", {}))
    included = settings.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        found.update(added_power(Path(name)))
    return found


def level_power(run):
    report = run / "report.json"
    if not report.exists():
        fail(f"missing {report}")
    try:
        return float(json.loads(report.read_text())["figures"]["power_mw"])
    except (ValueError, KeyError, TypeError):
        fail(f"{report}: no power_mw figure")


def instances(run):
    """(instance, cell, total mW) of every row of the run's power report."""
    path = run / "power" / "instances.tsv"
    if not path.exists():
        fail(f"missing {path}")
    rows = []
    with open(path, newline="") as file:
        reader = csv.DictReader(file, delimiter="\t")
        if reader.fieldnames is None or not {"instance", "cell", "total_w"} <= set(reader.fieldnames):
            fail(f"{path}: no instance, cell and total_w columns")
        for number, row in enumerate(reader, start=2):
            try:
                rows.append((row["instance"], row["cell"], 1000.0 * float(row["total_w"])))
            except (TypeError, ValueError):
                fail(f"{path}:{number}: cannot read the row of {row.get('instance')}")
    if not rows:
        fail(f"{path}: no rows")
    return rows


# ---------------------------------------------------------------------------
# Shares
# ---------------------------------------------------------------------------

class Level:
    def __init__(self, name, run, config, blocks):
        self.name = name
        self.power = level_power(run)
        added = added_power(config)
        rows = instances(run)
        self.macros = {}
        counted = 0.0
        for _, cell, power in rows:
            counted += power
            if cell in blocks:
                counted += blocks[cell]
            elif cell.startswith(SRAM_PREFIX):
                entry = self.macros.setdefault(cell, {"count": 0, "view": 0.0, "added": added.get(cell, 0.0)})
                entry["count"] += 1
                entry["view"] += power
        for cell, entry in self.macros.items():
            counted += entry["count"] * entry["added"]
        self.blocks = {cell: (sum(1 for _, name, _ in rows if name == cell), power)
                       for cell, power in blocks.items()}

        # The report's rows, the added estimates and the hardened blocks' own
        # runs must add up to the level's figure, or a part went uncounted
        if abs(counted - self.power) > 0.001 * self.power:
            fail(f"{name}: instances add up to {counted:.2f} mW against the run's {self.power:.2f} mW")

    def sram_power(self):
        return sum(entry["view"] + entry["count"] * entry["added"] for entry in self.macros.values())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-run", type=Path, default=Path("build/signoff/horntail_slice"))
    parser.add_argument("--top-run", type=Path, default=Path("build/signoff/horntail"))
    parser.add_argument("--slice-config", type=Path, default=Path("signoff/horntail_slice.toml"))
    parser.add_argument("--top-config", type=Path, default=Path("signoff/horntail.toml"))
    parser.add_argument("--block", default="horntail_slice")
    parser.add_argument("--clock-ghz", type=float, default=1.05, help="accesses per ns in the virus")
    args = parser.parse_args()

    partition = Level(args.block, args.slice_run, args.slice_config, {})
    top = Level("horntail", args.top_run, args.top_config, {args.block: partition.power})
    block_count = top.blocks[args.block][0]
    if block_count == 0:
        fail(f"no {args.block} instance in {args.top_run / 'power' / 'instances.tsv'}")
    if not partition.macros:
        fail(f"no {SRAM_PREFIX}* instance in {args.slice_run / 'power' / 'instances.tsv'}")

    print(f"{'Level':15} {'Macro':16} {'Count':>5} {'View (mW)':>10} {'Added (mW)':>10} "
          f"{'Each (mW)':>10} {'Added (pJ)':>10} {'Total (mW)':>10}")
    for level in (partition, top):
        for cell, entry in sorted(level.macros.items()):
            view = entry["view"] / entry["count"]
            each = view + entry["added"]
            print(f"{level.name:15} {cell:16} {entry['count']:5d} {view:10.3f} {entry['added']:10.2f} "
                  f"{each:10.3f} {entry['added'] / args.clock_ghz:10.2f} {entry['count'] * each:10.2f}")
    print()

    slice_sram = partition.sram_power()
    top_sram = top.sram_power()
    top_own = top.power - block_count * partition.power
    die_sram = block_count * slice_sram + top_sram
    added_total = (block_count * sum(entry["count"] * entry["added"] for entry in partition.macros.values())
                   + sum(entry["count"] * entry["added"] for entry in top.macros.values()))
    print(f"{'Part':40} {'Power (mW)':>10} {'SRAM (mW)':>10} {'Share':>7}")
    print(f"{'slice, virus':40} {partition.power:10.2f} {slice_sram:10.2f} {100 * slice_sram / partition.power:6.1f}%")
    print(f"{'top outside the slices, virus':40} {top_own:10.2f} {top_sram:10.2f} {100 * top_sram / top_own:6.1f}%")
    print(f"{'die, virus':40} {top.power:10.2f} {die_sram:10.2f} {100 * die_sram / top.power:6.1f}%")
    print(f"{'die, added estimates alone':40} {top.power:10.2f} {added_total:10.2f} {100 * added_total / top.power:6.1f}%")
    print()
    print(f"macro power: slice {100 * slice_sram / partition.power:.1f}% of {partition.power:.1f} mW, "
          f"die {100 * die_sram / top.power:.1f}% of {top.power:.1f} mW, "
          f"estimates alone {100 * added_total / top.power:.1f}% of the die")


if __name__ == "__main__":
    main()
