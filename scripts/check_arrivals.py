#!/usr/bin/env python3
import argparse
import json
import re
import sys

CLOCKS = ("clk", "ring_clk")
CORNERS = ("ss", "tt", "ff")
ARRIVAL_LINE = re.compile(r"^mean_arrival\s+(\S+)\s+(\S+)\s+(-?[0-9.]+)\s*$")


def fail(message):
    sys.exit(f"FAIL check_arrivals: {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="reference arrivals (JSON)")
    parser.add_argument("--measured", nargs="+", required=True, help="measured arrivals, one file a corner")
    arguments = parser.parse_args()

    try:
        reference = json.load(open(arguments.reference))
        band = float(reference["band_ps"])
        expected = {clock: {corner: float(reference[clock][corner]) for corner in CORNERS} for clock in CLOCKS}
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{arguments.reference} can't be read: {error}")

    measured = {}
    for path in arguments.measured:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail(f"{path} can't be read: {error}")
        for line in lines:
            match = ARRIVAL_LINE.match(line)
            if match:
                clock, corner, value = match.groups()
                measured[(clock, corner)] = float(value)
            elif not line.startswith("registers "):
                fail(f"{path}: unread line '{line}'")

    failures = []
    print(f"mean clock arrival at the registers against release {reference.get('release', '?')} "
          f"(band {band:g} ps)")
    print(f"{'clock':9s} {'corner':6s} {'measured':>9s} {'reference':>9s} {'off':>6s}")
    for clock in CLOCKS:
        for corner in CORNERS:
            if (clock, corner) not in measured:
                failures.append(f"no measured arrival of {clock} at {corner}")
                continue
            value = measured[(clock, corner)]
            off = round(value - expected[clock][corner], 1) + 0.0
            print(f"{clock:9s} {corner:6s} {value:9.1f} {expected[clock][corner]:9.1f} {off:+6.1f}")
            if value <= 0.0:
                failures.append(f"{clock} at {corner} has no propagated tree (arrival {value:.1f} ps)")
            elif abs(off) > band:
                failures.append(f"{clock} at {corner} arrives {off:+.1f} ps from the reference, outside {band:g} ps")
    for failure in failures:
        print(f"FAIL check_arrivals: {failure}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
