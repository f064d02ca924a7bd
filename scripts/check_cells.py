import argparse
import re
import sys

from spare_cells import is_spare_name, netlist_spares, read_netlist, read_used

FLOP = re.compile(r"(DFF|SDF)\w*_ASAP7_75t_\w+$")
GATE = re.compile(r"ICG\w*_ASAP7_75t_\w+$")
REPEATER = re.compile(r"(BUF|INV|HB)\w*_ASAP7_75t_\w+$")
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--top", default="skd_top")
parser.add_argument("--max-slvt-percent", type=float, default=35.0)
parser.add_argument("--min-gated-percent", type=float, default=90.0)
parser.add_argument("--used-spares", help="spares that a metal-only ECO took into the design")
arguments = parser.parse_args()

instances, driver, aliases = read_netlist(arguments.netlist, arguments.top)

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

# spares with their clocks tied low
used = read_used(arguments.used_spares)
skipped, findings = netlist_spares(instances, driver, aliases, used)
skipped_names = {name for name, _ in skipped}

# threshold voltage share, spares included
cells = [(name, cell) for name, (cell, _) in instances.items()
         if cell.endswith(tuple(f"_ASAP7_75t_{vt}" for vt in ("R", "L", "SL"))) and not PHYSICAL.match(cell)]
slvt = sum(cell.endswith("_ASAP7_75t_SL") for _, cell in cells)
slvt_percent = 100.0 * slvt / len(cells) if cells else 100.0
spares = [cell for name, cell in cells if is_spare_name(name)]
spare_slvt = sum(cell.endswith("_ASAP7_75t_SL") for cell in spares)

# clocked flops behind a clock gate
flops = [connections.get("CLK", "") for name, (cell, connections) in instances.items()
         if FLOP.match(cell) and name not in skipped_names]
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
spare_flops = sum(bool(FLOP.match(cell)) for _, cell in skipped)
spare_gates = sum(bool(GATE.match(cell)) for _, cell in skipped)
print(f"spares {len(spares)} (SLVT {spare_slvt}), of them {spare_flops} flops and {spare_gates} clock gates "
      f"with their clocks tied low, outside the gated share, {len(used)} taken into the design by a metal-only ECO")
for finding in findings:
    print(f"FAIL spare_registers: {finding}")
failed = failed or bool(findings)
sys.exit(1 if failed else 0)
