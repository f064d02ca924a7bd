#!/usr/bin/env python3
import argparse
import hashlib
import itertools
import json
import os
import re
import sys
from decimal import Decimal

import views_abstract
import views_cover
import views_ports
import views_rename

PORT_LIMIT_PS = 5.0
SLACK_LIMIT_PS = 1.0
KEEPOUT_LAYERS = {"M1", "M2", "M3", "M4", "M5"}
SUPPLY_LAYER = "M9"
PARTS = ["ports", "keepout", "release", "cover", "wrapper", "slack", "arrivals"]
# A layout in an outline of its own has no release 1.0 to compare with and
# no arrival band to hold. Its outline and keep-out are checked against its
# die and the keep-out's fixed size instead, and its renamed views against
# the views written under the module's name.
OWN_OUTLINE_PARTS = ["ports", "keepout", "outline", "cover", "wrapper", "slack"]


class Check:
    def __init__(self):
        self.failures = 0

    def fail(self, part, text):
        self.failures += 1
        print(f"FAIL {part} {text}")

    def note(self, part, text):
        print(f"note {part} {text}")


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def compare_ports(check, view, ports, reference):
    for name in sorted(set(reference) - set(ports)):
        check.fail("ports", f"{view}: missing {name}")
    for name in sorted(set(ports) - set(reference)):
        check.fail("ports", f"{view}: {name} is not a port of the netlist")
    for name in sorted(set(ports) & set(reference)):
        if ports[name] != reference[name]:
            check.fail("ports", f"{view}: {name} is {ports[name]}, the netlist has {reference[name]}")
    have = views_ports.widths(ports)
    want = views_ports.widths(reference)
    for base in sorted(set(have) & set(want)):
        if have[base][1] != want[base][1]:
            check.fail("ports", f"{view}: {base} has {have[base][1]} bits, the netlist {want[base][1]}")


def check_ports(check, files, modes):
    reference = views_ports.verilog_ports(files["skd_top.v"], "skd_top")
    print(f"netlist: {len(reference)} port bits, {len(views_ports.widths(reference))} ports")

    size, pins, shapes, _ = views_ports.lef_ports(files["skd_top.lef"], "skd_top")
    signals = {name: pin["direction"] for name, pin in pins.items() if pin["use"] in ("SIGNAL", "CLOCK")}
    compare_ports(check, "skd_top.lef", signals, reference)
    layers = {}
    for name, layer, _ in shapes:
        layers.setdefault(name, set()).add(layer)
    for name in sorted(signals):
        if not layers.get(name):
            check.fail("ports", f"skd_top.lef: pin {name} has no shape")
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if supply not in pins or pins[supply]["use"] != use:
            check.fail("ports", f"skd_top.lef: no {use.lower()} pin {supply}")
        elif layers.get(supply) != {SUPPLY_LAYER}:
            check.fail("ports", f"skd_top.lef: {supply} lies on {sorted(layers.get(supply, []))}, not on {SUPPLY_LAYER} alone")
    used = sorted({layer for name in signals for layer in layers.get(name, [])})
    print(f"skd_top.lef: {size[0]} x {size[1]} um, signal pins on {' '.join(used)}, supplies on {SUPPLY_LAYER}")

    supplied = views_ports.verilog_ports(files["skd_top_pg.v"], "skd_top")
    for supply in ("VDD", "VSS"):
        if supply not in supplied:
            check.fail("ports", f"skd_top_pg.v: no supply port {supply}")
    compare_ports(check, "skd_top_pg.v", {k: v for k, v in supplied.items() if k not in ("VDD", "VSS")}, reference)

    for name in sorted(files):
        if name.endswith(".lib"):
            compare_ports(check, name, views_ports.liberty_ports(files[name], "skd_top"), reference)

    directions = {
        "set_input_delay": "input", "set_driving_cell": "input", "create_clock": "input", "set_case_analysis": "input",
        "set_output_delay": "output",
    }
    for name in sorted(files):
        if not name.endswith(".sdc"):
            continue
        used = views_ports.sdc_ports(files[name])
        for port in sorted(used):
            if port not in reference:
                check.fail("ports", f"{name}: names {port}, which is not a port of the netlist")
                continue
            for command in sorted(used[port]):
                if directions.get(command, reference[port]) != reference[port]:
                    check.fail("ports", f"{name}: {command} on {port}, which is an {reference[port]}")
        for port in sorted(set(reference) - set(used)):
            check.note("ports", f"{name}: {port} is not named")
        print(f"{name}: {len(used)} ports named")


