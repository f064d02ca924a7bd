#!/usr/bin/env python3
import json
import re
import sys
import tempfile
from decimal import Decimal

import views_abstract
import views_cover


def rename_pin(text, old, new):
    damaged, count = re.subn(r'pin\("' + re.escape(old) + r'"\)', f'pin("{new}")', text)
    if count != 1:
        sys.exit(f"pin {old} found {count} times")
    return damaged


def shift_arc(text, pin, kind, picoseconds):
    start = text.find(f'pin("{pin}")')
    if start < 0:
        sys.exit(f"no pin {pin}")
    arc = text.find(f"timing_type : {kind};", start)
    end = text.find("    }\n    pin(", start)
    if arc < 0 or (0 <= end < arc):
        sys.exit(f"pin {pin} has no {kind} arc")
    block_end = text.find("\n      }\n", arc)
    block = text[arc:block_end]

    def shifted(match):
        numbers = [f"{float(value) + picoseconds:g}" for value in match.group(1).split(",")]
        return f'"{",".join(numbers)}"'

    block = re.sub(r'"([-0-9.e, ]+)"', shifted, block)
    return text[:arc] + block + text[block_end:]


def add_obstruction(text, layer, corners):
    shape = f"    LAYER {layer} ;\n      RECT {corners} ;\n"
    damaged, count = re.subn(r"\n  OBS\n", lambda found: found.group(0) + shape, text, count=1)
    if count != 1:
        sys.exit("the abstract has no OBS section")
    return damaged


def obstruct(text, layer, keepout):
    box = [float(value) for value in open(keepout).readline().split()]
    centre_x = (box[0] + box[2]) / 2
    centre_y = (box[1] + box[3]) / 2
    return add_obstruction(text, layer, f"{centre_x - 1:.3f} {centre_y - 1:.3f} {centre_x + 1:.3f} {centre_y + 1:.3f}")


def obstruct_free(text, layer, release_lef):
    release = views_abstract.Abstract(release_lef, "skd_top")
    free = views_abstract.db.Region(release.outline()) - release.region(layer)
    pieces = [piece for polygon in free.each_merged() for piece in polygon.decompose_trapezoids()]
    if not pieces:
        sys.exit(f"release 1.0 leaves no area free on {layer}")
    piece = max(pieces, key=lambda piece: (piece.area(), piece.bbox().left, piece.bbox().bottom)).bbox()
    half = release.units // 2
    centre = piece.center()
    box = views_abstract.db.Box(max(piece.left, centre.x - half), max(piece.bottom, centre.y - half),
                                min(piece.right, centre.x + half), min(piece.top, centre.y + half))
    corners = " ".join(str(release.microns(value)) for value in (box.left, box.bottom, box.right, box.top))
    return add_obstruction(text, layer, corners)


def hole(text, layer):
    with tempfile.NamedTemporaryFile("w", suffix=".lef") as copy:
        copy.write(text)
        copy.flush()
        abstract = views_abstract.Abstract(copy.name, "skd_top")
    centre = abstract.outline().center()
    half = abstract.units // 2
    square = views_abstract.db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half)
    region = abstract.region(layer)
    if not (views_abstract.db.Region(square) - region).is_empty():
        sys.exit(f"{layer} does not cover the square of 1 um at the centre")
    return views_cover.replace_layers(text, abstract, {layer: region - views_abstract.db.Region(square)})


def shift_arrivals(text, picoseconds):
    reference = json.loads(text)
    shifted = 0
    for values in reference.values():
        if isinstance(values, dict):
            for corner in values:
                values[corner] = round(values[corner] + picoseconds, 4)
                shifted += 1
    if not shifted:
        sys.exit("the reference has no arrival")
    return json.dumps(reference) + "\n"


def move_pin(text, pin, microns):
    start = text.find(f"\n  PIN {pin}\n")
    end = text.find(f"\n  END {pin}\n", start)
    found = None
    if 0 <= start < end:
        found = re.compile(r"RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)").search(text, start, end)
    if not found:
        sys.exit(f"pin {pin} has no rectangle")
    x1, y1, x2, y2 = (Decimal(value) for value in found.groups())
    step = Decimal(microns)
    return text[:found.start()] + f"RECT {x1 + step} {y1} {x2 + step} {y2}" + text[found.end():]


def widen(text, microns):
    damaged, count = re.subn(r"(\n  SIZE )(\S+)", lambda found: f"{found.group(1)}{Decimal(found.group(2)) + Decimal(microns)}",
                             text, count=1)
    if count != 1:
        sys.exit("the abstract has no SIZE")
    return damaged


def shrink_keepout(text, microns):
    words = text.split("\n", 1)[0].split()
    if len(words) != 4:
        sys.exit("the keep-out file has no box")
    words[0] = str(Decimal(words[0]) + Decimal(microns))
    return " ".join(words) + "\n" + text.split("\n", 1)[1]


def period(text, clock, picoseconds):
    damaged, count = re.subn(r"(create_clock -name " + re.escape(clock) + r" -period )\S+", rf"\g<1>{picoseconds}", text)
    if count != 1:
        sys.exit(f"clock {clock} found {count} times")
    return damaged


def net_capacitance(text, factor):
    damaged, count = re.subn(r"^(\*D_NET \S+ )(\S+)", lambda found: f"{found.group(1)}{float(found.group(2)) * factor:g}",
                             text, count=1, flags=re.M)
    if count != 1:
        sys.exit("the parasitics hold no net")
    return damaged


def main():
    kind, *values = sys.argv[1:]
    text = sys.stdin.read()
    if kind == "rename-pin":
        text = rename_pin(text, *values)
    elif kind == "shift-arc":
        text = shift_arc(text, values[0], values[1], float(values[2]))
    elif kind == "obstruct":
        text = obstruct(text, *values)
    elif kind == "obstruct-free":
        text = obstruct_free(text, *values)
    elif kind == "hole":
        text = hole(text, *values)
    elif kind == "shift-arrivals":
        text = shift_arrivals(text, float(values[0]))
    elif kind == "move-pin":
        text = move_pin(text, *values)
    elif kind == "widen":
        text = widen(text, *values)
    elif kind == "shrink-keepout":
        text = shrink_keepout(text, *values)
    elif kind == "period":
        text = period(text, values[0], values[1])
    elif kind == "net-capacitance":
        text = net_capacitance(text, float(values[0]))
    else:
        sys.exit(f"unknown damage {kind}")
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
