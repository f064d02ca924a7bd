#!/usr/bin/env python3
"""Write the sign-off design description of a patched copy of the project.

A copy laid out under DIR keeps the project's own paths inside it, so its
design.json names rtl/..., tb/... and tests/cases. Sign-off and the bench run
from the project's root, so every source, bench and data path is prefixed
with DIR and the bench is told where the copy's cases are. The specification
and the flow's files stay the main line's.

    copy_design.py --copy build/highlight [--period-ns 0.6666] OUTPUT
"""
import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--copy", required=True, help="the copy's folder, from the project's root")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--period-ns", type=float)
    parser.add_argument("output")
    args = parser.parse_args()

    source = os.path.join(args.copy, "design.json")
    with open(source) as f:
        design = json.load(f)

    def inside(path):
        full = os.path.join(args.copy, path)
        if not os.path.exists(full):
            sys.exit(f"copy_design: {source} names {path}, which the copy does not hold")
        return full

    design["files"] = [inside(p) for p in design["files"]]
    design["inc"] = [inside(p) for p in design["inc"]]
    design["model"] = inside(design["model"])
    bench = design["bench"]
    bench["files"] = [inside(p) for p in bench["files"]]
    bench["inc"] = [inside(p) for p in bench["inc"]]
    cases = [inside(p) for p in bench["data"]]
    if len(cases) != 1:
        sys.exit(f"copy_design: {source} names {len(cases)} data folders, not one")
    bench["data"] = cases
    bench["defines"] = bench.get("defines", []) + [f'CASE_FOLDER="{cases[0]}"']

    if args.period_ns is not None:
        clocks = [c for c in design["clocks"] if c["port"] == args.clock]
        if len(clocks) != 1:
            sys.exit(f"copy_design: {source} has {len(clocks)} clocks on port {args.clock}, not one")
        clocks[0]["period_ns"] = args.period_ns
        clocks[0]["target_ns"] = args.period_ns

    with open(args.output, "w") as f:
        f.write(json.dumps(design, indent=2) + "\n")
    print(f"copy_design: wrote {args.output}")


if __name__ == "__main__":
    main()
