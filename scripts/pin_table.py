import argparse
import os
import re
import sys
import textwrap

EDGES = ["west", "north", "east", "south"]
BUS_BIT = re.compile(r"^(.*)\[(\d+)\]$")

# Each orientation maps a shape's offset from the pin's placement point.
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="layout", required=True, help="the final layout's DEF")
parser.add_argument("--out", required=True, help="the reStructuredText include to write")
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"FAIL pin_table: {message}")


# sections of the DEF
if not os.path.isfile(arguments.layout):
    fail(f"no DEF at {arguments.layout}")
design = None
units = None
die_points = None
declared = None
pins_text = []
inside = False
with open(arguments.layout) as layout:
    for line in layout:
        if inside:
            if line.startswith("END PINS"):
                inside = False
                break
            pins_text.append(line)
            continue
        words = line.split()
        if not words:
            continue
        if words[0] == "DESIGN":
            design = words[1]
        elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif words[0] == "DIEAREA":
            die_points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
        elif words[0] == "PINS":
            declared = int(words[1])
            inside = True
if inside:
    fail(f"the PINS section of {arguments.layout} has no end")
if declared is None:
    fail(f"{arguments.layout} has no PINS section")
if units is None:
    fail(f"{arguments.layout} gives no database units")
if not die_points or len(die_points) not in (2, 4):
    fail(f"{arguments.layout} gives no rectangular die area")
die_xs = [x for x, _ in die_points]
die_ys = [y for _, y in die_points]
die = (min(die_xs), min(die_ys), max(die_xs), max(die_ys))
if len(die_points) == 4 and any(x not in (die[0], die[2]) or y not in (die[1], die[3]) for x, y in die_points):
    fail("the die area is not a rectangle")


# pin statements
def read_point(tokens, position, previous=None):
    if tokens[position] != "(" or tokens[position + 3] != ")":
        raise ValueError(f"a point was expected at '{' '.join(tokens[position:position + 4])}'")
    x, y = tokens[position + 1], tokens[position + 2]
    x = previous[0] if x == "*" else int(x)
    y = previous[1] if y == "*" else int(y)
    return (x, y), position + 4


def read_pin(statement):
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    if len(tokens) < 2 or tokens[0] != "-":
        raise ValueError(f"a pin statement was expected at '{' '.join(tokens[:4])}'")
    pin = {"name": tokens[1], "direction": "INPUT", "use": "SIGNAL", "ports": []}
    port = None
    position = 2
    while position < len(tokens):
        if tokens[position] != "+":
            raise ValueError(f"unexpected '{tokens[position]}'")
        keyword = tokens[position + 1]
        position += 2
        if keyword == "PORT":
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
            continue

        # A pin written without PORT has one port.
        if port is None and keyword in ("LAYER", "POLYGON", "VIA", "FIXED", "PLACED", "COVER"):
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)

        if keyword == "DIRECTION":
            pin["direction"] = tokens[position]
            position += 1
        elif keyword == "USE":
            pin["use"] = tokens[position]
            position += 1
        elif keyword == "LAYER":
            layer = tokens[position]
            position += 1
            while tokens[position] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                position += 2
            first, position = read_point(tokens, position)
            second, position = read_point(tokens, position, first)
            port["shapes"].append((layer, first, second))
        elif keyword == "POLYGON":
            layer = tokens[position]
            position += 1
            while tokens[position] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                position += 2
            points = []
            while position < len(tokens) and tokens[position] == "(":
                point, position = read_point(tokens, position, points[-1] if points else None)
                points.append(point)
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            port["shapes"].append((layer, (min(xs), min(ys)), (max(xs), max(ys))))
        elif keyword == "VIA":
            raise ValueError("it has a via shape, whose size this table can't know without the LEF")
        elif keyword in ("FIXED", "PLACED", "COVER"):
            point, position = read_point(tokens, position)
            orientation = tokens[position]
            if orientation not in ORIENTATIONS:
                raise ValueError(f"unknown orientation {orientation}")
            port["place"] = (point, orientation)
            position += 1
        else:
            while position < len(tokens) and tokens[position] != "+":
                position += 1
    return pin


