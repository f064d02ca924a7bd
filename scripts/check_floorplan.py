#!/usr/bin/env python3

import argparse
import os
import re
import sys
from collections import defaultdict

from spare_cells import REGISTER, judge, read_used

SUPPLY_LAYERS_BELOW_KEEPOUT = ("M1", "M2", "M3", "M4", "M5")
SIGNAL_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
WEST_PORTS = ("clk", "rst_n", "s_axis_*")
EAST_PORTS = ("m_axis_*",)
NORTH_PORTS = ("ring_*", "scan_*")
UTILIZATION_TOLERANCE = 0.5
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV)")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)|^fakeram")
CLOCK_GATE = re.compile(r"^ICG")
# the top level's reset synchronizers, whose registers stay plain
RESET_SYNCHRONIZERS = ("u_core_reset_sync", "u_input_reset_sync", "u_output_reset_sync", "u_ring_reset_sync",
                       "u_ring_port_reset_sync")
TAP = "WELLTAP"


class CheckError(Exception):
    pass


# settings

def read_config(path):
    """Exported settings of a flow configuration, with those of a file that it
    includes from its own folder read first."""
    settings = {}
    with open(path) as handle:
        for line in handle:
            include = re.match(r"\s*include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)\s*$", line)
            if include:
                settings.update(read_config(os.path.join(os.path.dirname(path), include.group(1))))
                continue
            match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


# LEF: sizes, classes and pin directions of cells, layers of vias

