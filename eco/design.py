#!/usr/bin/env python3
"""Writes the design description of the patched copy, or lists its changed cases."""

import argparse
import filecmp
import json
import os
import sys


def moved(copy, path):
    return os.path.join(copy, path)


def design(copy):
    with open(os.path.join(copy, "design.json")) as source:
        described = json.load(source)
    described["files"] = [moved(copy, path) for path in described["files"]]
    described["inc"] = [moved(copy, path) for path in described["inc"]]
    bench = described["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(copy, path) for path in bench[key]]
    described["model"] = moved(copy, described["model"])
    # the bench reads the copy's own cases
    bench["defines"] = bench.get("defines", []) + [f'CASE_FOLDER="{moved(copy, "tests/cases")}"']
    for path in described["files"] + bench["files"] + bench["data"] + [described["model"]]:
        if not os.path.exists(path):
            sys.exit(f"design.py: {path} is not in the copy")
    return described


def changed(copy, cases):
    names = sorted(set(os.listdir(cases)) | set(os.listdir(os.path.join(copy, cases))))
    lines = []
    for name in names:
        old = os.path.join(cases, name)
        new = os.path.join(copy, cases, name)
        if not os.path.exists(old):
            lines.append(f"new      {name}")
        elif not os.path.exists(new):
            lines.append(f"removed  {name}")
        elif not filecmp.cmp(old, new, shallow=False):
            lines.append(f"changed  {name}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("copy")
    parser.add_argument("--changed", metavar="CASES")
    args = parser.parse_args()
    if args.changed:
        print("\n".join(changed(args.copy, args.changed)))
    else:
        json.dump(design(args.copy), sys.stdout, indent=2)
        print()


if __name__ == "__main__":
    main()