def check_keepout(check, files, keepout_size=None):
    size, pins, shapes, obstructions = views_ports.lef_ports(files["skd_top.lef"], "skd_top")
    width, height = size
    if keepout_size:
        boxes = [(width - float(keepout_size[0]), 0.0, width, float(keepout_size[1]))]
    else:
        boxes = [(width - width / 5, 0.0, width, height / 4)]
    try:
        for line in open(files["keepout.txt"]):
            if line.strip():
                boxes.append(tuple(float(value) for value in line.split()))
    except OSError as error:
        check.fail("keepout", f"no keep-out from the layout: {error}")
    if len(boxes) < 2:
        check.fail("keepout", "the layout names no keep-out")
    for box in boxes:
        print(f"keep-out: {box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f} um, no pin or obstruction on M1 to M5")
    for name, layer, shape in shapes:
        if layer in KEEPOUT_LAYERS and any(overlaps(shape, box) for box in boxes):
            check.fail("keepout", f"pin {name} {layer} at {shape}")
    for layer, shape in obstructions:
        if layer in KEEPOUT_LAYERS and any(overlaps(shape, box) for box in boxes):
            check.fail("keepout", f"obstruction {layer} at {shape}")


def read_keepout(path):
    boxes = set()
    for line in open(path):
        if line.strip():
            words = line.split()
            if len(words) != 4:
                raise ValueError(f"{path}: unread line: {line.rstrip()}")
            boxes.add(tuple(views_abstract.number(word) for word in words))
    return boxes


def shape_text(abstract, layer, shape):
    kind, mask, values = shape
    coordinates = " ".join(str(abstract.microns(value)) for value in values)
    return f"{layer} {kind}{f' MASK {mask}' if mask else ''} {coordinates}"


def check_release(check, files):
    lef = views_abstract.Abstract(files["skd_top.lef"], "skd_top")
    release = views_abstract.Abstract(files["release/skd_top.lef"], "skd_top")
    print(f"abstract against release 1.0's ({files['release/skd_top.lef']})")
    if lef.units != release.units:
        check.fail("release", f"database units {lef.units} per um, release 1.0 {release.units}")
        return

    for keyword in sorted(set(lef.properties) | set(release.properties)):
        have, want = lef.properties.get(keyword), release.properties.get(keyword)
        if have != want:
            check.fail("release", f"{keyword} {words_text(have)}, release 1.0 {words_text(want)}")
    print(f"  outline: {', '.join(f'{keyword} {words_text(release.properties[keyword])}' for keyword in sorted(release.properties))}")

    for name in sorted(set(release.pins) - set(lef.pins)):
        check.fail("release", f"pin {name} of release 1.0 is missing")
    for name in sorted(set(lef.pins) - set(release.pins)):
        check.fail("release", f"pin {name} is not in release 1.0")
    shapes = 0
    for name in sorted(set(lef.pins) & set(release.pins)):
        have, want = lef.pins[name], release.pins[name]
        for keyword in sorted(set(have["attributes"]) | set(want["attributes"])):
            if have["attributes"].get(keyword) != want["attributes"].get(keyword):
                check.fail("release", f"pin {name} {keyword} {words_text(have['attributes'].get(keyword))}, "
                           f"release 1.0 {words_text(want['attributes'].get(keyword))}")
        if have["ports"] != want["ports"]:
            ours = {shape for port in have["ports"] for shape in port}
            theirs = {shape for port in want["ports"] for shape in port}
            for layer, shape in sorted(ours - theirs):
                check.fail("release", f"pin {name} shape {shape_text(lef, layer, shape)} is not in release 1.0")
            for layer, shape in sorted(theirs - ours):
                check.fail("release", f"pin {name} shape {shape_text(release, layer, shape)} of release 1.0 is missing")
            if ours == theirs:
                check.fail("release", f"pin {name} groups its shapes into ports unlike release 1.0")
        shapes += sum(len(port) for port in want["ports"])
    print(f"  pins: {len(release.pins)} in release 1.0 with {shapes} shapes, compared in direction, use, layers and shapes")

    keepout, release_keepout = read_keepout(files["keepout.txt"]), read_keepout(files["release/keepout.txt"])
    if not release_keepout:
        check.fail("release", "release 1.0's layout names no keep-out")
    if keepout != release_keepout:
        check.fail("release", f"keep-out {words_text(sorted(keepout))} um, release 1.0 {words_text(sorted(release_keepout))} um")
    print(f"  keep-out: {words_text(sorted(release_keepout))} um in release 1.0")
    free = views_abstract.db.Region()
    for box in views_cover.read_keepout(files["release/keepout.txt"], release):
        free.insert(box)
    for layer in sorted(KEEPOUT_LAYERS, key=layer_order):
        if not (release.region(layer) & free).is_empty():
            check.fail("release", f"release 1.0's abstract has an obstruction on {layer} inside its own keep-out")


