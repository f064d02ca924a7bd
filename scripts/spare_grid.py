#!/usr/bin/env python3
"""Spare cell clusters of the layout, from the floorplan.

Writes the cluster table that the placement hook reads: a staggered grid of
logic clusters and a coarser one of register clusters over the rows that
standard cells can use, with clusters added where a point of those rows is
still farther than the reach from every cluster.
"""

import argparse
import math
import re
import sys

import numpy

# mixes by cell name
# Every logic cluster of the lattice holds the common part and one of two
# halves, which alternate along a row, so that each kind stands within two
# pitches of any point. The clusters that cover the strips and channels
# beside the macro row hold the common part alone. The flavour of each kind is the one that a fix at the speed grade's
# period needs: logic in SLVT, ties in LVT (they never switch), registers,
# gate and delay cells in the design's own flavours.
COMMON = [
    ("inv", "INVx1_ASAP7_75t_SL", 2),
    ("nand2", "NAND2x1_ASAP7_75t_SL", 1),
    ("nor2", "NOR2x1_ASAP7_75t_SL", 1),
    ("buf2", "BUFx2_ASAP7_75t_SL", 1),
    ("buf4", "BUFx4_ASAP7_75t_SL", 1),
    ("tiehi", "TIEHIx1_ASAP7_75t_L", 1),
    ("tielo", "TIELOx1_ASAP7_75t_L", 1),
]
HALF_A = [
    ("and2", "AND2x2_ASAP7_75t_SL", 1),
    ("nand3", "NAND3x1_ASAP7_75t_SL", 1),
    ("nor3", "NOR3x1_ASAP7_75t_SL", 1),
    ("or4", "OR4x1_ASAP7_75t_SL", 1),
    ("aoi21", "AOI21x1_ASAP7_75t_SL", 1),
    ("aoi22", "AOI22x1_ASAP7_75t_SL", 1),
    ("xor2", "XOR2x1_ASAP7_75t_SL", 1),
]
HALF_B = [
    ("or2", "OR2x2_ASAP7_75t_SL", 1),
    ("and3", "AND3x1_ASAP7_75t_SL", 1),
    ("or3", "OR3x1_ASAP7_75t_SL", 1),
    ("and4", "AND4x1_ASAP7_75t_SL", 1),
    ("oai21", "OAI21x1_ASAP7_75t_SL", 1),
    ("oai22", "OAI22x1_ASAP7_75t_SL", 1),
    ("xnor2", "XNOR2x1_ASAP7_75t_SL", 1),
]
REGISTER = [
    ("flop", "SDFHx1_ASAP7_75t_R", 8),
    ("gate", "ICGx2_ASAP7_75t_L", 1),
    ("delay", "HB1xp67_ASAP7_75t_R", 2),
    ("tielo", "TIELOx1_ASAP7_75t_L", 2),
]
MIXES = {"A": COMMON + HALF_A, "B": COMMON + HALF_B, "C": COMMON, "R": REGISTER}


