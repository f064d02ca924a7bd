import argparse
import os
import re
import shlex
import subprocess
import sys

from sim_netlist import write_copy
from spare_cells import netlist_spares, read_netlist, read_used

CHAIN_CLOCKS = ["clk"] * 15 + ["ring_clk"]
SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7_75t_\w+$")
CHAIN_LINE = re.compile(r"^chain\s+(\d+)\s+(\w+)\s+(\d+) flip-flops", re.M)
RESULT_LINE = re.compile(r"^chain (\d+): (\d+) stages, (\d+) of (\d+) bits wrong", re.M)

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True, help="the flow's report of the stitched chains")
parser.add_argument("--bench", required=True)
parser.add_argument("--models", nargs="+", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--simulate", required=True,
                    help="the simulator's command, to which the sources and the chain lengths are added")
parser.add_argument("--timeout", type=int, default=1800)
parser.add_argument("--used-spares", help="spares that a metal-only ECO took into the design")
arguments = parser.parse_args()

failures = []

# chains as stitched
lengths = {}
for number, clock, length in CHAIN_LINE.findall(open(arguments.chains).read()):
    number = int(number)
    lengths[number] = int(length)
    if number >= len(CHAIN_CLOCKS) or clock != CHAIN_CLOCKS[number]:
        failures.append(f"chain {number} is on {clock}")
missing = sorted(set(range(len(CHAIN_CLOCKS))) - set(lengths))
if missing:
    failures.append(f"chains {missing} are not in {arguments.chains}")

# every scan flip-flop but the spares lies on a chain
instances, driver, aliases = read_netlist(arguments.netlist)
skipped, findings = netlist_spares(instances, driver, aliases, read_used(arguments.used_spares))
spares = {name for name, cell in skipped if SCAN_FLOP.match(cell)}
failures += findings
scan_flops = sum(bool(SCAN_FLOP.match(cell)) and name not in spares for name, (cell, _) in instances.items())
if scan_flops != sum(lengths.values()):
    failures.append(f"{scan_flops} scan flip-flops in the netlist, {sum(lengths.values())} on chains")
print(f"{len(lengths)} chains, {sum(lengths.values())} stages, {scan_flops} scan flip-flops in the netlist "
      f"and {len(spares)} spare ones with their clocks tied low")

# shift simulation
os.makedirs(arguments.work, exist_ok=True)
copy = os.path.join(arguments.work, "netlist.v")
log = os.path.join(arguments.work, "scan_flush.log")
write_copy(arguments.netlist, copy)
plusargs = [f"+length{number}={length}" for number, length in sorted(lengths.items())]
command = shlex.split(arguments.simulate) + [arguments.bench, copy] + arguments.models + plusargs
try:
    with open(log, "w") as output:
        simulated = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=arguments.timeout)
except subprocess.TimeoutExpired:
    sys.exit(f"FAIL scan_flush: the simulation ran past {arguments.timeout} s, see {log}")
except OSError as error:
    sys.exit(f"FAIL scan_flush: the simulator did not start ({error})")
text = open(log).read()
if simulated.returncode != 0:
    failures.append(f"the simulator exited with {simulated.returncode}, see {log}")

# judge each chain
seen = set()
for number, stages, wrong, checked in RESULT_LINE.findall(text):
    number = int(number)
    seen.add(number)
    print(f"chain {number:2d}  {CHAIN_CLOCKS[number] if number < len(CHAIN_CLOCKS) else '?':8s} "
          f"{int(stages):5d} stages  {int(wrong):3d} of {checked} bits wrong")
    if int(wrong) > 0:
        failures.append(f"chain {number} does not deliver its pattern after {stages} stages")
for number in sorted(set(lengths) - seen):
    failures.append(f"chain {number} gave no result")
if "SCAN PASS" not in text:
    failures.append(f"the bench gave no pass, see {log}")

for failure in failures:
    print(f"FAIL scan_flush: {failure}")
sys.exit(1 if failures else 0)