def region_text(abstract, region):
    bounds = region.bbox()
    corners = " ".join(str(abstract.microns(value)) for value in (bounds.left, bounds.bottom, bounds.right, bounds.top))
    return f"{abstract.square_microns(region.area()):.6f} um2 within {corners}"


def cover_layers(check, lef, keepout):
    free = views_abstract.db.Region()
    for box in keepout:
        free.insert(box)
    outline = views_abstract.db.Region(lef.outline())
    print(f"cover of M1 to M7 and the implant layers over the outline, less "
          f"{' '.join(sorted(views_cover.KEEPOUT_LAYERS, key=layer_order))} over the keep-out")
    for layer in views_cover.ALL_COVER_LAYERS:
        have = lef.region(layer)
        want = views_cover.cover(lef, layer, keepout)
        missing = want - have
        if not missing.is_empty():
            check.fail("cover", f"{layer} leaves {region_text(lef, missing)} uncovered")
        if layer in views_cover.KEEPOUT_LAYERS and not (have & free).is_empty():
            check.fail("cover", f"{layer} has an obstruction of {region_text(lef, have & free)} over the keep-out")
        if not (have - outline).is_empty():
            check.fail("cover", f"{layer} has an obstruction of {region_text(lef, have - outline)} outside the outline")
        print(f"  {layer}: {lef.square_microns(have.area())} um2 covered, {lef.square_microns(missing.area())} um2 missing")
    return outline


def table_text(header, lines):
    widths = [max(len(row[index]) for row in [header] + lines) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(word.ljust(width) for word, width in zip(header, widths)).rstrip(), rule]
    text += ["  ".join([row[0].ljust(widths[0])] + [word.rjust(width) for word, width in zip(row[1:], widths[1:])])
             for row in lines]
    text.append(rule)
    return text


def check_cover(check, files, table):
    lef = views_abstract.Abstract(files["skd_top.lef"], "skd_top")
    release = views_abstract.Abstract(files["release/skd_top.lef"], "skd_top")
    if lef.units != release.units:
        check.fail("cover", f"database units {lef.units} per um, release 1.0 {release.units}")
        return

    # The cover is judged against release 1.0's keep-out, which the SoC holds.
    keepout = views_cover.read_keepout(files["release/keepout.txt"], release)
    outline = cover_layers(check, lef, keepout)

    # Layers other than M1 to M7 and the implants (M8, M9 and any other)
    # keep release 1.0's obstructions, so each may cover no area that
    # release 1.0 leaves free.
    layers = sorted(set(lef.obstructions) | set(release.obstructions) | set(views_cover.ALL_COVER_LAYERS), key=layer_order)
    rows = []
    for layer in layers:
        ours, theirs = lef.region(layer), release.region(layer)
        over = ours - theirs
        if layer not in views_cover.ALL_COVER_LAYERS and not over.is_empty():
            check.fail("cover", f"{layer} is not a covered layer and newly covers {region_text(lef, over)}")
        rows.append((layer, *(lef.square_microns(region.area()) for region in (theirs, ours, over))))

    outline_area = lef.square_microns(outline.area())
    header = ("Layer", "Release 1.0 (um2)", "This abstract (um2)", "Newly covered (um2)", "Of the outline")
    lines = [(layer, f"{theirs:.3f}", f"{ours:.3f}", f"{over:.3f}", f"{100 * over / outline_area:.1f}%")
             for layer, theirs, ours, over in rows if re.fullmatch(r"M\d+", layer)]
    text = table_text(header, lines)
    print(f"obstructions by layer against release 1.0's abstract (outline {outline_area} um2)")
    for line in text:
        print(f"  {line}")
    others = [layer for layer, *_ in rows if not re.fullmatch(r"M\d+", layer)
              and layer not in views_cover.ALL_COVER_LAYERS]
    print(f"  other layers, held to release 1.0's obstructions: {' '.join(others) or 'none'}")
    if table:
        with open(table, "w") as written:
            written.write(".. generated by the views' check (scripts/check_views.py) from the abstract and release 1.0's\n\n")
            written.write("\n".join(text) + "\n")
        print(f"  table written to {table}")



def read_die(path):
    units, die, rows, step = None, None, set(), None
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                break
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                values = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(values) != 4:
                    raise ValueError(f"{path}: the die is not a rectangle: {line.strip()}")
                die = values
            elif words[0] == "ROW":
                rows.add(int(words[4]))
                if "STEP" in words:
                    step = int(words[words.index("STEP") + 1])
    if units is None or die is None or len(rows) < 2 or step is None:
        raise ValueError(f"{path}: no units, die or rows")
    heights = sorted(rows)
    row_height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    return units, die, step, row_height


