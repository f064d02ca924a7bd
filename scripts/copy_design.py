#!/usr/bin/env python3
"""Write the sign-off design description of a patched copy of the project.

A copy laid out under DIR keeps the project's own paths inside it, so its
design.json names rtl/..., tb/... and tests/cases. Sign-off and the bench run
from the project's root, so every source, bench and data path is prefixed
with DIR and the bench is told where the copy's cases are. The specification
and the flow's files stay the main line's.

    copy_design.py --copy build/highlight [--period-ns 0.6666] OUTPUT

A derivative built from the same copy adds its own defines and flow settings
and names its own folder of cases:

    copy_design.py --copy build/highlight --cases build/skd5/cases \
      --define SKD_KERNEL=5 --flow-config flow/skd5_config.mk OUTPUT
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
    parser.add_argument("--cases", help="the bench's case folder, in place of the copy's")
    parser.add_argument("--define", action="append", default=[], help="NAME=VALUE for the RTL")
    parser.add_argument("--flow-config", help="the flow's settings, in place of the main line's")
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
    if args.cases is not None:
        if not os.path.isdir(args.cases):
            sys.exit(f"copy_design: the case folder {args.cases} does not exist")
        cases = [args.cases]
    bench["data"] = cases
    bench["defines"] = bench.get("defines", []) + [f'CASE_FOLDER="{cases[0]}"']

    if args.define:
        design["defines"] = design.get("defines", []) + args.define
    if args.flow_config is not None:
        design["flow"]["config"] = args.flow_config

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
