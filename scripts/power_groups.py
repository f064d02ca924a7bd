#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import re
import sys

GROUPS = ("registers", "clock gates", "clock-tree buffers", "hold buffers", "other logic", "fill and tap")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
DELAY = re.compile(r"^HB")
FILL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
UNIT = re.compile(r"^(u_[A-Za-z0-9_]+)\.")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\{.*?\}|\\\S+\s|[^()]*?)\s*\)", re.S)
ANNOTATION_LINE = re.compile(r"^(\w+)\s+(\d+)\s*$", re.M)
GROUP_LINE = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", re.M)


def fail(message):
    sys.exit(f"FAIL power_groups: {message}")


def plain(name):
    return name[1:].rstrip() if name.startswith("\\") else name.strip()


# pin directions of the cells and macros
def read_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif words[0] == "DIRECTION" and macro and pin:
                directions[(macro, pin)] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return directions


# instances of the flat netlist with their input and output nets
def read_netlist(path, directions):
    text = open(path).read()
    module = re.search(r"^module\s+\S+\s*\((.*?)\);", text, re.S | re.M)
    if not module:
        fail(f"{path} has no module")
    body = text[module.end():]
    cells = {}
    for master, name, connections in INSTANCE.findall(body):
        if master in ("module", "input", "output", "inout", "wire", "assign", "endmodule"):
            continue
        inputs, outputs = [], []
        for pin, net in CONNECTION.findall(connections + " "):
            nets = [plain(part) for part in net.strip("{} \n").split(",")] if net.startswith("{") else [plain(net)]
            nets = [net for net in nets if net and not re.match(r"^\d+'[bh]", net)]
            direction = directions.get((master, pin))
            if direction is None:
                fail(f"no direction for pin {pin} of {master} (instance {plain(name)}); give the cells' LEF")
            (outputs if direction == "OUTPUT" else inputs).append((pin, nets))
        cells[plain(name)] = (master, inputs, outputs)
    if not cells:
        fail(f"{path} holds no instance")
    return cells


# The clock network is followed from each clock port through buffers,
# inverters and the gates' GCLK, so a buffer counts as a tree buffer only
# where the netlist puts it on a clock net.
def clock_tree(cells, ports):
    loads = collections.defaultdict(list)
    for name, (master, inputs, outputs) in cells.items():
        for pin, nets in inputs:
            for net in nets:
                loads[net].append((name, pin))
    buffers, gates, nets = set(), set(), set(ports)
    queue = list(ports)
    while queue:
        net = queue.pop()
        for name, pin in loads.get(net, []):
            master, inputs, outputs = cells[name]
            if BUFFER.match(master):
                buffers.add(name)
            elif GATE.match(master) and pin == "CLK":
                gates.add(name)
            else:
                continue
            for _, driven in outputs:
                for next_net in driven:
                    if next_net not in nets:
                        nets.add(next_net)
                        queue.append(next_net)
    return buffers, gates, loads


def group_of(name, master, tree_buffers, hold_prefixes):
    if master.startswith("fakeram"):
        return "SRAMs"
    if FILL.match(master):
        return "fill and tap"
    if REGISTER.match(master):
        return "registers"
    if GATE.match(master):
        return "clock gates"
    if name in tree_buffers:
        return "clock-tree buffers"
    if BUFFER.match(master) and any(name.startswith(prefix) for prefix in hold_prefixes):
        return "hold buffers"
    return "other logic"


# Each cell whose name carries no unit takes the unit of the named cells
# (registers, gates, macros) that its outputs reach first, by majority among
# its nearest loads, through a breadth-first search backwards from them.
def units(cells, loads):
    unit = {}
    for name in cells:
        match = UNIT.match(name)
        if match:
            unit[name] = match.group(1)
    drivers = collections.defaultdict(set)
    for name, (master, inputs, outputs) in cells.items():
        for _, nets in outputs:
            for net in nets:
                drivers[net].add(name)
    frontier = set(unit)
    while frontier:
        candidates = set()
        for name in frontier:
            for _, nets in cells[name][1]:
                for net in nets:
                    candidates.update(driver for driver in drivers.get(net, ()) if driver not in unit)
        found = {}
        for name in candidates:
            votes = collections.Counter()
            for _, nets in cells[name][2]:
                for net in nets:
                    for load, _ in loads.get(net, []):
                        if load in unit:
                            votes[unit[load]] += 1
            found[name] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
        unit.update(found)
        frontier = set(found)
    return unit


def read_table(path):
    rows = []
    with open(path) as table:
        reader = csv.DictReader(table, delimiter="\t")
        needed = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            fail(f"{path} lacks the columns {', '.join(sorted(needed))}")
        for row in reader:
            try:
                rows.append((row["instance"], row["cell"], float(row["switching_w"]) + float(row["internal_w"]),
                             float(row["leakage_w"]), float(row["total_w"])))
            except (TypeError, ValueError):
                fail(f"{path}: unreadable row {row}")
    if not rows:
        fail(f"{path} holds no instance")
    return rows


