#!/usr/bin/env python3
import re
import sys


def rename_pin(text, old, new):
    damaged, count = re.subn(r'pin\("' + re.escape(old) + r'"\)', f'pin("{new}")', text)
    if count != 1:
        sys.exit(f"pin {old} found {count} times")
    return damaged


def shift_arc(text, pin, kind, picoseconds):
    start = text.find(f'pin("{pin}")')
    if start < 0:
        sys.exit(f"no pin {pin}")
    arc = text.find(f"timing_type : {kind};", start)
    end = text.find("    }\n    pin(", start)
    if arc < 0 or (0 <= end < arc):
        sys.exit(f"pin {pin} has no {kind} arc")
    block_end = text.find("\n      }\n", arc)
    block = text[arc:block_end]

    def shifted(match):
        numbers = [f"{float(value) + picoseconds:g}" for value in match.group(1).split(",")]
        return f'"{",".join(numbers)}"'

    block = re.sub(r'"([-0-9.e, ]+)"', shifted, block)
    return text[:arc] + block + text[block_end:]


def obstruct(text, layer, keepout):
    box = [float(value) for value in open(keepout).readline().split()]
    centre_x = (box[0] + box[2]) / 2
    centre_y = (box[1] + box[3]) / 2
    shape = f"    LAYER {layer} ;\n      RECT {centre_x - 1:.3f} {centre_y - 1:.3f} {centre_x + 1:.3f} {centre_y + 1:.3f} ;\n"
    damaged, count = re.subn(r"(\n  OBS\n)", r"\1" + shape.replace("\\", "\\\\"), text, count=1)
    if count != 1:
        sys.exit("the abstract has no OBS section")
    return damaged


def period(text, clock, picoseconds):
    damaged, count = re.subn(r"(create_clock -name " + re.escape(clock) + r" -period )\S+", rf"\g<1>{picoseconds}", text)
    if count != 1:
        sys.exit(f"clock {clock} found {count} times")
    return damaged


def main():
    kind, *values = sys.argv[1:]
    text = sys.stdin.read()
    if kind == "rename-pin":
        text = rename_pin(text, *values)
    elif kind == "shift-arc":
        text = shift_arc(text, values[0], values[1], float(values[2]))
    elif kind == "obstruct":
        text = obstruct(text, *values)
    elif kind == "period":
        text = period(text, values[0], values[1])
    else:
        sys.exit(f"unknown damage {kind}")
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