def placed_shapes(pin):
    shapes = []
    for port in pin["ports"]:
        if port["place"] is None:
            raise ValueError("it is not placed")
        (origin_x, origin_y), orientation = port["place"]
        turn = ORIENTATIONS[orientation]
        for layer, first, second in port["shapes"]:
            corners = [turn(*first), turn(*second)]
            xs = [origin_x + x for x, _ in corners]
            ys = [origin_y + y for _, y in corners]
            shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
    if not shapes:
        raise ValueError("it has no shape")
    return shapes


pins = []
for statement in "".join(pins_text).split(";"):
    if not statement.strip():
        continue
    try:
        pin = read_pin(statement)
        pin["shapes"] = placed_shapes(pin)
    except (ValueError, IndexError, TypeError) as error:
        name = statement.split()[1] if len(statement.split()) > 1 else "?"
        fail(f"pin {name} can't be read: {error}")
    pins.append(pin)
if len(pins) != declared:
    fail(f"the PINS section declares {declared} pins and holds {len(pins)}")
if not pins:
    fail(f"the PINS section of {arguments.layout} is empty")


def microns(value):
    return f"{value / units:.3f}"


# Centres are kept as the sum of both bounds, so that steps stay exact.
def centre(doubled):
    return microns(doubled / 2)


# signal pins by edge
def edge_of(pin):
    layers = sorted({shape[0] for shape in pin["shapes"]})
    if len(layers) != 1:
        fail(f"pin {pin['name']} has shapes on {', '.join(layers)}")
    llx = min(shape[1] for shape in pin["shapes"])
    lly = min(shape[2] for shape in pin["shapes"])
    urx = max(shape[3] for shape in pin["shapes"])
    ury = max(shape[4] for shape in pin["shapes"])
    touched = [edge for edge, on_edge in zip(EDGES, (llx == die[0], ury == die[3], urx == die[2], lly == die[1]))
               if on_edge]
    if len(touched) != 1:
        where = "no edge" if not touched else " and ".join(touched)
        fail(f"pin {pin['name']} at ({microns(llx)}, {microns(lly)}) lies on {where} of the die")
    edge = touched[0]
    along = lly + ury if edge in ("west", "east") else llx + urx
    return {"edge": edge, "layer": layers[0], "along": along, "size": (urx - llx, ury - lly)}


signals = []
supplies = []
for pin in pins:
    if pin["use"] in ("POWER", "GROUND"):
        supplies.append(pin)
    else:
        pin.update(edge_of(pin))
        signals.append(pin)
if not signals:
    fail("the DEF has no signal pins")


# Three or more bits of one bus form a row while they keep edge, layer,
# direction, shape and one step between neighbours.
def bus_key(pin):
    match = BUS_BIT.match(pin["name"])
    return (match.group(1), int(match.group(2))) if match else (pin["name"], None)


rows = []
by_name = sorted(signals, key=bus_key)
index = 0
while index < len(by_name):
    run = [by_name[index]]
    base, bit = bus_key(run[0])
    while bit is not None and index + len(run) < len(by_name):
        candidate = by_name[index + len(run)]
        candidate_base, candidate_bit = bus_key(candidate)
        last = run[-1]
        same = all(candidate[key] == last[key] for key in ("edge", "layer", "direction", "size"))
        step = candidate["along"] - last["along"]
        if candidate_base != base or candidate_bit != bus_key(last)[1] + 1 or not same or step == 0:
            break
        if len(run) > 1 and step != run[1]["along"] - run[0]["along"]:
            break
        run.append(candidate)
    if len(run) < 3:
        run = run[:1]
    rows.append(run)
    index += len(run)