def check_outline(check, files, keepout_size, layout):
    lef = views_abstract.Abstract(files["skd_top.lef"], "skd_top")
    units, die, site_width, row_height = read_die(layout)
    if units != lef.units:
        check.fail("outline", f"database units {lef.units} per um, the layout {units}")
        return
    print(f"abstract against the layout's die ({layout})")
    if die[:2] != [0, 0]:
        check.fail("outline", f"the die starts at {die[0]} {die[1]}, not at the origin")
    size = lef.outline()
    if (size.right, size.top) != (die[2] - die[0], die[3] - die[1]):
        check.fail("outline", f"SIZE {lef.microns(size.right)} BY {lef.microns(size.top)}, "
                   f"the die {lef.microns(die[2] - die[0])} by {lef.microns(die[3] - die[1])}")
    for keyword, expected in (("CLASS", [("BLOCK",)]), ("FOREIGN", [("skd_top", 0, 0)])):
        if lef.properties.get(keyword) != expected:
            check.fail("outline", f"{keyword} {words_text(lef.properties.get(keyword))}, not {words_text(expected)}")
    if lef.properties.get("ORIGIN", [(0, 0)]) != [(0, 0)]:
        check.fail("outline", f"ORIGIN {words_text(lef.properties['ORIGIN'])}, not 0 0")
    print(f"  outline: {', '.join(f'{keyword} {words_text(lef.properties[keyword])}' for keyword in sorted(lef.properties))}")

    # The keep-out is a box of fixed size at the die's south-east corner,
    # which the layout widens outwards to the site and row grid of its core.
    width, height = (lef.grid(str(value)) for value in keepout_size)
    fixed = (die[2] - width, die[1], die[2], die[1] + height)
    boxes = sorted(read_keepout(files["keepout.txt"]))
    print(f"  keep-out: {' '.join(str(lef.microns(value)) for value in fixed)} um by its fixed size "
          f"{keepout_size[0]} x {keepout_size[1]} um, grid {lef.microns(site_width)} x {lef.microns(row_height)} um")
    if len(boxes) != 1:
        check.fail("outline", f"the layout's keep-out is {len(boxes)} boxes, {words_text(boxes)} um, not one")
        return
    box = [lef.grid(str(value)) for value in boxes[0]]
    text = " ".join(str(lef.microns(value)) for value in box)
    print(f"  keep-out: {text} um in the layout")
    if box[1] != fixed[1] or box[2] != fixed[2]:
        check.fail("outline", f"keep-out {text} um does not reach the die's south-east corner")
    if not (fixed[0] - site_width < box[0] <= fixed[0]):
        check.fail("outline", f"keep-out {text} um: its west edge is not within one site west of {lef.microns(fixed[0])} um")
    if not (fixed[3] <= box[3] < fixed[3] + row_height):
        check.fail("outline", f"keep-out {text} um: its north edge is not within one row north of {lef.microns(fixed[3])} um")


def check_own_cover(check, files, table):
    lef = views_abstract.Abstract(files["skd_top.lef"], "skd_top")
    keepout = views_cover.read_keepout(files["keepout.txt"], lef)
    outline = cover_layers(check, lef, keepout)

    # M8, M9 and any other layer follow the layout's own wires. There is no
    # earlier abstract of this outline to hold them to, so they are only kept
    # inside the outline and reported.
    outline_area = lef.square_microns(outline.area())
    rows = []
    for layer in sorted(set(lef.obstructions) | set(views_cover.ALL_COVER_LAYERS), key=layer_order):
        have = lef.region(layer)
        if layer not in views_cover.ALL_COVER_LAYERS and not (have - outline).is_empty():
            check.fail("cover", f"{layer} has an obstruction of {region_text(lef, have - outline)} outside the outline")
        if re.fullmatch(r"M\d+", layer):
            area = lef.square_microns(have.area())
            rows.append((layer, f"{area:.3f}", f"{100 * area / outline_area:.1f}%"))
    text = table_text(("Layer", "Obstructed (um2)", "Of the outline"), rows)
    print(f"obstructions by layer (outline {outline_area} um2)")
    for line in text:
        print(f"  {line}")
    if table:
        with open(table, "w") as written:
            written.write(".. generated by the views' check (scripts/check_views.py) from the abstract\n\n")
            written.write("\n".join(text) + "\n")
        print(f"  table written to {table}")