def read_lef(paths):
    masters = {}
    vias = {}
    sites = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([^;]+);", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
            masters[name] = {
                "width": float(size.group(1)) if size else 0.0,
                "height": float(size.group(2)) if size else 0.0,
                "class": kind.group(1).split() if kind else [],
                "pins": pins,
            }
        for match in re.finditer(r"^\s*VIA\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            vias[match.group(1)] = set(re.findall(r"LAYER\s+(\S+)\s*;", match.group(2)))
        for match in re.finditer(r"^\s*SITE\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return masters, vias, sites


# DEF

def statements(text):
    """Splits a DEF section into statements that start with '-'."""
    body = " ".join(text.split())
    return [part.strip() for part in re.split(r"(?:^|\s)- ", body) if part.strip()]


def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END\s+%s" % (name, name), text, re.S | re.M)
    if not match:
        raise CheckError("the DEF has no %s section" % name)
    return match.group(1)


def read_def(path, masters, lef_vias, sites):
    with open(path) as handle:
        text = handle.read()
    layout = {}
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise CheckError("%s has no units or die area" % path)
    layout["dbu"] = int(units.group(1))
    layout["die"] = tuple(int(value) for value in die.groups())

    rows = []
    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                           text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = row.groups()
        if site not in sites:
            raise CheckError("no LEF gives the site %s" % site)
        height = round(sites[site][1] * layout["dbu"])
        rows.append((int(x), int(y), int(x) + int(count_x) * int(step_x), height, int(step_x)))
    if not rows:
        raise CheckError("%s has no rows" % path)
    layout["rows"] = rows

    vias = dict(lef_vias)
    if re.search(r"^VIAS\s+\d+", text, re.M):
        for statement in statements(section(text, "VIAS")):
            name = statement.split()[0]
            layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", statement)
            if layers:
                vias[name] = set(layers.groups())
            else:
                vias[name] = set(re.findall(r"RECT\s+(\S+)", statement))
    layout["vias"] = vias

    components = {}
    for statement in statements(section(text, "COMPONENTS")):
        words = statement.split()
        name, master = words[0], words[1]
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        if master not in masters:
            raise CheckError("no LEF gives the cell %s" % master)
        components[name] = {
            "master": master,
            "placed": bool(place),
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None,
        }
    layout["components"] = components

    pins = {}
    for statement in statements(section(text, "PINS")):
        words = statement.split()
        name = words[0]
        net = re.search(r"\+\s*NET\s+(\S+)", statement)
        use = re.search(r"\+\s*USE\s+(\w+)", statement)
        layers = re.findall(r"\+\s*LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        pins[name] = {
            "net": net.group(1) if net else None,
            "use": use.group(1) if use else "SIGNAL",
            "layers": layers,
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
        }
    layout["pins"] = pins

    blockages = []
    if re.search(r"^BLOCKAGES\s+\d+", text, re.M):
        for statement in statements(section(text, "BLOCKAGES")):
            for rect in re.finditer(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                box = tuple(int(value) for value in rect.groups())
                if statement.startswith("LAYER"):
                    blockages.append(("routing", statement.split()[1], box))
                elif "SOFT" in statement or "PARTIAL" in statement:
                    blockages.append(("soft", None, box))
                else:
                    blockages.append(("placement", None, box))
    layout["blockages"] = blockages

    layout["special"] = wiring(section(text, "SPECIALNETS"), special=True)
    nets = {}
    wires = []
    for statement in statements(section(text, "NETS")):
        words = statement.split()
        name = words[0]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        nets[name] = connections
        routed = statement.find("+ ROUTED")
        if routed >= 0:
            for piece in wiring_pieces(statement[routed:], special=False):
                wires.append((name,) + piece)
    layout["nets"] = nets
    layout["wires"] = wires
    return layout


def wiring_pieces(text, special):
    """Yields (layer, kind, box or point, width) from a routed statement."""
    for path in re.split(r"\bNEW\b|\+\s*ROUTED\b|\+\s*FIXED\b|\+\s*COVER\b|\+\s*SHIELD\s+\S+", text):
        path = path.strip()
        if not path:
            continue
        words = path.replace("(", " ( ").replace(")", " ) ").split()
        layer = words[0]
        width = 0
        index = 1
        if special and index < len(words) and re.match(r"^\d+$", words[index]):
            width = int(words[index])
            index += 1
        points = []
        last = [None, None]
        while index < len(words):
            word = words[index]
            if word == "(":
                x, y = words[index + 1], words[index + 2]
                last = [last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)]
                points.append(tuple(last))
                index += 4 if words[index + 3] == ")" else 5
                continue
            if word in ("RECT",):
                break
            if word == "+":
                index += 3 if words[index + 1] == "SHAPE" else 2
                continue
            if not re.match(r"^-?\d+$", word) and points and word not in ("MASK",):
                yield (layer, "via", points[-1], word)
            index += 1
        for first, second in zip(points, points[1:]):
            yield (layer, "wire", (min(first[0], second[0]), min(first[1], second[1]),
                                   max(first[0], second[0]), max(first[1], second[1])), width)
        rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", path)
        if rect and points:
            x, y = points[-1]
            box = [int(value) for value in rect.groups()]
            yield (layer, "wire", (x + box[0], y + box[1], x + box[2], y + box[3]), 0)


def wiring(text, special):
    pieces = []
    for statement in statements(text):
        name = statement.split()[0]
        use = re.search(r"\+\s*USE\s+(\w+)", statement)
        routed = statement.find("+ ROUTED")
        if routed >= 0:
            for piece in wiring_pieces(statement[routed:], special):
                pieces.append((name, use.group(1) if use else "SIGNAL") + piece)
    return pieces


# geometry

def overlap(first, second):
    return min(first[2], second[2]) > max(first[0], second[0]) and min(first[3], second[3]) > max(first[1], second[1])


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def widen(box, width):
    half = width // 2
    if box[0] == box[2]:
        return (box[0] - half, box[1], box[2] + half, box[3])
    if box[1] == box[3]:
        return (box[0], box[1] - half, box[2], box[3] + half)
    return box


def core_box(layout):
    rows = layout["rows"]
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] + row[3] for row in rows))


def keepout_box(layout, settings):
    """The keep-out's part inside the core: a fifth of the die's width by a
    quarter of its height at the core's south-east corner, or a box of
    KEEPOUT_SIZE (um) at the die's south-east corner."""
    die = layout["die"]
    core = core_box(layout)
    if "KEEPOUT_SIZE" in settings:
        width, height = (float(value) * layout["dbu"] for value in settings["KEEPOUT_SIZE"].split())
        return (round(die[2] - width), core[1], core[2], round(die[1] + height))
    width = (die[2] - die[0]) / 5.0
    height = (die[3] - die[1]) / 4.0
    return (round(core[2] - width), core[1], core[2], round(core[1] + height))


def component_box(layout, component, masters):
    master = masters[component["master"]]
    dbu = layout["dbu"]
    width = round(master["width"] * dbu)
    height = round(master["height"] * dbu)
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def matches(name, patterns):
    return any(re.fullmatch(pattern.replace("*", ".*"), name) for pattern in patterns)


# checks

class Report:
    def __init__(self):
        self.failed = 0

    def result(self, name, passed, detail):
        print("%s %s: %s" % ("PASS" if passed else "FAIL", name, detail))
        if not passed:
            self.failed += 1


