import argparse
import json
import re
import sys

GROUP_LINE = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", re.M)
ANNOTATION_LINE = re.compile(r"^(\w+)\s+(\d+)\s*$", re.M)

parser = argparse.ArgumentParser()
parser.add_argument("--period-ns", type=float, required=True, help="clock period of the three runs")
parser.add_argument("--full", required=True, help="power report of the full-load run")
parser.add_argument("--quarter", required=True, help="power report of the quarter-load run")
parser.add_argument("--idle", required=True, help="power report of the idle run")
parser.add_argument("--max-quarter-percent", type=float, default=40.0)
parser.add_argument("--max-idle-percent", type=float, default=15.0)
parser.add_argument("--min-annotated-percent", type=float, default=95.0)
parser.add_argument("--max-quarter-pj", type=float, default=12.9)
parser.add_argument("--max-idle-pj", type=float, default=2.9)
parser.add_argument("--run0", help="run 0's figures (JSON with quarter_mw)")
parser.add_argument("--run0-period-ns", type=float, help="run 0's clock period, where its figures name none")
parser.add_argument("--record", help="write this layout's figures as run 0's (JSON), and judge nothing")
parser.add_argument("--max-quarter-of-run0-percent", type=float, default=90.0)
arguments = parser.parse_args()

if arguments.period_ns <= 0.0:
    sys.exit(f"FAIL power_ratios: a period of {arguments.period_ns:g} ns")
failures = []


# standard-cell power of one report: the total less macros and pads
def cell_power(name, path):
    text = open(path).read()
    groups = {group: [float(value) for value in values] for group, *values in GROUP_LINE.findall(text)}
    missing = {"Total", "Macro", "Pad"} - set(groups)
    if missing:
        sys.exit(f"FAIL power_ratios: {path} has no {', '.join(sorted(missing))} power")
    counts = {source: int(count) for source, count in ANNOTATION_LINE.findall(text)}
    pins = sum(counts.values())
    annotated = 100.0 * (pins - counts.get("unannotated", 0)) / pins if pins else 0.0
    if annotated < arguments.min_annotated_percent:
        failures.append(f"the {name} run gives the activity of {annotated:.1f}% of the pins")
    total = groups["Total"][3]
    macros = groups["Macro"][3] + groups["Pad"][3]
    return total - macros, macros, annotated


full, full_macros, full_annotated = cell_power("full-load", arguments.full)
quarter, quarter_macros, quarter_annotated = cell_power("quarter-load", arguments.quarter)
idle, idle_macros, idle_annotated = cell_power("idle", arguments.idle)
if full <= 0.0:
    sys.exit("FAIL power_ratios: the full-load run gives no standard-cell power")

# run 0's figures, recorded from its layout
if arguments.record:
    figures = {"generated_by": "scripts/power_ratios.py --record", "period_ns": arguments.period_ns,
               "full_mw": round(1e3 * full, 3), "quarter_mw": round(1e3 * quarter, 3), "idle_mw": round(1e3 * idle, 3)}
    with open(arguments.record, "w") as out:
        json.dump(figures, out, indent=2)
        out.write("\n")
    print(json.dumps(figures))
    sys.exit(0)

# run 0's quarter-load energy a cycle
if not arguments.run0:
    sys.exit("FAIL power_ratios: no run 0 figures given (--run0)")
run0_quarter_pj = None
try:
    run0 = json.load(open(arguments.run0))
    run0_period_ns = float(run0.get("period_ns", arguments.run0_period_ns))
    run0_quarter_pj = float(run0["quarter_mw"]) * run0_period_ns
except (OSError, ValueError, KeyError, TypeError) as error:
    failures.append(f"run 0's quarter-load energy can't be read from {arguments.run0} "
                    f"with the period {arguments.run0_period_ns}: {error!r}")
if run0_quarter_pj is not None and run0_quarter_pj <= 0.0:
    failures.append(f"run 0's quarter-load energy from {arguments.run0} is {run0_quarter_pj:g} pJ")
    run0_quarter_pj = None

# Power in mW times the period in ns gives the energy a cycle in pJ.
period = arguments.period_ns
print(f"standard-cell power and energy a cycle at {1e3 * period:.1f} ps")
print(f"{'run':12s} {'power (mW)':>10s} {'energy (pJ)':>11s} {'limit (pJ)':>10s} {'macros (mW)':>11s} "
      f"{'annotated':>9s} {'of full':>7s} {'limit':>5s}")
print(f"{'full load':12s} {1e3 * full:10.3f} {1e3 * full * period:11.3f} {'':>10s} {1e3 * full_macros:11.3f} "
      f"{full_annotated:8.1f}% {100.0:6.1f}%")
for name, power, macros, annotated, limit, limit_pj in (
        ("quarter load", quarter, quarter_macros, quarter_annotated, arguments.max_quarter_percent,
         arguments.max_quarter_pj),
        ("idle", idle, idle_macros, idle_annotated, arguments.max_idle_percent, arguments.max_idle_pj)):
    percent = 100.0 * power / full
    energy = 1e3 * power * period
    print(f"{name:12s} {1e3 * power:10.3f} {energy:11.3f} {limit_pj:10.1f} {1e3 * macros:11.3f} "
          f"{annotated:8.1f}% {percent:6.1f}% {limit:4g}%")
    if percent > limit:
        failures.append(f"{name} standard-cell power is {percent:.1f}% of full load, above {limit:g}%")
    if energy > limit_pj:
        failures.append(f"{name} standard-cell energy is {energy:.3f} pJ a cycle, above {limit_pj:g} pJ")
if run0_quarter_pj is not None:
    percent = 100.0 * 1e3 * quarter * period / run0_quarter_pj
    print(f"quarter load is {percent:.1f}% of run 0's {run0_quarter_pj:.3f} pJ a cycle "
          f"(limit {arguments.max_quarter_of_run0_percent:g}%)")
    if percent > arguments.max_quarter_of_run0_percent:
        failures.append(f"quarter-load standard-cell energy is {percent:.1f}% of run 0's, "
                        f"above {arguments.max_quarter_of_run0_percent:g}%")

for failure in failures:
    print(f"FAIL power_ratios: {failure}")
sys.exit(1 if failures else 0)
