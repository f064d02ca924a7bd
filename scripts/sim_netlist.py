import argparse
import re
import sys

# The kit's behavioural cell models exist only for RVT. The other thresholds
# have the same functions and ports, so a simulation copy of a netlist names
# the RVT cell in their place.
VT_SUFFIX = re.compile(r"\b(\w+_ASAP7_75t_)(SL|L)\b")


def write_copy(netlist, output):
    text = open(netlist).read()
    if not re.search(r"^\s*module\s", text, re.M):
        sys.exit(f"{netlist} holds no module")
    text, count = VT_SUFFIX.subn(r"\1R", text)
    open(output, "w").write(text)
    return count


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()
    count = write_copy(arguments.netlist, arguments.output)
    print(f"{arguments.output}: {count} cells of other thresholds named as RVT")
