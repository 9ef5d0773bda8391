#!/usr/bin/env python3
# ============================================================================
# ir_hier.py
# Static drop of both levels added at every slice
# ============================================================================

import argparse
import csv
import sys
from collections import deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import index_nets, read_modules

NETS = ("VDD", "VSS")
CLOCK_PASS = ("BUF", "INV", "HB", "ICG")
CLOCK_INPUTS = {"A", "CLK"}


def fail(message):
    print(f"hierarchical IR: FAIL, {message}")
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "").strip()


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

def read_drops(path, net, supply):
    """Worst drop of each instance on one rail, in volts."""
    if not path.exists():
        fail(f"missing {path}")
    with open(path, newline="") as file:
        reader = csv.reader(file)
        header = [column.strip().lower() for column in next(reader, [])]
        try:
            instance_column = header.index("instance")
            voltage_column = header.index("voltage")
        except ValueError:
            fail(f"{path}: no Instance and Voltage columns in header {header}")
        drops = {}
        for number, row in enumerate(reader, start=2):
            if not row:
                continue
            try:
                voltage = float(row[voltage_column])
            except (IndexError, ValueError):
                fail(f"{path}:{number}: cannot read '{','.join(row)}'")
            instance = unescape(row[instance_column])
            drop = supply - voltage if net == "VDD" else voltage
            drops[instance] = max(drops.get(instance, drop), drop)
    if not drops:
        fail(f"{path}: no rows")
    return drops


def clock_cells(netlist, clocks):
    """Buffers, inverters and clock gates that a clock port reaches."""
    if not netlist.exists():
        fail(f"missing {netlist}")
    modules = read_modules(netlist)
    top = max(modules.values(), key=lambda module: len(module.instances))
    index_nets(top, {})
    cells = set()
    queue = deque(port for port in clocks if port in top.inputs)
    if not queue:
        fail(f"{netlist}: none of the clock ports {clocks}")
    seen = set(queue)
    while queue:
        net = queue.popleft()
        for kind, name, pin in top.loads.get(net, []):
            if kind != "pin" or pin not in CLOCK_INPUTS:
                continue
            cell, connections = top.instances[name]
            if not cell.startswith(CLOCK_PASS):
                continue
            cells.add(name)
            for output in ("Y", "GCLK"):
                following = connections.get(output)
                if following and following not in seen:
                    seen.add(following)
                    queue.append(following)
    return top, cells


def slice_instances(top, block):
    return sorted(name for name, (cell, _) in top.instances.items() if cell == block)


def drop_at(drops, instance, where):
    if instance not in drops:
        fail(f"no drop for {instance} in {where}")
    return drops[instance]


def block_drop(drops, instance, where):
    """The rows of a block's pins are named after the block (such as
    INSTANCE_VDD_load_N), or carry its own name."""
    values = [drop for name, drop in drops.items()
              if name == instance or name.startswith(instance + "_")]
    if not values:
        fail(f"no drop for {instance} in {where}")
    return max(values)


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-run", required=True, type=Path)
    parser.add_argument("--slice-run", required=True, type=Path)
    parser.add_argument("--block", default="horntail_slice")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--total-pct", type=float, default=2.4)
    parser.add_argument("--clock-pct", type=float, default=1.6)
    args = parser.parse_args()

    top, top_clock_cells = clock_cells(args.top_run / "layout" / "final.v", ["core_clk", "ahb_clk"])
    _, block_clock_cells = clock_cells(args.slice_run / "layout" / "final.v", ["core_clk"])
    slices = slice_instances(top, args.block)
    if not slices:
        fail(f"no {args.block} instance in {args.top_run / 'layout' / 'final.v'}")
    if not block_clock_cells:
        fail("no clock buffer, inverter or gate in the slice")

    def percent(volts):
        return 100.0 * volts / args.supply

    misses = 0
    rows = []
    for net in NETS:
        top_csv = args.top_run / "ir" / f"{net}.voltage.csv"
        slice_csv = args.slice_run / "ir" / f"{net}.voltage.csv"
        top_drops = read_drops(top_csv, net, args.supply)
        slice_drops = read_drops(slice_csv, net, args.supply)
        own = max(slice_drops.values())
        worst_cell = max(block_clock_cells, key=lambda cell: drop_at(slice_drops, cell, slice_csv))
        cell_drop = drop_at(slice_drops, worst_cell, slice_csv)

        # Each slice sees the top's drop at its own pins
        for instance in slices:
            at_pins = block_drop(top_drops, instance, top_csv)
            total = at_pins + own
            ok = percent(total) <= args.total_pct
            misses += not ok
            rows.append((ok, net, instance, "slice", percent(at_pins), percent(own),
                         percent(total), args.total_pct))

            total = at_pins + cell_drop
            ok = percent(total) <= args.clock_pct
            misses += not ok
            rows.append((ok, net, f"{instance}/{worst_cell}", "clock cell", percent(at_pins),
                         percent(cell_drop), percent(total), args.clock_pct))

        if not top_clock_cells:
            fail("no clock buffer, inverter or gate at the top")
        worst_cell = max(top_clock_cells, key=lambda cell: drop_at(top_drops, cell, top_csv))
        cell_drop = drop_at(top_drops, worst_cell, top_csv)
        ok = percent(cell_drop) <= args.clock_pct
        misses += not ok
        rows.append((ok, net, worst_cell, "top clock cell", percent(cell_drop), 0.0,
                     percent(cell_drop), args.clock_pct))

    print(f"{'':4}  {'Net':4} {'Kind':15} {'Top %':>7} {'Slice %':>8} {'Sum %':>7} {'Limit %':>8}  Where")
    for ok, net, where, kind, top_part, slice_part, total, limit in rows:
        print(f"{'pass' if ok else 'MISS'}  {net:4} {kind:15} {top_part:7.3f} {slice_part:8.3f} "
              f"{total:7.3f} {limit:8.1f}  {where}")
    checked = len(block_clock_cells) * len(slices) + len(top_clock_cells)
    worst_slice = max(total for _, _, _, kind, _, _, total, _ in rows if kind == "slice")
    worst_clock = max(total for _, _, _, kind, _, _, total, _ in rows if kind != "slice")
    status = "PASS" if misses == 0 else "FAIL"
    print(f"hierarchical IR: {status}, {misses} misses over {len(slices)} slices and "
          f"{checked} clock cells on both rails, at {args.supply} V; worst slice "
          f"{worst_slice:.2f}% against {args.total_pct:g}%, worst clock cell "
          f"{worst_clock:.2f}% against {args.clock_pct:g}%")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
