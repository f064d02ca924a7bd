#!/usr/bin/env python3
import re
import sys


def main():
    if len(sys.argv) != 3 or sys.argv[2] not in ("north", "south", "east", "west"):
        sys.exit("usage: move_pin.py PIN north|south|east|west < DEF > DEF")
    pin, edge = sys.argv[1], sys.argv[2]
    text = sys.stdin.read()
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        sys.exit("the DEF has no die area")
    left, bottom, right, top = (int(value) for value in die.groups())
    pins = re.search(r"^PINS\s+\d+\s*;.*?^END PINS", text, re.S | re.M)
    statement = re.search(r"-\s+%s\s+\+.*?;" % re.escape(pin), pins.group(0), re.S) if pins else None
    if not statement:
        sys.exit("the DEF has no pin %s" % pin)

    def move(match):
        x, y = int(match.group(2)), int(match.group(3))
        middle_x, middle_y = (left + right) // 2, (bottom + top) // 2
        x, y = {"north": (middle_x, top), "south": (middle_x, bottom),
                "east": (right, middle_y), "west": (left, middle_y)}[edge]
        return "%s ( %d %d )" % (match.group(1), x, y)

    moved = re.sub(r"(\+\s*(?:PLACED|FIXED|COVER))\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", move, statement.group(0))
    start = pins.start() + statement.start()
    sys.stdout.write(text[:start] + moved + text[start + len(statement.group(0)):])


if __name__ == "__main__":
    main()
