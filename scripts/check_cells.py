import argparse
import re
import sys

FLOP = re.compile(r"(DFF|SDF)\w*_ASAP7_75t_\w+$")
GATE = re.compile(r"ICG\w*_ASAP7_75t_\w+$")
REPEATER = re.compile(r"(BUF|INV|HB)\w*_ASAP7_75t_\w+$")
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--top", default="skd_top")
parser.add_argument("--max-slvt-percent", type=float, default=35.0)
parser.add_argument("--min-gated-percent", type=float, default=90.0)
arguments = parser.parse_args()

text = open(arguments.netlist).read()
text = re.sub(r"/\*.*?\*/|//[^\n]*", "", text, flags=re.S)
module = re.search(rf"\bmodule\s+{arguments.top}\b(.*?)\bendmodule\b", text, re.S)
if not module:
    sys.exit(f"no module {arguments.top} in {arguments.netlist}")
body = module.group(1)

# instances and the nets that drive each other
instances = {}
driver = {}
for cell, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\)\s*;", body, re.S | re.M):
    if cell in ("module", "input", "output", "wire", "assign"):
        continue
    connections = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins)}
    instances[name] = (cell, connections)
    for pin, net in connections.items():
        if pin in OUTPUTS and net:
            driver[net] = (name, pin)
aliases = {left.strip(): right.strip() for left, right in re.findall(r"\bassign\s+([^=;]+?)\s*=\s*([^;]+?)\s*;", body)}

def gated(net):
    seen = set()
    while net not in seen:
        seen.add(net)
        if net in aliases:
            net = aliases[net]
            continue
        if net not in driver:
            return False
        name, pin = driver[net]
        cell, connections = instances[name]
        if GATE.match(cell):
            return True
        if not REPEATER.match(cell) or "A" not in connections:
            return False
        net = connections["A"]
    return False

# threshold voltage share
cells = [cell for cell, _ in instances.values() if cell.endswith(tuple(f"_ASAP7_75t_{vt}" for vt in ("R", "L", "SL"))) and not PHYSICAL.match(cell)]
slvt = sum(cell.endswith("_ASAP7_75t_SL") for cell in cells)
slvt_percent = 100.0 * slvt / len(cells) if cells else 100.0

# flops behind a clock gate
flops = [connections.get("CLK", "") for cell, connections in instances.values() if FLOP.match(cell)]
behind = sum(gated(net) for net in flops)
gated_percent = 100.0 * behind / len(flops) if flops else 0.0

failed = False
print(f"cells {len(cells)}, SLVT {slvt} ({slvt_percent:.1f}%, at most {arguments.max_slvt_percent:g}%)")
if slvt_percent > arguments.max_slvt_percent:
    print("FAIL slvt_share")
    failed = True
print(f"flops {len(flops)}, behind a clock gate {behind} ({gated_percent:.1f}%, at least {arguments.min_gated_percent:g}%)")
if gated_percent < arguments.min_gated_percent:
    print("FAIL gated_share")
    failed = True
sys.exit(1 if failed else 0)