# standard-cell total from an independent source
def reported_cell_total(arguments):
    if arguments.signoff_report:
        figures = json.load(open(arguments.signoff_report)).get("figures", {})
        if "power_mw" not in figures or "macro_power_mw" not in figures:
            fail(f"{arguments.signoff_report} gives no power_mw or macro_power_mw")
        return figures["power_mw"] - figures["macro_power_mw"], "sign-off's power_mw less macro_power_mw"
    text = open(arguments.power_report).read()
    groups = {group: float(values[3]) for group, *values in GROUP_LINE.findall(text)}
    if not {"Total", "Macro", "Pad"} <= set(groups):
        fail(f"{arguments.power_report} has no Total, Macro or Pad power")
    return 1e3 * (groups["Total"] - groups["Macro"] - groups["Pad"]), "the power report's total less macros and pads"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="instance power table (tab-separated, in watts)")
    parser.add_argument("--netlist", required=True, help="final netlist of the layout")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells and macros")
    total_source = parser.add_mutually_exclusive_group(required=True)
    total_source.add_argument("--signoff-report", help="sign-off's report.json of the same run")
    total_source.add_argument("--power-report", help="the own power report of the same run")
    parser.add_argument("--clocks", nargs="+", default=["clk", "ring_clk"])
    parser.add_argument("--hold-prefix", nargs="+", default=["hold"],
                        help="name prefixes of the hold repair's buffers")
    parser.add_argument("--tolerance-mw", type=float, default=0.01)
    parser.add_argument("--run", default="workload", help="name of the run in the CSV")
    parser.add_argument("--csv", required=True)
    arguments = parser.parse_args()

    cells = read_netlist(arguments.netlist, read_directions(arguments.lef))
    tree_buffers, tree_gates, loads = clock_tree(cells, arguments.clocks)
    unit = units(cells, loads)
    rows = read_table(arguments.instances)

    groups = collections.defaultdict(lambda: [0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: [0, 0.0])
    missing = []
    delay_elsewhere = [0, 0.0]
    for name, master, dynamic, leakage, total in rows:
        if name not in cells and not FILL.match(master):
            missing.append(name)
            continue
        group = group_of(name, master, tree_buffers, arguments.hold_prefix)
        groups[group][0] += 1
        groups[group][1] += total
        groups[group][2] += leakage
        if group == "other logic" and DELAY.match(master):
            delay_elsewhere[0] += 1
            delay_elsewhere[1] += total
        if group not in ("SRAMs", "fill and tap"):
            entry = by_unit[unit.get(name, "unattributed")]
            entry[0] += 1
            entry[1] += total
    if missing:
        fail(f"{len(missing)} instances of the power table are not in the netlist, such as {missing[0]}")
    unlisted = set(cells) - {row[0] for row in rows}
    unlisted = [name for name in unlisted if not FILL.match(cells[name][0])]
    if unlisted:
        fail(f"{len(unlisted)} cells of the netlist are not in the power table, such as {sorted(unlisted)[0]}")

    cell_total = 1e3 * sum(value[1] for group, value in groups.items() if group != "SRAMs")
    reported, source = reported_cell_total(arguments)
    unit_total = 1e3 * sum(value[1] for value in by_unit.values())

    with open(arguments.csv, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["run", "kind", "name", "cells", "power_mw", "leakage_mw"])
        for group in GROUPS + ("SRAMs",):
            count, total, leakage = groups.get(group, [0, 0.0, 0.0])
            writer.writerow([arguments.run, "group", group, count, f"{1e3 * total:.4f}", f"{1e3 * leakage:.4f}"])
        writer.writerow([arguments.run, "total", "standard cells", sum(groups[g][0] for g in GROUPS),
                         f"{cell_total:.4f}", f"{1e3 * sum(groups[g][2] for g in GROUPS):.4f}"])
        for name, (count, total) in sorted(by_unit.items()):
            writer.writerow([arguments.run, "unit", name, count, f"{1e3 * total:.4f}", ""])

    print(f"standard-cell power by group, {arguments.run} run")
    print(f"{'group':20s} {'cells':>7s} {'mW':>8s} {'leakage mW':>11s}")
    for group in GROUPS:
        count, total, leakage = groups.get(group, [0, 0.0, 0.0])
        print(f"{group:20s} {count:7d} {1e3 * total:8.3f} {1e3 * leakage:11.4f}")
    print(f"{'standard cells':20s} {sum(groups[g][0] for g in GROUPS):7d} {cell_total:8.3f} "
          f"{1e3 * sum(groups[g][2] for g in GROUPS):11.4f}")
    count, total, leakage = groups.get("SRAMs", [0, 0.0, 0.0])
    print(f"{'SRAMs (apart)':20s} {count:7d} {1e3 * total:8.3f} {1e3 * leakage:11.4f}")
    print(f"clock network: {len(tree_buffers)} buffers and inverters, {len(tree_gates)} gates reached from "
          f"{', '.join(arguments.clocks)}")
    print(f"delay cells outside the hold prefixes, in other logic: {delay_elsewhere[0]}, "
          f"{1e3 * delay_elsewhere[1]:.3f} mW")
    print()
    print(f"standard-cell power by unit, {arguments.run} run")
    for name, (count, total) in sorted(by_unit.items(), key=lambda item: -item[1][1]):
        print(f"{name:20s} {count:7d} {1e3 * total:8.3f}")
    print()
    print(f"groups {cell_total:.3f} mW, units {unit_total:.3f} mW, {source} {reported:.3f} mW")

    failures = []
    if abs(cell_total - reported) > arguments.tolerance_mw:
        failures.append(f"the groups add up to {cell_total:.3f} mW against {reported:.3f} mW ({source})")
    if abs(unit_total - cell_total) > arguments.tolerance_mw:
        failures.append(f"the units add up to {unit_total:.3f} mW against {cell_total:.3f} mW of the groups")
    if not tree_buffers:
        failures.append("no clock-tree buffer was found from the clock ports")
    for failure in failures:
        print(f"FAIL power_groups: {failure}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
