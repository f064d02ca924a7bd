#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter, defaultdict

import numpy

from spare_cells import REGISTER, SPARE_PREFIX, is_spare_name

SPARE_NAME = re.compile(r"^spare_([LR]\d+)_([a-z0-9]+)_(\d+)$")
# DEF has no FIRM, and the layout's DEF writer gives the hook's FIRM as FIXED.
KEPT_STATUSES = ("FIXED",)
WORST_LISTED = 5


class CheckError(Exception):
    pass


def read_table(path):
    clusters = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or not re.fullmatch(r"[LR]\d+", fields[0]):
                raise CheckError("line %d of %s is not a cluster: %s" % (number, path, line.strip()))
            name, mix, x, y, cells = fields
            kinds = {}
            for entry in cells.split():
                parts = entry.split(":")
                if len(parts) != 3 or not parts[2].isdigit():
                    raise CheckError("cluster %s names cells as %s" % (name, entry))
                kinds[parts[0]] = (parts[1], int(parts[2]))
            if name in clusters:
                raise CheckError("cluster %s is listed twice in %s" % (name, path))
            clusters[name] = {"mix": mix, "x": float(x), "y": float(y), "kinds": kinds}
    if not clusters:
        raise CheckError("%s lists no cluster" % path)
    return clusters


def read_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_components(path, sizes):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END\s+COMPONENTS", text, re.S | re.M)
    if not units or not section:
        raise CheckError("%s has no units or no COMPONENTS section" % path)
    dbu = float(units.group(1))
    components = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section.group(2), re.S | re.M):
        name, master, rest = match.groups()
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", rest)
        status = place.group(1) if place else ("UNPLACED" if "UNPLACED" in rest else "none")
        centre = None
        if place:
            if master not in sizes:
                raise CheckError("no LEF gives the cell %s" % master)
            width, height = sizes[master]
            if place.group(4) in ("E", "W", "FE", "FW"):
                width, height = height, width
            centre = (int(place.group(2)) / dbu + width / 2, int(place.group(3)) / dbu + height / 2)
        components[name] = {"master": master, "status": status, "centre": centre}
    if len(components) != int(section.group(1)):
        raise CheckError("%s announces %s components and holds %d" % (path, section.group(1), len(components)))
    return components


class Report:
    def __init__(self):
        self.failed = 0

    def result(self, name, passed, detail):
        print("%s %s: %s" % ("PASS" if passed else "FAIL", name, detail))
        if not passed:
            self.failed += 1


def such_as(faults):
    return "; %d, such as %s" % (len(faults), faults[0]) if faults else ""


def by_cluster(components):
    found = defaultdict(dict)
    faults = []
    for name, component in components.items():
        if not is_spare_name(name):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            faults.append("%s is not named spare_<cluster>_<kind>_<index>" % name)
            continue
        cluster, kind, index = match.group(1), match.group(2), int(match.group(3))
        found[cluster][(kind, index)] = (name, component["master"])
    return found, faults


def check_presence(report, table, components):
    found, faults = by_cluster(components)
    for cluster in sorted(set(found) - set(table)):
        faults.append("cluster %s is in the layout but not in the table" % cluster)
    for cluster, row in sorted(table.items()):
        cells = found.get(cluster, {})
        if not cells:
            faults.append("cluster %s of the table has no cell in the layout" % cluster)
            continue
        expected = {(kind, index): cell for kind, (cell, count) in row["kinds"].items() for index in range(count)}
        for key in sorted(set(expected) - set(cells)):
            faults.append("%s%s_%s_%d of %s is missing" % (SPARE_PREFIX, cluster, key[0], key[1], expected[key]))
        for key in sorted(set(cells) - set(expected)):
            faults.append("%s is not in the table's row of %s" % (cells[key][0], cluster))
        for key in sorted(set(cells) & set(expected)):
            if cells[key][1] != expected[key]:
                faults.append("%s is %s, the table names %s" % (cells[key][0], cells[key][1], expected[key]))
    spares = sum(len(cells) for cells in found.values())
    logic = sum(cluster.startswith("L") for cluster in table)
    report.result("spare clusters", not faults, "%d logic and %d register clusters in the table, %d spares in the "
                  "layout%s" % (logic, len(table) - logic, spares, such_as(faults)))
    return found


def check_statuses(report, components):
    statuses = Counter(component["status"] for name, component in components.items() if is_spare_name(name))
    loose = sorted(name for name, component in components.items()
                   if is_spare_name(name) and component["status"] not in KEPT_STATUSES)
    text = ", ".join("%d %s" % (count, status) for status, count in sorted(statuses.items())) or "no spares"
    report.result("spare placement status", bool(statuses) and not loose,
                  "%s%s" % (text, such_as(["%s is %s" % (name, components[name]["status"]) for name in loose])))