def check_outline(report, layout, settings):
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    report.result("outline", 2 * width == 3 * height,
                  "die %.3f x %.3f um, width over height %.4f" % (
                      width / layout["dbu"], height / layout["dbu"], width / height))

    frozen = tuple(round(float(value) * layout["dbu"]) for value in settings["DIE_AREA"].split())
    report.result("frozen outline", die == frozen,
                  "die (%s) um, frozen (%s) um" % (
                      " ".join("%.3f" % (value / layout["dbu"]) for value in die), settings["DIE_AREA"]))


def check_utilization(report, floorplan, masters, settings):
    dbu = floorplan["dbu"]
    core = core_box(floorplan)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
    used = 0.0
    for component in floorplan["components"].values():
        master = masters[component["master"]]
        if TAP in master["class"]:
            continue
        used += master["width"] * master["height"]
    utilization = 100.0 * used / core_area
    target = float(settings["START_UTILIZATION"])
    report.result("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
                  "%.2f %% of %.1f um2 at the start, target %.0f %%" % (utilization, core_area, target))


def check_keepout(report, layout, masters, settings):
    keepout = keepout_box(layout, settings)
    dbu = layout["dbu"]
    text = "(%.3f %.3f) (%.3f %.3f) um" % tuple(value / dbu for value in keepout)

    inside = [name for name, component in layout["components"].items()
              if component["placed"] and overlap(component_box(layout, component, masters), keepout)]
    report.result("keepout cells", not inside,
                  "%d cells in %s%s" % (len(inside), text, (", such as " + inside[0]) if inside else ""))

    hard = any(kind == "placement" and covers(box, keepout) for kind, layer, box in layout["blockages"])
    report.result("keepout placement blockage", hard, "a hard blockage covers it" if hard else "none covers it")

    missing = [layer for layer in SUPPLY_LAYERS_BELOW_KEEPOUT
               if not any(kind == "routing" and name == layer and covers(box, keepout)
                          for kind, name, box in layout["blockages"])]
    routed = bool(layout["wires"])
    if missing and routed and len(missing) == len(SUPPLY_LAYERS_BELOW_KEEPOUT):
        # The flow drops routing obstructions from its final DEF; the wires
        # themselves are checked below.
        report.result("keepout routing blockages", True, "none in this routed layout, its wires are checked")
    else:
        report.result("keepout routing blockages", not missing,
                      "M1 to M5 blocked" if not missing else "not blocked on " + " ".join(missing))

    shapes = []
    for net, use, layer, kind, shape, width in layout["special"]:
        if kind == "wire" and layer in SUPPLY_LAYERS_BELOW_KEEPOUT and overlap(widen(shape, width), keepout):
            shapes.append("%s on %s" % (net, layer))
        if kind == "via" and inside_point(shape, keepout) and layout["vias"].get(width, set()) & set(SUPPLY_LAYERS_BELOW_KEEPOUT):
            shapes.append("%s via %s" % (net, width))
    report.result("keepout supply shapes", not shapes,
                  "%d supply shapes on M1 to M5 inside%s" % (len(shapes), (", such as " + shapes[0]) if shapes else ""))

    wires = []
    for net, layer, kind, shape, width in layout["wires"]:
        if kind == "wire" and layer in SUPPLY_LAYERS_BELOW_KEEPOUT and overlap(shape, keepout):
            wires.append("%s on %s" % (net, layer))
        if kind == "via" and inside_point(shape, keepout) and layout["vias"].get(width, set()) & set(SUPPLY_LAYERS_BELOW_KEEPOUT):
            wires.append("%s via %s" % (net, width))
    report.result("keepout signal wires", not wires,
                  "%d signal wires on M1 to M5 inside%s" % (len(wires), (", such as " + wires[0]) if wires else ""))

    pins = [name for name, pin in layout["pins"].items()
            if pin["x"] is not None and keepout[0] <= pin["x"] <= layout["die"][2] and pin["y"] <= keepout[3]]
    report.result("keepout pins", not pins, "%d pins beside it%s" % (len(pins), (", such as " + pins[0]) if pins else ""))
    return keepout


def inside_point(point, box):
    return box[0] < point[0] < box[2] and box[1] < point[1] < box[3]


