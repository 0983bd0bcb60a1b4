#!/usr/bin/env python3
"""Power by unit from sign-off's instance tables, one column a run.

Synthesis names registers and macros by their unit, but not the logic between them, so that
logic and the repair buffers count apart.
"""

import argparse
import csv
import re
import sys

CLOCK_TREE = re.compile(r"^(clkbuf|clkload|macro_clock|object_clock|cts)")
FIELDS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def unit_of(name, cell):
    if cell.startswith("sg13g2_slgcp"):
        return "clock gates"
    if CLOCK_TREE.match(name):
        return "clock tree"
    match = re.match(r"^\\?((?:g_tile\[\d+\]\.)?u_[a-z_]+)[./]", name)
    if match:
        return match.group(1).replace("g_tile", "tile").replace(".u_tile", "")
    if cell.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")):
        return "fill, decap, antenna"
    return "logic and buffers without a unit name"


def read_table(path):
    units = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != FIELDS:
            sys.exit(f"{path}: header {header} is not sign-off's instance table")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(FIELDS):
                sys.exit(f"{path}:{number}: {len(row)} fields, expected {len(FIELDS)}")
            try:
                total = float(row[5])
            except ValueError:
                sys.exit(f"{path}:{number}: total '{row[5]}' is not a number")
            unit = unit_of(row[0], row[1])
            units[unit] = units.get(unit, 0.0) + total
    if not units:
        sys.exit(f"{path}: no instance")
    return units


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", help="instances.tsv of each run, as label=path")
    args = parser.parse_args()
    runs = []
    for item in args.tables:
        label, _, path = item.rpartition("=")
        runs.append((label or path, read_table(path)))
    names = sorted({unit for _, units in runs for unit in units},
                   key=lambda unit: -max(units.get(unit, 0.0) for _, units in runs))
    width = max(len(name) for name in names + ["unit", "total"])
    print(f"{'unit':<{width}} " + " ".join(f"{label:>12}" for label, _ in runs) + ("   change" if len(runs) == 2 else ""))
    for name in names + ["total"]:
        values = [sum(units.values()) if name == "total" else units.get(name, 0.0) for _, units in runs]
        line = f"{name:<{width}} " + " ".join(f"{value * 1e3:12.2f}" for value in values)
        if len(runs) == 2:
            line += f" {(values[1] - values[0]) * 1e3:+8.2f}"
        print(line)


if __name__ == "__main__":
    main()
