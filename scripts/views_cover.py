#!/usr/bin/env python3
import argparse
import re
import sys

import views_abstract

# Signal layers are covered over the whole outline, less M1 to M5 over the
# keep-out. The threshold implant layers follow the cells in the layout
# tool's abstract and would change with each layout, so they too are
# covered over the outline, less the keep-out, where the SoC places its
# monitor: the abstract then stays the same from layout to layout.
COVER_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
IMPLANT_LAYERS = ["LVTN", "LVTP", "RVTN", "RVTP", "SLVTN", "SLVTP"]
KEEPOUT_LAYERS = ["M1", "M2", "M3", "M4", "M5"] + IMPLANT_LAYERS
ALL_COVER_LAYERS = COVER_LAYERS + IMPLANT_LAYERS

db = views_abstract.db


def read_keepout(path, abstract):
    boxes = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if len(words) != 4:
            raise ValueError(f"{path}: unread line: {line.rstrip()}")
        boxes.append(db.Box(*(abstract.grid(word) for word in words)))
    if not boxes:
        raise ValueError(f"{path}: no keep-out")
    return boxes


def cover(abstract, layer, keepout):
    region = db.Region(abstract.outline())
    if layer in KEEPOUT_LAYERS:
        for box in keepout:
            region -= db.Region(box)
    return region.merged()


def rectangles(region):
    boxes = []
    for polygon in region.merged().each():
        for piece in polygon.decompose_trapezoids():
            if not piece.is_box():
                raise ValueError(f"the cover has a shape that is not a rectangle: {piece}")
            boxes.append(piece.bbox())
    return sorted(boxes, key=lambda box: (box.bottom, box.left, box.top, box.right))


def layer_text(abstract, layer, region):
    lines = [f"    LAYER {layer} ;"]
    for box in rectangles(region):
        corners = " ".join(str(abstract.microns(value)) for value in (box.left, box.bottom, box.right, box.top))
        lines.append(f"     RECT  {corners} ;")
    return "\n".join(lines) + "\n"


def obstruction_section(text, macro):
    start = text.find(f"\nMACRO {macro}\n")
    end = text.find(f"\nEND {macro}\n", start)
    if start < 0 or end < 0:
        raise ValueError(f"no macro {macro}")
    opening = text.find("\n  OBS\n", start, end)
    if opening < 0:
        raise ValueError(f"macro {macro} has no OBS section")
    body = opening + len("\n  OBS\n")
    closing = text.find("\n  END\n", body - 1, end + 1)
    if closing < 0:
        raise ValueError(f"the OBS section of {macro} is not closed")
    return body, closing + 1


def split_layers(section):
    groups = []
    for piece in re.split(r"(?m)^(?=\s*LAYER\s)", section):
        if not piece.strip():
            continue
        found = re.match(r"\s*LAYER\s+(\S+)\s*;", piece)
        if not found:
            raise ValueError(f"unread obstruction text: {piece[:80]!r}")
        groups.append((found.group(1), piece))
    return groups


def replace_layers(text, abstract, regions, macro="skd_top"):
    """Rewrites the obstructions of the layers in regions; every other layer keeps its text."""
    body, closing = obstruction_section(text, macro)
    groups = split_layers(text[body:closing])
    written = set()
    pieces = []
    for layer, piece in groups:
        if layer in regions:
            if layer not in written:
                pieces.append(layer_text(abstract, layer, regions[layer]))
                written.add(layer)
        else:
            pieces.append(piece)
    for layer in regions:
        if layer not in written:
            pieces.append(layer_text(abstract, layer, regions[layer]))
    return text[:body] + "".join(pieces) + text[closing:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("wires", help="the layout tool's abstract, with obstructions drawn from the wires")
    parser.add_argument("--keepout", required=True, help="keep-out boxes of the layout in um, one a line")
    parser.add_argument("--macro", default="skd_top")
    args = parser.parse_args()

    abstract = views_abstract.Abstract(args.wires, args.macro)
    for keyword in ("ORIGIN", "FOREIGN"):
        for statement in abstract.properties.get(keyword, []):
            if tuple(statement[-2:]) != (0, 0):
                sys.exit(f"views_cover.py: {keyword} {' '.join(map(str, statement))} is not at 0 0")
    keepout = read_keepout(args.keepout, abstract)
    regions = {layer: cover(abstract, layer, keepout) for layer in ALL_COVER_LAYERS}
    text = open(args.wires).read()
    sys.stdout.write(replace_layers(text, abstract, regions, args.macro))
    for layer in ALL_COVER_LAYERS:
        area = abstract.square_microns(regions[layer].area())
        print(f"{layer}: {len(rectangles(regions[layer]))} rectangles, {area} um2", file=sys.stderr)


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        sys.exit(f"views_cover.py: {error}")
