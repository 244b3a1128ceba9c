#!/usr/bin/env python3
# ============================================================================
# ir_map.py : static drop map by rail from the sign-off voltages
# ============================================================================

import argparse
import csv
import os
import sys

SUPPLY_V = 0.7
BIN_UM = 10.0


def read_drops(path, rail):
    """(x, y, drop in % of the supply, instance) of every pin of a rail."""
    drops = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = SUPPLY_V - volts if rail == "VDD" else volts
            drops.append((float(row["X location"]), float(row["Y location"]), 100.0 * drop / SUPPLY_V,
                          row["Instance"]))
    if not drops:
        raise SystemExit(f"{path}: no pins")
    return drops


def main():
    parser = argparse.ArgumentParser(description="Map the static drop of each rail in bins of 10 um.")
    parser.add_argument("ir_dir", help="the ir folder of a sign-off run")
    args = parser.parse_args()

    for rail in ("VDD", "VSS"):
        path = os.path.join(args.ir_dir, f"{rail}.voltage.csv")
        if not os.path.isfile(path):
            sys.exit(f"{path} does not exist")
        drops = read_drops(path, rail)
        worst = max(drops, key=lambda item: item[2])
        columns = int(max(x for x, _, _, _ in drops) // BIN_UM) + 1
        rows = int(max(y for _, y, _, _ in drops) // BIN_UM) + 1
        grid = [[0.0] * columns for _ in range(rows)]
        for x, y, drop, _ in drops:
            row, column = int(y // BIN_UM), int(x // BIN_UM)
            grid[row][column] = max(grid[row][column], drop)
        over = sum(1 for _, _, drop, _ in drops if drop > 2.5)
        print(f"IR {rail} worst {worst[2]:.2f}% at ({worst[0]:.1f}, {worst[1]:.1f}) um, {worst[3]}; "
              f"{over} of {len(drops)} pins over 2.5%")
        print(f"MAP {rail}: worst drop in each {BIN_UM:.0f} um bin, tenths of a percent, north at the top")
        for row in reversed(range(rows)):
            print(f"MAP {row * BIN_UM:5.0f} " + " ".join(f"{round(10 * value):2d}" for value in grid[row]))


if __name__ == "__main__":
    main()