def check_growth(check, files):
    lef = views_abstract.Abstract(files["skd_top.lef"], "skd_top")
    release = views_abstract.Abstract(files["release/skd_top.lef"], "skd_top")
    if lef.units != release.units:
        check.fail("growth", f"database units {lef.units} per um, release 1.0 {release.units}")
        return

    # exact integer geometry in the abstract's database units
    print("obstructions by layer in um2, against the area of the outline that release 1.0 leaves free")
    print(f"  {'layer':6} {'abstract':>15} {'release 1.0':>15} {'free in 1.0':>15} {'newly covered':>15}")
    outline = release.outline()
    for layer in sorted(set(lef.obstructions) | set(release.obstructions), key=layer_order):
        ours, theirs = lef.region(layer), release.region(layer)
        free = views_abstract.db.Region(outline) - theirs
        over = ours - theirs
        areas = [release.square_microns(region.area()) for region in (ours, theirs, free, over)]
        print(f"  {layer:6} " + " ".join(f"{area:15.6f}" for area in areas))
        if not over.is_empty():
            bounds = over.bbox()
            corners = " ".join(str(release.microns(value)) for value in (bounds.left, bounds.bottom, bounds.right, bounds.top))
            check.fail("growth", f"obstruction {layer} covers {areas[3]:.6f} um2 that release 1.0 leaves free, within {corners}")


def words_text(statements):
    if not statements:
        return "none"
    return ", ".join(" ".join(str(word) for word in statement) for statement in statements)


def layer_order(layer):
    found = re.fullmatch(r"M(\d+)", layer)
    return (1, int(found.group(1)), "") if found else (0, 0, layer)


def read_port_slack(path):
    slack = {}
    for line in open(path):
        words = line.split()
        if len(words) != 3:
            raise ValueError(f"{path}: unread line: {line.rstrip()}")
        slack[words[0]] = [None if word == "none" else float(word) for word in words[1:]]
    if not slack:
        raise ValueError(f"{path}: no port")
    return slack


def check_wrapper(check, files, sets, corners):
    print(f"port slack, model against netlist in the wrapper (limit {PORT_LIMIT_PS} ps)")
    for name in sets:
        for corner in corners:
            model = read_port_slack(files[f"model_{name}_{corner}.txt"])
            flat = read_port_slack(files[f"flat_{name}_{corner}.txt"])
            for port in sorted(set(model) ^ set(flat)):
                check.fail("wrapper", f"{name} {corner} {port} is timed in one run only")
            worst = {"setup": (0.0, ""), "hold": (0.0, "")}
            untimed = []
            for port in sorted(set(model) & set(flat)):
                for index, side in enumerate(("setup", "hold")):
                    a, b = model[port][index], flat[port][index]
                    if a is None and b is None:
                        if side == "setup":
                            untimed.append(port)
                        continue
                    if a is None or b is None:
                        check.fail("wrapper", f"{name} {corner} {port} {side} has a path with "
                                   f"{'the netlist' if a is None else 'the model'} alone")
                        continue
                    difference = a - b
                    if abs(difference) > abs(worst[side][0]):
                        worst[side] = (difference, port)
                    if abs(difference) > PORT_LIMIT_PS:
                        check.fail("wrapper", f"{name} {corner} {port} {side} model {a:.2f} netlist {b:.2f} ps")
            print(f"  {name} {corner}: {len(model)} ports, worst setup {worst['setup'][0]:+.2f} ps ({worst['setup'][1]}), "
                  f"worst hold {worst['hold'][0]:+.2f} ps ({worst['hold'][1]})")
            if untimed:
                check.note("wrapper", f"{name} {corner}: no path in either run: {' '.join(untimed)}")


def read_slack(path):
    slack, arrivals = {}, {}
    for line in open(path):
        words = line.split()
        if len(words) == 2 and words[0] in ("setup", "hold"):
            slack[words[0]] = float(words[1])
        elif len(words) == 4 and words[0] == "arrival":
            arrivals[words[1]] = (float(words[2]), int(words[3]))
        else:
            raise ValueError(f"{os.path.basename(path)}: unread line: {line.rstrip()}")
    return slack, arrivals


def check_arrivals(check, files, sets, corners):
    reference = json.load(open(files["clock_arrivals.json"]))
    band = float(reference["band_ps"])
    clocks = {name: values for name, values in reference.items() if isinstance(values, dict)}
    if not clocks:
        check.fail("arrivals", "the reference names no clock")
    print(f"mean clock arrival at the flip-flops against release {reference['release']} "
          f"({reference['commit']}), band {band} ps")
    for name in sets:
        for corner in corners:
            _, found = read_slack(files[f"slack_{name}_{corner}.txt"])
            for clock in sorted(set(found) - set(clocks)):
                check.fail("arrivals", f"{name} {corner} {clock} has no reference")
            for clock in sorted(clocks):
                if corner not in clocks[clock]:
                    check.fail("arrivals", f"{name} {corner} {clock}: the reference has no {corner} figure")
                    continue
                if clock not in found:
                    check.fail("arrivals", f"{name} {corner} {clock}: the fresh session gave none")
                    continue
                want = float(clocks[clock][corner])
                have, count = found[clock]
                print(f"  {name} {corner} {clock}: {have:.2f} ps over {count} flip-flops, "
                      f"reference {want:.2f} ps, {have - want:+.2f} ps")
                if abs(have - want) > band:
                    check.fail("arrivals", f"{name} {corner} {clock} {have:.2f} ps against {want:.2f} ps, "
                               f"outside {band} ps")


