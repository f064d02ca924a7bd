#!/usr/bin/env python3
"""Spares by kind from the cluster table: count, area and leakage at TT and SS."""

import argparse
import collections
import gzip
import re
import sys


def read_areas(lefs):
    areas = {}
    for path in lefs:
        for match in re.finditer(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.S):
            areas[match.group(1)] = float(match.group(2)) * float(match.group(3))
    return areas


def read_leakage(paths):
    """cell_leakage_power of each cell, in nW"""
    leakage = {}
    for path in paths:
        text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
        unit = re.search(r'leakage_power_unit\s*:\s*"1(\w+)"', text)
        if not unit or unit.group(1) not in ("pW", "nW"):
            sys.exit(f"{path}: no leakage unit that this script reads")
        scale = 1e-3 if unit.group(1) == "pW" else 1.0
        # the leakage with no state condition, the average over the states
        starts = [(match.start(), match.group(1)) for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)]
        for (start, cell), (end, _) in zip(starts, starts[1:] + [(len(text), None)]):
            body = text[start:end]
            values = [float(group.group(1)) for group in
                      re.finditer(r"leakage_power\s*\(\s*\)\s*\{\s*value\s*:\s*([\d.eE+-]+)\s*;\s*related_pg_pin", body)]
            if values:
                leakage[cell] = sum(values) * scale
    return leakage


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--typical", nargs="+", required=True, help="Liberty at TT")
    parser.add_argument("--slow", nargs="+", required=True, help="Liberty at SS")
    args = parser.parse_args()

    areas = read_areas(args.lef)
    typical = read_leakage(args.typical)
    slow = read_leakage(args.slow)
    counts = collections.Counter()
    clusters = collections.Counter()
    for line in open(args.table):
        if line.startswith("#") or not line.strip():
            continue
        _, mix, _, _, cells = line.rstrip("\n").split("\t")
        clusters[mix] += 1
        for entry in cells.split():
            kind, cell, count = entry.split(":")
            counts[cell] += int(count)

    missing = sorted(cell for cell in counts if cell not in areas or cell not in typical or cell not in slow)
    if missing:
        sys.exit(f"no area or leakage for {', '.join(missing)}")

    print("clusters by mix: " + ", ".join(f"{mix} {count}" for mix, count in sorted(clusters.items())))
    print(f"{'cell':28s} {'count':>6s} {'area um2':>9s} {'TT nW':>9s} {'SS nW':>9s}")
    total = [0, 0.0, 0.0, 0.0]
    slvt = 0
    for cell in sorted(counts):
        row = [counts[cell], counts[cell] * areas[cell], counts[cell] * typical[cell], counts[cell] * slow[cell]]
        total = [a + b for a, b in zip(total, row)]
        if cell.endswith("_SL"):
            slvt += counts[cell]
        print(f"{cell:28s} {row[0]:6d} {row[1]:9.2f} {row[2]:9.1f} {row[3]:9.1f}")
    print(f"{'total':28s} {total[0]:6d} {total[1]:9.2f} {total[2]:9.1f} {total[3]:9.1f}")
    print(f"SLVT spares: {slvt}")


if __name__ == "__main__":
    main()