def centroids(table, found, components):
    points = {}
    offsets = []
    for cluster in sorted(found):
        if cluster not in table:
            continue
        centres = [components[name]["centre"] for name, _ in found[cluster].values()]
        if any(centre is None for centre in centres):
            continue
        x = sum(centre[0] for centre in centres) / len(centres)
        y = sum(centre[1] for centre in centres) / len(centres)
        points[cluster] = (x, y)
        offsets.append((abs(x - table[cluster]["x"]) + abs(y - table[cluster]["y"]), cluster))
    return points, offsets


def distances(registers, points, prefix):
    names = sorted(cluster for cluster in points if cluster.startswith(prefix))
    if not names or not registers:
        return names, None
    centres = numpy.array([centre for _, _, centre in registers])
    clusters = numpy.array([points[name] for name in names])
    return names, numpy.abs(centres[:, None, 0] - clusters[None, :, 0]) + \
        numpy.abs(centres[:, None, 1] - clusters[None, :, 1])


def check_reach(report, registers, points, prefix, reach, label):
    names, table = distances(registers, points, prefix)
    if table is None:
        report.result("%s reach" % label, False, "%d registers, %d %s clusters placed" % (
            len(registers), len(names), label))
        return
    nearest = table.min(axis=1)
    which = table.argmin(axis=1)
    order = numpy.argsort(-nearest)
    beyond = int((nearest > reach).sum())
    report.result("%s reach" % label, beyond == 0,
                  "%d registers, %d %s clusters, nearest at most %.2f um (limit %g um), %d beyond, mean %.2f um" % (
                      len(registers), len(names), label, nearest.max(), reach, beyond, nearest.mean()))
    for index in order[:WORST_LISTED]:
        print("    %7.2f um  %-60s %s" % (nearest[index], registers[index][0], names[which[index]]))


def sole_cover(registers, points, reach):
    """The logic cluster that alone is within reach of the most registers."""
    names, table = distances(registers, points, "L")
    if table is None:
        return None, 0
    within = table <= reach
    alone = within.sum(axis=1) == 1
    counts = Counter(names[index] for index in within[alone].argmax(axis=1))
    if not counts:
        return None, 0
    return max(counts.items(), key=lambda item: (item[1], item[0]))


def main():
    parser = argparse.ArgumentParser(description="spare clusters of a placed or routed layout and their reach")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--logic-reach", type=float, default=15.0)
    parser.add_argument("--register-reach", type=float, default=40.0)
    parser.add_argument("--sole-cover", action="store_true",
                        help="print the logic cluster that alone covers the most registers, and check nothing")
    arguments = parser.parse_args()

    report = Report()
    try:
        table = read_table(arguments.table)
        components = read_components(arguments.layout, read_sizes(arguments.lef))
    except (OSError, CheckError) as error:
        report.result("inputs", False, str(error))
        return 1

    registers = [(name, component["master"], component["centre"]) for name, component in components.items()
                 if REGISTER.match(component["master"]) and not is_spare_name(name)]
    unplaced = [name for name, _, centre in registers if centre is None]
    registers = [register for register in registers if register[2] is not None]

    if arguments.sole_cover:
        found, _ = by_cluster(components)
        points, _ = centroids(table, found, components)
        cluster, count = sole_cover(registers, points, arguments.logic_reach)
        if cluster is None:
            print("no logic cluster is the only one within reach of a register")
            return 1
        print(cluster, count)
        return 0

    found = check_presence(report, table, components)
    check_statuses(report, components)
    points, offsets = centroids(table, found, components)
    if offsets:
        print("clusters: centroids %.2f um from their grid points at most (%s), %.2f um in the mean" % (
            max(offsets)[0], max(offsets)[1], sum(offset for offset, _ in offsets) / len(offsets)))
    families = Counter(re.sub(r"x\d.*$", "", master) for _, master, _ in registers)
    print("registers: %d (%s), %d unplaced" % (len(registers) + len(unplaced), ", ".join(
        "%d %s" % (count, family) for family, count in sorted(families.items())), len(unplaced)))
    if unplaced:
        report.result("registers placed", False, "%d registers unplaced, such as %s" % (len(unplaced), unplaced[0]))
    check_reach(report, registers, points, "L", arguments.logic_reach, "logic")
    check_reach(report, registers, points, "R", arguments.register_reach, "register")
    print("%d checks failed" % report.failed if report.failed else "spare checks pass")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