CLOCK = re.compile(r"^create_clock -name (\S+) -period (\S+) \[get_ports \{(\S+)\}\]", re.M)


def clock_periods(path):
    periods = {port: float(period) for _, period, port in CLOCK.findall(open(path).read())}
    if not periods:
        raise ValueError(f"{os.path.basename(path)}: no clock on a port")
    return periods


def check_slack(check, files, sets, corners, reports, layout, main_mode):
    digest = hashlib.sha256(open(layout, "rb").read()).hexdigest()
    signed = {}
    for point, report in reports.items():
        data = json.load(open(report))
        judged = [path for path, value in data.get("inputs", {}).items() if value == digest]
        if not judged:
            check.fail("slack", f"{report} is not of the layout {layout}")
        signed[point] = (data.get("name", report), data.get("figures", {}))
    print(f"fresh sessions against sign-off's report of each point (limit {SLACK_LIMIT_PS} ps)")
    for name, mode, points in sets:
        for corner in corners:
            found, _ = read_slack(files[f"slack_{name}_{corner}.txt"])
            periods = clock_periods(files[f"skd_top_{name}_{corner}.sdc"])
            for point in points:
                report, figures = signed[point]
                # The report's periods are those of its main mode.
                if mode == main_mode:
                    for port, period in sorted(periods.items()):
                        key = f"period_{port}_ns"
                        if key not in figures:
                            check.fail("slack", f"{name} {corner} {port} period: {report}'s report has no {key}")
                        elif abs(period - figures[key] * 1000.0) > 0.01:
                            check.fail("slack", f"{name} {corner} {port} period {period:.2f} ps, "
                                       f"{report}'s report {figures[key] * 1000.0:.2f} ps")
                    signed_periods = [figures.get(f"period_{port}_ns", float("nan")) * 1000.0 for port in sorted(periods)]
                    print(f"  {name} {corner} periods: "
                          + ", ".join(f"{port} {period:.2f} ps" for port, period in sorted(periods.items()))
                          + f"; {report} " + ", ".join(f"{period:.2f} ps" for period in signed_periods))
                for side in ("setup", "hold"):
                    key = f"{side}_slack_{mode}_{corner.upper()}_ns"
                    if side not in found:
                        check.fail("slack", f"{name} {corner} {side}: the fresh session gave none")
                        continue
                    if key not in figures:
                        check.fail("slack", f"{name} {corner} {side}: {report}'s report has no {key}")
                        continue
                    signoff = figures[key] * 1000.0
                    difference = found[side] - signoff
                    print(f"  {name} {corner} {side}: {found[side]:.2f} ps, {report} {signoff:.2f} ps, {difference:+.2f} ps")
                    if abs(difference) > SLACK_LIMIT_PS:
                        check.fail("slack", f"{name} {corner} {side} {found[side]:.2f} ps against {report}'s {signoff:.2f} ps")


def report_arrivals(files, name, corners, path):
    figures = {corner: read_slack(files[f"slack_{name}_{corner}.txt"])[1] for corner in corners}
    clocks = sorted({clock for found in figures.values() for clock in found})
    header = ("Clock",) + tuple(f"{corner.upper()} (ps)" for corner in corners) + ("Flip-flops",)
    rows = []
    for clock in clocks:
        counts = {figures[corner][clock][1] for corner in corners if clock in figures[corner]}
        rows.append((clock, *(f"{figures[corner][clock][0]:.1f}" if clock in figures[corner] else "none" for corner in corners),
                     " ".join(str(count) for count in sorted(counts))))
    text = table_text(header, rows)
    print(f"mean clock arrival at the flip-flops in {name}, without reference")
    for line in text:
        print(f"  {line}")
    with open(path, "w") as written:
        written.write(".. generated by the views' check (scripts/check_views.py) from its timing sessions\n\n")
        written.write("\n".join(text) + "\n")
    print(f"  table written to {path}")


# renamed views
# Each view handed off under the macro's own name must equal the view
# written under the module's name, but for the lines that name the macro,
# cell, design or library, of which each kind of file has a known number.
NAME_LINES = {".v": 1, ".lef": 3, ".spef": 1, ".lib": 2, ".sdc": 1, ".rpt": 1}
SHOWN = 5


