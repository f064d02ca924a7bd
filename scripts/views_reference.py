#!/usr/bin/env python3
"""Sets each clock's reference pin in a view's constraints to the one that sign-off's session took."""

import argparse
import re
import sys

REFERENCE = re.compile(r"-clock \[get_clocks \{([^}]+)\}\].*-reference_pin \[get_pins \{([^}]+)\}\]")


def pins_by_clock(path):
    pins = {}
    with open(path) as constraints:
        for line in constraints:
            found = REFERENCE.search(line)
            if found:
                pins.setdefault(found.group(1), set()).add(found.group(2))
    for clock, names in pins.items():
        if len(names) != 1:
            sys.exit(f"views_reference.py: {path} gives clock {clock} {len(names)} reference pins")
    return {clock: names.pop() for clock, names in pins.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_sdc", help="sign-off's effective constraints of the mode and corner")
    parser.add_argument("views_sdc", help="the view's constraints, rewritten in place")
    args = parser.parse_args()
    signed = pins_by_clock(args.signoff_sdc)
    with open(args.views_sdc) as constraints:
        lines = constraints.read().split("\n")
    changed = 0
    for number, line in enumerate(lines):
        found = REFERENCE.search(line)
        if not found:
            continue
        clock, pin = found.groups()
        if clock not in signed:
            sys.exit(f"views_reference.py: sign-off's constraints have no reference pin for clock {clock}")
        if pin != signed[clock]:
            lines[number] = line.replace(f"[get_pins {{{pin}}}]", f"[get_pins {{{signed[clock]}}}]")
            changed += 1
    if not signed:
        sys.exit(f"views_reference.py: {args.signoff_sdc} has no reference pin")
    with open(args.views_sdc, "w") as constraints:
        constraints.write("\n".join(lines))
    for clock, pin in sorted(signed.items()):
        print(f"{clock}: {pin}")
    print(f"{changed} lines took sign-off's reference pin")


if __name__ == "__main__":
    main()
