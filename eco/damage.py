#!/usr/bin/env python3
"""Writes a damaged copy of the patched weight array: the decode removed, inverted, or one step late."""

import sys

DECODE = "assign pass_through = a == '0 && c == '0;"


def main():
    fault, path = sys.argv[1], sys.argv[2]
    with open(path) as source:
        text = source.read()
    if text.count(DECODE) != 1:
        sys.exit(f"damage.py: the decode is not in {path}")
    if fault == "removed":
        text = text.replace(DECODE, "assign pass_through = 1'b0;")
    elif fault == "inverted":
        text = text.replace(DECODE, "assign pass_through = !(a == '0 && c == '0);")
    elif fault == "late":
        # the decision of the step before, as a flag held between steps would give
        text = text.replace(DECODE, "logic pass_before;\n\n  always_ff @(posedge clk)\n    if (in_valid)\n"
                            "      pass_before <= a == '0 && c == '0;\n\n  assign pass_through = pass_before;")
    else:
        sys.exit(f"damage.py: no fault {fault}")
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
