#!/usr/bin/env python3
"""Write the design description of a speed grade from design.json.

The speed grade differs from the main line's description only in the period
and target of the core clock, which the bench and sign-off's power run take
from it. The output is a generated file: it is committed with this script,
and 'make design-points' rewrites it and fails when the committed copy
differs.

    design_point.py --period-ns 0.6666 design.json design_1500.json [--check]
"""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--check", action="store_true",
                        help="compare with the existing output instead of writing it")
    parser.add_argument("source")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.source) as f:
        design = json.load(f)
    clocks = [c for c in design["clocks"] if c["port"] == args.clock]
    if len(clocks) != 1:
        sys.exit(f"design_point: {args.source} has {len(clocks)} clocks on port {args.clock}, not one")
    clocks[0]["period_ns"] = args.period_ns
    clocks[0]["target_ns"] = args.period_ns

    # JSON holds no comment: the Makefile's design-points target and the
    # README name this script as the output's generator.
    text = json.dumps(design, indent=2) + "\n"
    if args.check:
        try:
            with open(args.output) as f:
                old = f.read()
        except OSError as e:
            sys.exit(f"design_point: {e}")
        if old != text:
            sys.exit(f"design_point: {args.output} differs from what {args.source} gives; run make design-points")
        print(f"design_point: {args.output} matches {args.source} at {args.period_ns} ns")
    else:
        with open(args.output, "w") as f:
            f.write(text)
        print(f"design_point: wrote {args.output}")


if __name__ == "__main__":
    main()
