#!/usr/bin/env python3
"""Spread of each unit in a placed or routed nextpnr design"""

import json
import re
import sys
from collections import defaultdict

BEL = re.compile(r"X(\d+)/Y(\d+)/")
UNITS = ["u_tx_link", "u_generators", "u_capture", "u_correlator", "u_peak", "u_rx_link", "u_host"]


def unit_of(name):
    name = name.lstrip("\\")
    for unit in UNITS:
        if name.startswith(unit + "."):
            return unit
    return "other"


def percentile(values, fraction):
    return values[min(len(values) - 1, int(fraction * len(values)))]


def main(path):
    with open(path) as handle:
        design = json.load(handle)
    modules = design.get("modules", {})
    if len(modules) != 1:
        print(f"{path}: expected one top module, found {len(modules)}")
        return 1
    cells = next(iter(modules.values()))["cells"]

    # Collect the tile of every placed cell by unit
    columns = defaultdict(list)
    rows = defaultdict(list)
    unplaced = 0
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            unplaced += 1
            continue
        match = BEL.match(bel)
        if not match:
            print(f"{path}: cannot parse bel {bel!r} of {name}")
            return 1
        unit = unit_of(name)
        columns[unit].append(int(match.group(1)))
        rows[unit].append(int(match.group(2)))
    if not columns or unplaced:
        print(f"{path}: {unplaced} cells without a bel, {sum(map(len, columns.values()))} placed")
        return 1

    # Print the 10th to 90th percentile box of each unit
    print(f"{'unit':14s} {'cells':>7s} {'x10':>4s} {'x50':>4s} {'x90':>4s} {'y10':>4s} {'y50':>4s} {'y90':>4s}")
    for unit in UNITS + ["other"]:
        if unit not in columns:
            continue
        xs = sorted(columns[unit])
        ys = sorted(rows[unit])
        print(f"{unit:14s} {len(xs):7d} {percentile(xs, 0.1):4d} {percentile(xs, 0.5):4d} {percentile(xs, 0.9):4d}"
              f" {percentile(ys, 0.1):4d} {percentile(ys, 0.5):4d} {percentile(ys, 0.9):4d}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print("usage: unit_spread.py DESIGN.json")
        sys.exit(2)
    sys.exit(main(sys.argv[1]))
