#!/usr/bin/env python3
# ============================================================================
# bump_sources.py
# Bump feed points for the top's drop analysis
# ============================================================================
"""Prints the sources.VDD and sources.VSS lines of signoff/horntail.toml."""

import argparse

COLUMNS = 9
ROWS = 7
PITCH = 50.0
FIRST_COLUMN = 35.0
FIRST_ROW = 26.0
PAD = 16.0

# Strap centres under a pad, from the bump column (flow/horntail/pdn.tcl)
STRAPS = {"VDD": (1.5625, -4.6875), "VSS": (-1.5625, 4.6875)}


def points(net, step):
    rows = []
    for column in range(COLUMNS):
        for row in range(ROWS):
            is_power = (column + row) % 2 == 0
            if is_power != (net == "VDD"):
                continue
            x_bump = FIRST_COLUMN + PITCH * column
            y_bump = FIRST_ROW + PITCH * row
            count = int(PAD / step)
            for offset in STRAPS[net]:
                for index in range(count):
                    y = y_bump - PAD / 2 + step * (index + 0.5)
                    rows.append(f'["M9", {x_bump + offset:.4f}, {y:.1f}]')
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--step", type=float, default=1.0)
    arguments = parser.parse_args()
    for net in ("VDD", "VSS"):
        print(f"sources.{net} = [")
        items = points(net, arguments.step)
        for start in range(0, len(items), 8):
            print("  " + ", ".join(items[start:start + 8]) + ",")
        print("]")


if __name__ == "__main__":
    main()