def check_pins(report, layout, keepout, settings):
    die = layout["die"]
    dbu = layout["dbu"]
    tolerance = dbu

    def side(pin):
        if pin["x"] is None:
            return "unplaced"
        if pin["x"] - die[0] <= tolerance:
            return "west"
        if die[2] - pin["x"] <= tolerance:
            return "east"
        if die[3] - pin["y"] <= tolerance:
            return "north"
        if pin["y"] - die[1] <= tolerance:
            return "south"
        return "inside"

    wrong = []
    layers = []
    signals = {name: pin for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name, pin in sorted(signals.items()):
        if matches(name, WEST_PORTS):
            wanted = "west"
        elif matches(name, EAST_PORTS):
            wanted = "east"
        elif matches(name, NORTH_PORTS):
            wanted = "north"
        else:
            wanted = "none"
        found = side(pin)
        if found != wanted or (wanted == "east" and pin["y"] <= keepout[3]):
            wrong.append("%s on %s" % (name, found))
        if any(layer not in SIGNAL_LAYERS for layer in pin["layers"]):
            layers.append(name)
    report.result("pin sides", not wrong, "%d signal pins, %d off their edge%s" % (
        len(signals), len(wrong), (", such as " + wrong[0]) if wrong else ""))
    report.result("pin layers", not layers, "%d signal pins above M7%s" % (len(layers), (", such as " + layers[0]) if layers else ""))

    clock = layout["pins"].get("clk")
    if clock is None or clock["y"] is None:
        report.result("clock pin", False, "clk is missing")
    else:
        offset = abs(clock["y"] - (die[1] + die[3]) / 2.0) / dbu
        report.result("clock pin", side(clock) == "west" and offset <= 0.5,
                      "clk on the %s edge, %.3f um from its middle" % (side(clock), offset))

    supply = [name for name, pin in layout["pins"].items()
              if pin["use"] in ("POWER", "GROUND") and pin["layers"] and set(pin["layers"]) <= {"M8", "M9"}]
    report.result("supply pins", len(supply) >= 2, "%d supply pins on M8 and M9" % len(supply))


def check_macros(report, layout, masters):
    dbu = layout["dbu"]
    core = core_box(layout)
    macros = sorted(((name, component) for name, component in layout["components"].items()
                     if "BLOCK" in masters[component["master"]]["class"]), key=lambda item: natural(item[0]))
    if not macros or len(macros) % 2:
        report.result("macros", False, "%d macros, not pairs" % len(macros))
        return
    problems = []
    previous = None
    site = site_step(layout)
    for index in range(0, len(macros), 2):
        (first_name, first), (second_name, second) = macros[index], macros[index + 1]
        first_box = component_box(layout, first, masters)
        second_box = component_box(layout, second, masters)
        line = index // 2
        if first["orient"] != "FN":
            problems.append("line %d first half %s not MY" % (line, first["orient"]))
        if second["orient"] != "N":
            problems.append("line %d second half %s not R0" % (line, second["orient"]))
        if not first_box[2] < second_box[0]:
            problems.append("line %d has no channel between its halves" % line)
        if previous is not None and not previous < first_box[0]:
            problems.append("line %d is not east of line %d" % (line, line - 1))
        previous = second_box[2]
        for name, box in ((first_name, first_box), (second_name, second_box)):
            if box[3] != core[3]:
                problems.append("%s is not flush with the core's north edge" % name)
            if (box[0] - core[0]) % site:
                problems.append("%s is off the site grid" % name)
    channels = [component_box(layout, macros[i + 1][1], masters)[0] - component_box(layout, macros[i][1], masters)[2]
                for i in range(0, len(macros), 2)]
    report.result("macros", not problems, "%d macros in %d facing pairs, channels of %.3f um%s" % (
        len(macros), len(macros) // 2, min(channels) / dbu, ("; " + problems[0]) if problems else ""))


def site_step(layout):
    return min(row[4] for row in layout["rows"])


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def check_scan(report, layout, masters, settings, used=frozenset()):
    components = layout["components"]
    pins_of = defaultdict(dict)
    loads = defaultdict(list)
    driver = {}
    ports = {}
    for net, connections in layout["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                ports[pin] = net
                continue
            if instance not in components:
                continue
            pins_of[instance][pin] = net
            direction = masters[components[instance]["master"]]["pins"].get(pin, "INOUT")
            if direction == "OUTPUT":
                driver[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))
    port_of_net = defaultdict(list)
    for port, net in ports.items():
        port_of_net[net].append(port)

    def is_pass_through(instance):
        return bool(PASS_THROUGH.match(components[instance]["master"]))

    def output_net(instance):
        for pin, net in pins_of[instance].items():
            if masters[components[instance]["master"]]["pins"].get(pin) == "OUTPUT":
                return net
        return None

    clock_of = {}

    def clock_source(instance):
        if instance in clock_of:
            return clock_of[instance]
        pin = "CLK" if "CLK" in pins_of[instance] else "clk"
        net = pins_of[instance].get(pin)
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            if port_of_net.get(net):
                clock_of[instance] = port_of_net[net][0]
                return clock_of[instance]
            source = driver.get(net)
            if source is None:
                break
            upstream = source[0]
            if CLOCK_GATE.match(components[upstream]["master"]):
                net = pins_of[upstream].get("CLK")
            elif is_pass_through(upstream):
                net = pins_of[upstream].get("A")
            else:
                break
        clock_of[instance] = None
        return None

    def scan_loads(net, seen=None):
        """Scan inputs fed by a net, through buffers and inverters."""
        seen = seen or set()
        if net in seen:
            return [], []
        seen.add(net)
        found = [instance for instance, pin in loads[net] if pin == "SI"]
        outputs = list(port_of_net.get(net, []))
        for instance, pin in loads[net]:
            if is_pass_through(instance):
                more, ports_more = scan_loads(output_net(instance), seen)
                found += more
                outputs += ports_more
        return found, outputs

    chains_wanted = settings["SCAN_CHAINS"].split()
    domains = []
    for index in range(0, len(chains_wanted), 2):
        domains += [chains_wanted[index]] * int(chains_wanted[index + 1])

    # spares with their clocks tied low stand on no chain
    registers = [(name, component["master"], pins_of[name].get("CLK"))
                 for name, component in components.items() if REGISTER.match(component["master"])]
    skipped, findings = judge(registers, lambda net: components[driver[net][0]]["master"] if net in driver else None,
                              used)
    spares = {name for name, _ in skipped}
    report.result("spare registers", not findings, "%d spare flip-flops and %d spare clock gates with their clocks "
                  "tied low, skipped%s" % (sum(cell.startswith("SDF") for _, cell in skipped),
                                           sum(cell.startswith("ICG") for _, cell in skipped),
                                           "; %d at fault, such as %s" % (len(findings), findings[0]) if findings else ""))

    scan_flops = {name for name, component in components.items()
                  if component["master"].startswith("SDF") and name not in spares}
    on_chain = {}
    problems = []
    lengths = []
    ends = []
    for chain, clock in enumerate(domains):
        start = ports.get("scan_in[%d]" % chain)
        if start is None:
            problems.append("scan_in[%d] drives nothing" % chain)
            continue
        net = start
        members = []
        end_port = None
        while True:
            found, outputs = scan_loads(net)
            if len(found) > 1:
                problems.append("chain %d forks after %d flip-flops" % (chain, len(members)))
                break
            if not found:
                end_port = "scan_out[%d]" % chain if "scan_out[%d]" % chain in outputs else ", ".join(outputs) or None
                break
            flop = found[0]
            if flop in on_chain:
                problems.append("%s is on chains %d and %d" % (flop, on_chain[flop], chain))
                break
            on_chain[flop] = chain
            members.append(flop)
            net = pins_of[flop].get("QN") or pins_of[flop].get("Q")
            if net is None:
                problems.append("%s has no output net" % flop)
                break
        if end_port != "scan_out[%d]" % chain:
            problems.append("chain %d ends at %s" % (chain, end_port))
        foreign = [flop for flop in members if clock_source(flop) != clock]
        if foreign:
            problems.append("chain %d of %s holds %d flip-flops of other clocks, such as %s on %s" % (
                chain, clock, len(foreign), foreign[0], clock_source(foreign[0])))
        if members and receives_other_clock(members[-1], clock, components, pins_of, driver, masters, clock_source,
                                            port_of_net):
            problems.append("chain %d ends on %s, which takes data from another clock" % (chain, members[-1]))
        lengths.append(len(members))
        ends.append(members[-1] if members else None)

    missing = sorted(scan_flops - set(on_chain))
    if missing:
        problems.append("%d scan flip-flops on no chain, such as %s" % (len(missing), missing[0]))
    # Exactly the registers of the five reset synchronizers stay off the
    # chains, whatever the flow's exclusion setting matches.
    registers_off = sorted(name for name, component in components.items()
                           if SEQUENTIAL.match(component["master"]) and not CLOCK_GATE.match(component["master"])
                           and not component["master"].startswith("fakeram")
                           and name not in on_chain and name not in spares)
    outside = [name for name in registers_off if name.split(".")[0] in RESET_SYNCHRONIZERS]
    stray = [name for name in registers_off if name not in outside]
    if stray:
        problems.append("%d flip-flops outside the five reset synchronizers on no chain, such as %s" % (
            len(stray), stray[0]))
    for instance in RESET_SYNCHRONIZERS:
        if not any(name.startswith(instance + ".") for name in outside):
            problems.append("no register of %s found off the chains" % instance)
    scanned = sorted(name for name in on_chain if name.split(".")[0] in RESET_SYNCHRONIZERS)
    if scanned:
        problems.append("%d reset synchronizer registers on chains, such as %s" % (len(scanned), scanned[0]))
    plain = sorted(name for name, component in components.items()
                   if re.match(r"^DFF[HL]QN", component["master"]) and name not in outside)
    if plain:
        problems.append("%d flip-flops not swapped, such as %s" % (len(plain), plain[0]))
    report.result("scan chains", not problems and len(lengths) == len(domains),
                  "%d chains of %s flip-flops, %d reset synchronizer registers outside%s" % (
                      len(lengths), "-".join(str(value) for value in (min(lengths), max(lengths))) if lengths else "no",
                      len(outside), ("; " + problems[0]) if problems else ""))


def receives_other_clock(flop, clock, components, pins_of, driver, masters, clock_source, port_of_net):
    """Whether the fan-in cone of the flop's D reaches a register of another clock."""
    stack = [pins_of[flop].get("D")]
    seen = set()
    while stack:
        net = stack.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        source = driver.get(net)
        if source is None:
            continue
        instance = source[0]
        master = components[instance]["master"]
        if SEQUENTIAL.match(master):
            if not CLOCK_GATE.match(master) and clock_source(instance) not in (clock, None):
                return True
            continue
        for pin, upstream in pins_of[instance].items():
            if masters[master]["pins"].get(pin) == "INPUT":
                stack.append(upstream)
    return False


def check_layers(report, layout, settings):
    top = settings.get("MAX_ROUTING_LAYER")
    report.result("routing layer setting", top == "M7", "MAX_ROUTING_LAYER is %s" % top)
    high = [net for net, layer, kind, shape, width in layout["wires"]
            if (kind == "wire" and layer not in SIGNAL_LAYERS) or
            (kind == "via" and layout["vias"].get(width, set()) & {"M8", "M9"})]
    routed = len({net for net, *rest in layout["wires"]})
    report.result("signal layers", not high, "%d routed signal nets, %d with wires on M8 or M9%s" % (
        routed, len(high), (", such as " + high[0]) if high else ""))
    supply = {layer for net, use, layer, kind, shape, width in layout["special"] if kind == "wire"}
    report.result("supply layers", {"M8", "M9"} <= supply and supply <= set(SIGNAL_LAYERS) | {"M8", "M9"},
                  "supply wires on %s" % " ".join(sorted(supply)))


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan checks of a placed or routed layout")
    parser.add_argument("--config", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--used-spares", help="spares that a metal-only ECO took into the design")
    arguments = parser.parse_args()

    report = Report()
    try:
        settings = read_config(arguments.config)
        for key in ("START_UTILIZATION", "DIE_AREA", "SCAN_CHAINS", "SCAN_EXCLUDE", "MAX_ROUTING_LAYER"):
            if key not in settings:
                raise CheckError("%s does not set %s" % (arguments.config, key))
        masters, vias, sites = read_lef(arguments.lef)
        floorplan = read_def(arguments.floorplan, masters, vias, sites)
        layout = read_def(arguments.layout, masters, vias, sites)
        used = read_used(arguments.used_spares)
    except (OSError, CheckError) as error:
        report.result("inputs", False, str(error))
        return 1

    check_outline(report, layout, settings)
    check_utilization(report, floorplan, masters, settings)
    keepout = check_keepout(report, layout, masters, settings)
    check_pins(report, layout, keepout, settings)
    check_macros(report, layout, masters)
    check_scan(report, layout, masters, settings, used)
    check_layers(report, layout, settings)
    print("%d checks failed" % report.failed if report.failed else "floorplan and scan checks pass")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