direction_names = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout", "FEEDTHRU": "feedthrough"}
table = []
for run in sorted(rows, key=lambda run: (EDGES.index(run[0]["edge"]), min(pin["along"] for pin in run))):
    first, last = run[0], run[-1]
    if len(run) == 1:
        port = f"``{first['name']}``"
        position = centre(first["along"])
        step = ""
    else:
        port = f"``{first['name']}`` to ``[{bus_key(last)[1]}]``"
        position = f"{centre(first['along'])} to {centre(last['along'])}"
        step = centre(run[1]["along"] - first["along"])
    width, height = first["size"]
    table.append([port, direction_names.get(first["direction"], first["direction"].lower()), first["edge"],
                  first["layer"], position, step, f"{microns(width)} x {microns(height)}"])


# supply pins
def supply_row(pin):
    layers = sorted({shape[0] for shape in pin["shapes"]})
    vertical = [shape for shape in pin["shapes"] if shape[4] - shape[2] >= shape[3] - shape[1]]
    if len(vertical) not in (0, len(pin["shapes"])):
        fail(f"supply pin {pin['name']} mixes vertical and horizontal shapes")
    if vertical:
        centres = sorted(shape[1] + shape[3] for shape in pin["shapes"])
        widths = {shape[3] - shape[1] for shape in pin["shapes"]}
        span = (min(shape[2] for shape in pin["shapes"]), max(shape[4] for shape in pin["shapes"]))
        axis, across = "x", "y"
    else:
        centres = sorted(shape[2] + shape[4] for shape in pin["shapes"])
        widths = {shape[4] - shape[2] for shape in pin["shapes"]}
        span = (min(shape[1] for shape in pin["shapes"]), max(shape[3] for shape in pin["shapes"]))
        axis, across = "y", "x"
    steps = {b - a for a, b in zip(centres, centres[1:])}
    width = microns(min(widths)) if len(widths) == 1 else f"{microns(min(widths))} to {microns(max(widths))}"
    pitch = centre(steps.pop()) if len(steps) == 1 else ("" if not steps else "varies")
    return [f"``{pin['name']}``", pin["use"].lower(), ", ".join(layers), str(len(pin["shapes"])), width, pitch,
            f"{axis} = {centre(centres[0])} to {centre(centres[-1])}",
            f"{across} = {microns(span[0])} to {microns(span[1])}"]


supply_table = [supply_row(pin) for pin in sorted(supplies, key=lambda pin: pin["name"])]


# reStructuredText
def simple_table(header, body):
    widths = [max(len(row[column]) for row in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in body:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


die_size = f"{microns(die[2] - die[0])} x {microns(die[3] - die[1])} um"
text = [
    ".. generated by scripts/pin_table.py from the final layout's DEF (make pin-table)",
    "",
    textwrap.fill(
        f"This table is generated by ``scripts/pin_table.py`` from the final layout's DEF of ``{design}``, whose "
        f"die is {die_size}. A position is the centre of the pin shape in um from the die's south-west corner, "
        "y on the west and east edges and x on the north and south edges. Three or more bits of a bus that keep "
        "one step share a row, from the first bit named to the last.", 78),
    "",
    simple_table(["Port", "Dir", "Edge", "Layer", "Position (um)", "Step (um)", "Shape (um)"], table),
    "",
]
if supply_table:
    text += [
        textwrap.fill("The supply pins are straps over the core. Their width, pitch, centres and extent are "
                      "given in um.", 78),
        "",
        simple_table(["Pin", "Use", "Layer", "Straps", "Width", "Pitch", "Centres", "Extent"], supply_table),
        "",
    ]
else:
    text += ["The DEF has no supply pins.", ""]

temporary = arguments.out + ".new"
with open(temporary, "w") as output:
    output.write("\n".join(text))
os.replace(temporary, arguments.out)
print(f"{len(signals)} signal pins in {len(table)} rows and {len(supplies)} supply pins written to {arguments.out}")
