import argparse
import re
import sys

# Deliberately damaged copies of a netlist, on which the project's own checks
# must fail.
SCAN_INPUT = re.compile(r"(^\s*SDF\w*_ASAP7_75t_\w+\s+(\\\S+|\w+)\s*\([^;]*?\.SI\()([^()]+?)(\))", re.M | re.S)
OUTPUT_PIN = r"(\.(?:Y|Q|QN|GCLK)\(\s*)({port})(\s*\))"

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
damage = parser.add_mutually_exclusive_group(required=True)
damage.add_argument("--cut-scan", action="store_true",
                    help="tie low the scan input of the middle flip-flop that follows another")
damage.add_argument("--float-output", metavar="PORT", help="disconnect the driver of an output port")
damage.add_argument("--to-slvt", action="store_true", help="name every cell as its SLVT twin")
arguments = parser.parse_args()

text = open(arguments.netlist).read()

# scan link
if arguments.cut_scan:
    links = [match for match in SCAN_INPUT.finditer(text) if not match.group(3).strip().startswith("scan_in")]
    if not links:
        sys.exit(f"no scan flip-flop in {arguments.netlist} follows another")
    cut = links[len(links) // 2]
    text = text[:cut.start(3)] + "1'b0" + text[cut.end(3):]
    change = f"scan input of {cut.group(2)} tied low, was {cut.group(3).strip()}"

# output driver
if arguments.float_output:
    port = arguments.float_output
    text, count = re.subn(OUTPUT_PIN.format(port=re.escape(port)), rf"\g<1>{port}_cut\g<3>", text)
    if count != 1:
        sys.exit(f"{count} drivers of {port} in {arguments.netlist}, expected 1")
    change = f"{port} left without a driver"

# threshold voltage
if arguments.to_slvt:
    text, count = re.subn(r"\b(\w+_ASAP7_75t_)(R|L)\b", r"\1SL", text)
    change = f"{count} cells named as SLVT"

open(arguments.output, "w").write(text)
print(f"{arguments.output}: {change}")
