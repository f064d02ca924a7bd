#!/usr/bin/env python3
"""Cells, cell area and registers of flat netlists by RTL unit.

Each netlist gives one column of counts. A cell whose name carries no unit
takes the unit of the named cells that its outputs reach first, as the power
tables by unit do (scripts/power_groups.py).

    cells_by_unit.py --lef CELLS.lef ... --netlist NAME=NETLIST.v [--netlist ...]
"""
import argparse
import collections
import re
import sys

import power_groups

SPARE = re.compile(r"^spare_")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def read_areas(paths):
    areas = {}
    for path in paths:
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", open(path).read(), re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                areas[match.group(1)] = float(size.group(1)) * float(size.group(2))
    return areas


def count(path, directions, areas):
    cells = power_groups.read_netlist(path, directions)
    loads = collections.defaultdict(list)
    for name, (master, inputs, outputs) in cells.items():
        for pin, nets in inputs:
            for net in nets:
                loads[net].append((name, pin))
    unit = power_groups.units(cells, loads)
    table = collections.defaultdict(lambda: [0, 0.0, 0])
    for name, (master, inputs, outputs) in cells.items():
        if PHYSICAL.match(master) or master.startswith("fakeram"):
            continue
        if master not in areas:
            sys.exit(f"FAIL cells_by_unit: no LEF gives {master}")
        key = "spares" if SPARE.match(name) else unit.get(name, "top level")
        row = table[key]
        row[0] += 1
        row[1] += areas[master]
        row[2] += 1 if power_groups.REGISTER.match(master) else 0
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="NAME=PATH")
    arguments = parser.parse_args()

    lefs = arguments.lef
    directions = power_groups.read_directions(lefs)
    areas = read_areas(lefs)
    columns = []
    for entry in arguments.netlist:
        name, _, path = entry.partition("=")
        if not path:
            sys.exit(f"FAIL cells_by_unit: --netlist {entry} is not NAME=PATH")
        columns.append((name, count(path, directions, areas)))

    units = sorted({key for _, table in columns for key in table}, key=lambda key: (key in ("spares", "top level"), key))
    header = f"{'unit':<22}" + "".join(f"{name + ' cells':>22}{'area um2':>12}{'registers':>11}" for name, _ in columns)
    print(header)
    totals = [[0, 0.0, 0] for _ in columns]
    for key in units:
        line = f"{key:<22}"
        for index, (_, table) in enumerate(columns):
            cells, area, registers = table.get(key, [0, 0.0, 0])
            line += f"{cells:>22,}{area:>12,.1f}{registers:>11,}"
            totals[index][0] += cells
            totals[index][1] += area
            totals[index][2] += registers
        print(line)
    print(f"{'total':<22}" + "".join(f"{cells:>22,}{area:>12,.1f}{registers:>11,}" for cells, area, registers in totals))


if __name__ == "__main__":
    main()