def read_floorplan(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        x, y, count, step = (int(value) for value in match.groups())
        rows.append((x / units, y / units, (x + count * step) / units))
    if not rows:
        sys.exit(f"{path}: no rows")
    heights = sorted({row[1] for row in rows})
    row_height = min(b - a for a, b in zip(heights, heights[1:]))
    hard = []
    soft = []
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for line in section.group(1).splitlines():
            match = re.search(r"- PLACEMENT (\+ SOFT )?RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
            if match:
                box = tuple(int(value) / units for value in match.groups()[1:])
                (soft if match.group(1) else hard).append(box)
    return rows, row_height, hard, soft


class Region:
    """Sites that a cell may use: the rows less the hard blockages."""

    def __init__(self, rows, row_height, hard, soft=()):
        self.soft = list(soft)
        self.rows = rows
        self.row_height = row_height
        self.hard = hard
        self.low = min(row[1] for row in rows)
        self.high = max(row[1] for row in rows) + row_height
        self.left = min(row[0] for row in rows)
        self.right = max(row[2] for row in rows)
        self.by_y = {}
        for row in rows:
            self.by_y.setdefault(round(row[1], 3), []).append(row)
        self.row_ys = sorted(self.by_y)

    def inside(self, x, y, width=0.0):
        index = math.floor((y - self.low) / self.row_height + 1e-9)
        if index < 0 or index >= len(self.row_ys):
            return False
        for row_x, row_y, row_end in self.by_y[self.row_ys[index]]:
            if row_x <= x and x + width <= row_end:
                return not any(llx <= x <= urx and lly <= y <= ury for llx, lly, urx, ury in self.hard)
        return False

    def samples(self, step):
        points = []
        y = self.low + self.row_height / 2
        while y < self.high:
            x = self.left + step / 2
            while x < self.right:
                if self.inside(x, y):
                    points.append((x, y))
                x += step
            y += step
        return points

    def in_soft(self, x, y, width):
        return any(llx < x + width and x < urx and lly <= y <= ury for llx, lly, urx, ury in self.soft)

    def nearest_inside(self, x, y, width, avoid_soft=False):
        """The nearest point, by Manhattan distance, where a cluster fits."""
        best = None
        for row_x, row_y, row_end in self.rows:
            if row_end - row_x < width:
                continue
            px = min(max(x, row_x + width / 2), row_end - width / 2)
            py = row_y + self.row_height / 2
            if not self.inside(px - width / 2, py, width):
                continue
            if avoid_soft and self.in_soft(px - width / 2, py, width):
                continue
            distance = abs(px - x) + abs(py - y)
            if best is None or distance < best[0]:
                best = (distance, px, py)
        return None if best is None else best[1:]


def staggered(region, spacing_max, pitch_max):
    """A staggered lattice whose rows meet both edges of the region."""
    height = region.high - region.low
    width = region.right - region.left
    row_count = math.ceil(height / spacing_max)
    spacing = height / row_count
    column_count = math.ceil(width / pitch_max)
    pitch = width / column_count
    points = []
    for row in range(row_count + 1):
        y = region.low + row * spacing
        offset = pitch / 2 if row % 2 else 0.0
        column = 0
        while region.left + offset + column * pitch <= region.right + 1e-6:
            points.append((row, column, region.left + offset + column * pitch, y))
            column += 1
    return spacing, pitch, points


def place_grid(region, spacing_max, pitch_max, reach, width, sample_step, top):
    """Lattice points over the main block, then greedy cover of the rest."""
    main = Region([row for row in region.rows if row[1] < top], region.row_height, region.hard)
    main.high = top
    spacing, pitch, lattice = staggered(main, spacing_max, pitch_max)
    clusters = []
    for row, column, x, y in lattice:
        point = region.nearest_inside(x, min(y, top - region.row_height / 2), width, avoid_soft=True)
        if point is None or abs(point[0] - x) + abs(point[1] - y) > reach / 2:
            continue
        clusters.append((point[0], point[1], (row + column) % 2))

    # The rest (the strips beside the macro row and the channels between its
    # macros) is covered greedily: each added cluster stands where it serves
    # the most sample points still out of reach.
    samples = numpy.array(region.samples(sample_step))
    def uncovered_of(points):
        centres = numpy.array([(cx, cy) for cx, cy, _ in clusters])
        distance = numpy.abs(points[:, None, 0] - centres[None, :, 0]) + numpy.abs(points[:, None, 1] - centres[None, :, 1])
        return points[distance.min(axis=1) > reach]
    uncovered = uncovered_of(samples)
    if len(uncovered) == 0:
        return spacing, pitch, clusters, 0
    low = uncovered.min(axis=0) - reach
    high = uncovered.max(axis=0) + reach
    candidates = []
    for row_x, row_y, row_end in region.rows[::2]:
        y = row_y + region.row_height / 2
        if not low[1] <= y <= high[1] or row_end - row_x < width:
            continue
        xs = list(numpy.arange(row_x + width / 2, row_end - width / 2, sample_step)) + [(row_x + row_end) / 2]
        candidates += [(x, y) for x in xs if low[0] <= x <= high[0] and region.inside(x - width / 2, y, width)]
    candidates = numpy.array(candidates)
    added = 0
    while len(uncovered):
        distance = numpy.abs(candidates[:, None, 0] - uncovered[None, :, 0]) \
            + numpy.abs(candidates[:, None, 1] - uncovered[None, :, 1])
        served = (distance <= reach).sum(axis=1)
        best = int(served.argmax())
        if served[best] == 0:
            x, y = uncovered[0]
            sys.exit(f"no room for a cluster within {reach} um of ({x:.1f}, {y:.1f})")
        x, y = candidates[best]
        clusters.append((float(x), float(y), 2))
        added += 1
        uncovered = uncovered[numpy.abs(uncovered[:, 0] - x) + numpy.abs(uncovered[:, 1] - y) > reach]
    return spacing, pitch, clusters, added


def mix_cells(mix):
    return [(kind, cell, count) for kind, cell, count in MIXES[mix]]


def read_widths(lefs):
    widths = {}
    for path in lefs:
        for match in re.finditer(r"MACRO (\S+).*?SIZE ([\d.]+) BY", open(path).read(), re.S):
            widths[match.group(1)] = float(match.group(2))
    return widths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("floorplan", help="floorplan DEF with rows and blockages")
    parser.add_argument("table", help="cluster table to write")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for widths")
    parser.add_argument("--check", action="store_true", help="compare with the table instead of writing it")
    parser.add_argument("--lattice-top", type=float,
                        help="north edge of the lattices (um), where macros cut rows south of the macro row too")
    args = parser.parse_args()

    rows, row_height, hard, soft = read_floorplan(args.floorplan)
    region = Region(rows, row_height, hard, soft)
    widths = read_widths(args.lef)
    missing = sorted({cell for mix in MIXES.values() for _, cell, _ in mix if cell not in widths})
    if missing:
        sys.exit(f"no LEF gives {', '.join(missing)}")

    # A cluster is laid in as many rows as the row piece needs, so it needs
    # only the width of its widest cell.
    logic_width = max(widths[cell] for mix in "AB" for _, cell, _ in MIXES[mix])
    register_width = max(widths[cell] for _, cell, _ in MIXES["R"])
    # The lattices cover the block south of the macro row, whose south edge
    # is the first row that is cut by a macro.
    widest = max(row[2] - row[0] for row in rows)
    top = min(row[1] for row in rows if row[2] - row[0] < 0.5 * widest)
    if args.lattice_top is not None:
        top = args.lattice_top
    logic = place_grid(region, 14.5, 27.0, 13.6, logic_width, 1.0, top)
    register = place_grid(region, 30.0, 90.0, 37.0, register_width, 2.0, top)

    lines = [
        "# spare clusters: generated by scripts/spare_grid.py from the floorplan (make spare-table)",
        f"# logic grid: rows {logic[0]:.2f} um apart, {logic[1]:.2f} um along a row, {logic[3]} clusters added",
        f"# register grid: rows {register[0]:.2f} um apart, {register[1]:.2f} um along a row, {register[3]} added",
        "# cluster\tmix\tx_um\ty_um\tcells",
    ]
    number = 0
    for x, y, half in sorted(logic[2], key=lambda c: (round(c[1], 2), c[0])):
        mix = "ABC"[half]
        cells = " ".join(f"{kind}:{cell}:{count}" for kind, cell, count in mix_cells(mix))
        lines.append(f"L{number:02d}\t{mix}\t{x:.3f}\t{y:.3f}\t{cells}")
        number += 1
    number = 0
    for x, y, _ in sorted(register[2], key=lambda c: (round(c[1], 2), c[0])):
        cells = " ".join(f"{kind}:{cell}:{count}" for kind, cell, count in mix_cells("R"))
        lines.append(f"R{number:02d}\tR\t{x:.3f}\t{y:.3f}\t{cells}")
        number += 1
    text = "\n".join(lines) + "\n"

    if args.check:
        if open(args.table).read() != text:
            sys.exit(f"{args.table} differs from the table that the floorplan gives: run make spare-table")
        print(f"{args.table}: equal to the table that the floorplan gives")
        return
    open(args.table, "w").write(text)
    spares = sum(sum(count for _, _, count in MIXES["ABC"[half]]) for _, _, half in logic[2]) \
        + sum(count for _, _, count in MIXES["R"]) * len(register[2])
    print(f"{len(logic[2])} logic clusters, {len(register[2])} register clusters, about {spares:.0f} spares")


if __name__ == "__main__":
    main()
