#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys

import views_abstract
import views_cover
import views_ports

PORT_LIMIT_PS = 5.0
SLACK_LIMIT_PS = 1.0
KEEPOUT_LAYERS = {"M1", "M2", "M3", "M4", "M5"}
SUPPLY_LAYER = "M9"
PARTS = ["ports", "keepout", "release", "cover", "wrapper", "slack", "arrivals"]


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


def check_keepout(check, files):
    size, pins, shapes, obstructions = views_ports.lef_ports(files["skd_top.lef"], "skd_top")
    width, height = size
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


def check_cover(check, files, table):
    lef = views_abstract.Abstract(files["skd_top.lef"], "skd_top")
    release = views_abstract.Abstract(files["release/skd_top.lef"], "skd_top")
    if lef.units != release.units:
        check.fail("cover", f"database units {lef.units} per um, release 1.0 {release.units}")
        return

    # The cover is judged against release 1.0's keep-out, which the SoC holds.
    keepout = views_cover.read_keepout(files["release/keepout.txt"], release)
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
    widths = [max(len(row[index]) for row in [header] + lines) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(word.ljust(width) for word, width in zip(header, widths)).rstrip(), rule]
    text += ["  ".join([row[0].ljust(widths[0])] + [word.rjust(width) for word, width in zip(row[1:], widths[1:])])
             for row in lines]
    text.append(rule)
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


# each set of views: its name in the files, its mode and the points that judge it
def view_sets(modes, speed, speed_modes):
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
    parser.add_argument("--release-lef", required=True)
    parser.add_argument("--release-keepout", required=True)
    parser.add_argument("--modes", nargs="+", required=True, help="modes of the main point, the main mode first")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--speed", required=True, help="name of the speed grade in its views' files")
    parser.add_argument("--speed-modes", nargs="+", required=True,
                        help="modes written again at the speed grade; the others serve both points")
    parser.add_argument("--speed-signoff", required=True, help="sign-off's report of the speed grade")
    parser.add_argument("--arrivals", help="mean clock arrivals of the reference release, with their band")
    parser.add_argument("--cover-table", help="file for the table of the area newly covered on each layer")
    parser.add_argument("--only", action="append", choices=PARTS + ["growth"])
    parser.add_argument("--replace", action="append", default=[])
    args = parser.parse_args()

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

    parts = args.only or PARTS
    if "arrivals" in parts and not files["clock_arrivals.json"]:
        sys.exit("the arrivals part needs --arrivals")
    check = Check()
    try:
        if "ports" in parts:
            check_ports(check, files, args.modes)
        if "keepout" in parts:
            check_keepout(check, files)
        if "release" in parts:
            check_release(check, files)
        if "growth" in parts:
            check_growth(check, files)
        if "cover" in parts:
            check_cover(check, files, args.cover_table)
        names = [name for name, _, _ in sets]
        if "wrapper" in parts:
            check_wrapper(check, files, names, args.corners)
        if "slack" in parts:
            check_slack(check, files, sets, args.corners, {"main": args.signoff, "speed": args.speed_signoff},
                        args.layout_def, args.modes[0])
        if "arrivals" in parts:
            check_arrivals(check, files, names, args.corners)
    except (OSError, ValueError, KeyError, TypeError, json.JSONDecodeError) as error:
        check.fail("read", str(error))

    if check.failures:
        print(f"VIEWS FAIL: {check.failures} failures in {' '.join(parts)}")
        sys.exit(1)
    print(f"VIEWS PASS: {' '.join(parts)}")


if __name__ == "__main__":
    main()
