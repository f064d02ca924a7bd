#!/usr/bin/env python3
"""Writes the area that an abstract leaves free on each routing layer, as rectangles in database units."""

import argparse
import sys

import klayout.db as db

from views_abstract import Abstract


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--macro", default="skd_top")
    parser.add_argument("--layers", nargs="+", required=True)
    args = parser.parse_args()
    try:
        abstract = Abstract(args.lef, args.macro)
    except (OSError, ValueError) as error:
        sys.exit(f"eco_free_area.py: {error}")
    outline = db.Region(abstract.outline())
    print(f"units {abstract.units}")
    for layer in args.layers:
        if layer not in abstract.obstructions:
            sys.exit(f"eco_free_area.py: {args.lef} has no obstruction on {layer}")
        free = outline - abstract.region(layer)
        for piece in free.decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids).each():
            box = piece.bbox()
            if not piece.is_box():
                sys.exit(f"eco_free_area.py: free area on {layer} is not rectangular at {box}")
            print(layer, box.left, box.bottom, box.right, box.top)


if __name__ == "__main__":
    main()