def compare_text(check, original, renamed, module, macro):
    name = re.compile(r"(?<![\w$\\])" + re.escape(macro) + r"(?![A-Za-z0-9$])")
    label = os.path.basename(renamed)
    expected = NAME_LINES[os.path.splitext(renamed)[1]]
    changed, other, lines = 0, 0, 0
    with open(original) as before, open(renamed) as after:
        for number, (old, new) in enumerate(itertools.zip_longest(before, after), 1):
            lines = number
            if old == new:
                continue
            if old is None or new is None:
                check.fail("rename", f"{label} has {'more' if old is None else 'fewer'} lines than {os.path.basename(original)}")
                return
            if name.search(new) and name.sub(module, new) == old:
                changed += 1
                continue
            other += 1
            if other <= SHOWN:
                check.fail("rename", f"{label} line {number} differs from {os.path.basename(original)} "
                           f"by more than the name: {new.strip()[:120]}")
    if other > SHOWN:
        check.fail("rename", f"{label}: {other - SHOWN} more lines differ by more than the name")
    if changed != expected:
        check.fail("rename", f"{label} names {macro} on {changed} lines, {expected} expected")
    print(f"  {label}: {lines} lines, {changed} renamed, {other} otherwise different")


def gds_name(record):
    return record[4:].rstrip(b"\0").decode("ascii", "replace")


def compare_gds(check, original, renamed, module, macro):
    label = os.path.basename(renamed)
    changed, other, count = 0, 0, 0
    pairs = itertools.zip_longest(views_rename.gds_records(original), views_rename.gds_records(renamed))
    for number, (old, new) in enumerate(pairs, 1):
        count = number
        if old is None or new is None:
            check.fail("rename", f"{label} has {'more' if old is None else 'fewer'} records than {os.path.basename(original)}")
            return
        kind = new[2:3]
        if kind == views_rename.SNAME and gds_name(new) in (module, macro):
            check.fail("rename", f"{label} record {number} places cell {gds_name(new)}, which must be the top cell")
        if old == new:
            if kind == views_rename.STRNAME and gds_name(new) == module:
                check.fail("rename", f"{label} still holds a cell named {module}")
            continue
        if kind == views_rename.STRNAME and old[2:3] == kind and (gds_name(old), gds_name(new)) == (module, macro):
            changed += 1
            continue
        other += 1
        if other <= SHOWN:
            check.fail("rename", f"{label} record {number} differs from {os.path.basename(original)} by more than the name")
    if other > SHOWN:
        check.fail("rename", f"{label}: {other - SHOWN} more records differ by more than the name")
    if changed != 1:
        check.fail("rename", f"{label} renames {changed} cells from {module} to {macro}, 1 expected")
    print(f"  {label}: {count} records, top cell {module} renamed {macro} {changed} time, {other} records otherwise different")


def check_rename(check, views, renamed, macro, module="skd_top"):
    print(f"views in {renamed} named {macro} against those in {views} named {module}")
    pairs = []
    for folder in ("", "power"):
        for name in sorted(os.listdir(os.path.join(views, folder) if folder else views)):
            path = os.path.join(views, folder, name)
            if not os.path.isfile(path):
                continue
            if folder:
                target = os.path.join(renamed, folder, name)
            elif name.startswith(module):
                target = os.path.join(renamed, macro + name[len(module):])
            else:
                continue
            pairs.append((path, target))
    for name in sorted(os.listdir(renamed)):
        if name.startswith(module):
            check.fail("rename", f"{os.path.join(renamed, name)} is still named {module}")
    if not pairs:
        check.fail("rename", f"{views} holds no view")
    for original, target in pairs:
        if not os.path.isfile(target):
            check.fail("rename", f"{os.path.basename(original)} has no renamed view {target}")
        elif target.endswith(".gds"):
            compare_gds(check, original, target, module, macro)
        else:
            compare_text(check, original, target, module, macro)


# each set of views: its name in the files, its mode and the points that judge it
def view_sets(modes, speed, speed_modes):
    if not speed:
        return [(mode, mode, ["main"]) for mode in modes]
    sets = [(mode, mode, ["main"] if mode in speed_modes else ["main", "speed"]) for mode in modes]
    return sets + [(f"{speed}_{mode}", mode, ["speed"]) for mode in modes if mode in speed_modes]


def model_name(name):
    stem = f"{name}_"
    return "skd_top_" + (stem[:-len("func_")] if stem.endswith("func_") else stem)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--keepout", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--layout-def", required=True)
    parser.add_argument("--release-lef")
    parser.add_argument("--release-keepout")
    parser.add_argument("--keepout-size", nargs=2, type=Decimal, metavar=("WIDTH", "HEIGHT"),
                        help="keep-out of fixed size (um) at the die's south-east corner, in place of release 1.0's")
    parser.add_argument("--modes", nargs="+", required=True, help="modes of the main point, the main mode first")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--speed", help="name of the speed grade in its views' files")
    parser.add_argument("--speed-modes", nargs="+", default=[],
                        help="modes written again at the speed grade; the others serve both points")
    parser.add_argument("--speed-signoff", help="sign-off's report of the speed grade")
    parser.add_argument("--arrivals", help="mean clock arrivals of the reference release, with their band")
    parser.add_argument("--arrival-report", help="file for the table of the mean clock arrivals, where none are held")
    parser.add_argument("--renamed", help="folder of the views renamed to the macro's own name")
    parser.add_argument("--macro", help="the macro's own name")
    parser.add_argument("--cover-table", help="file for the table of the area newly covered on each layer")
    parser.add_argument("--only", action="append", choices=PARTS + ["growth", "outline", "rename"])
    parser.add_argument("--replace", action="append", default=[])
    args = parser.parse_args()

    if args.keepout_size is None and not (args.release_lef and args.release_keepout):
        sys.exit("give release 1.0's abstract and keep-out, or --keepout-size")
    if bool(args.speed) != bool(args.speed_signoff) or bool(args.speed) != bool(args.speed_modes):
        sys.exit("--speed, --speed-modes and --speed-signoff go together")
    if bool(args.renamed) != bool(args.macro):
        sys.exit("--renamed and --macro go together")

    files = {"keepout.txt": args.keepout, "release/skd_top.lef": args.release_lef, "release/keepout.txt": args.release_keepout,
             "clock_arrivals.json": args.arrivals}
    for name in ["skd_top.lef", "skd_top.v", "skd_top_pg.v"]:
        files[name] = os.path.join(args.views, name)
    if set(args.speed_modes) - set(args.modes):
        sys.exit(f"--speed-modes {' '.join(args.speed_modes)}: not all are modes")
    sets = view_sets(args.modes, args.speed, args.speed_modes)
    for name, _, _ in sets:
        for corner in args.corners:
            files[f"skd_top_{name}_{corner}.sdc"] = os.path.join(args.views, f"skd_top_{name}_{corner}.sdc")
            model = f"{model_name(name)}{corner}.lib"
            files[model] = os.path.join(args.views, model)
            for kind in ("model", "flat", "slack"):
                files[f"{kind}_{name}_{corner}.txt"] = os.path.join(args.work, f"{kind}_{name}_{corner}.txt")
    for path in args.replace:
        name = os.path.basename(path)
        if name not in files:
            sys.exit(f"--replace {path}: no view or result of that name")
        print(f"{name} is replaced by {path}")
        files[name] = path

    if args.keepout_size is None:
        parts = args.only or PARTS
    else:
        parts = args.only or OWN_OUTLINE_PARTS + (["arrivals"] if args.arrivals else []) + (["rename"] if args.renamed else [])
    if "arrivals" in parts and not files["clock_arrivals.json"]:
        sys.exit("the arrivals part needs --arrivals")
    if "release" in parts and not args.release_lef:
        sys.exit("the release part needs --release-lef")
    if "outline" in parts and args.keepout_size is None:
        sys.exit("the outline part needs --keepout-size")
    if "rename" in parts and not args.renamed:
        sys.exit("the rename part needs --renamed")
    reports = {"main": args.signoff}
    if args.speed:
        reports["speed"] = args.speed_signoff
    check = Check()
    try:
        if "ports" in parts:
            check_ports(check, files, args.modes)
        if "keepout" in parts:
            check_keepout(check, files, args.keepout_size)
        if "release" in parts:
            check_release(check, files)
        if "outline" in parts:
            check_outline(check, files, args.keepout_size, args.layout_def)
        if "growth" in parts:
            check_growth(check, files)
        if "cover" in parts:
            if args.release_lef:
                check_cover(check, files, args.cover_table)
            else:
                check_own_cover(check, files, args.cover_table)
        names = [name for name, _, _ in sets]
        if "wrapper" in parts:
            check_wrapper(check, files, names, args.corners)
        if "slack" in parts:
            check_slack(check, files, sets, args.corners, reports, args.layout_def, args.modes[0])
        if "arrivals" in parts:
            check_arrivals(check, files, names, args.corners)
        if "rename" in parts:
            check_rename(check, args.views, args.renamed, args.macro)
        if args.arrival_report:
            report_arrivals(files, args.modes[0], args.corners, args.arrival_report)
    except (OSError, ValueError, KeyError, TypeError, json.JSONDecodeError) as error:
        check.fail("read", str(error))

    if check.failures:
        print(f"VIEWS FAIL: {check.failures} failures in {' '.join(parts)}")
        sys.exit(1)
    print(f"VIEWS PASS: {' '.join(parts)}")


if __name__ == "__main__":
    main()
