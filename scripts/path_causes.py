#!/usr/bin/env python3
"""Group the setup paths of a timing report by unit, logic depth and cause.

Reads the report that flow/path_detail.tcl writes (report_checks with fan-out,
load and slew, the worst path of each endpoint) and prints:

- WNS and TNS over the endpoints in the report, with their count;
- the endpoints by start unit, by end unit and by the pair;
- the endpoints by logic depth (cells between the launching register or port
  and the capturing one);
- the endpoints by cause, each path given to the first of these that holds:
  macro (it starts or ends at an SRAM), fan-out (a stage drives 8 pins or
  more and takes a fifth of the data path or more with its wire), wire (the
  wires take a quarter of the data path or more, or a stage of fewer pins
  drives 10 fF or more and takes a fifth), cell delay (the rest);
- the worst paths with each stage (cell, pin, fan-out, load, slew, delay).

A unit is the first module instance of a name (u_weights), or the port.
Exit 1 when the report holds no path where --expect-paths asks for some, or
when a path block can't be read: a report that can't be read is no result.

    path_causes.py REPORT [--worst 10] [--expect-paths]
"""
import argparse
import re
import sys
from collections import defaultdict

ROW = re.compile(
    r"^\s*(?:(?P<fanout>\d+)\s+(?P<cap>-?[\d.]+)\s+)?(?P<slew>-?[\d.]+)\s+(?P<delay>-?[\d.]+)\s+"
    r"(?P<time>-?[\d.]+)\s+(?P<edge>[\^v])\s+(?P<pin>\S+)\s+\((?P<cell>[^)]+)\)\s*$")
SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")
LAUNCH = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock network delay")
FANOUT_PINS = 8
FANOUT_SHARE = 0.20
WIRE_SHARE = 0.25
WIRE_LOAD_FF = 10.0


def unit_of(name):
    first = name.split("/")[0].split(".")[0]
    return first


def is_macro(cell):
    return cell.startswith("fakeram")


def parse(path):
    text = open(path).read()
    blocks = text.split("Startpoint: ")[1:]
    paths = []
    for block in blocks:
        lines = block.splitlines()
        start = lines[0].split()[0]
        end = None
        group = None
        slack = None
        launch = None
        rows = []
        in_data = False
        done = False
        for line in lines:
            if line.startswith("Endpoint: "):
                end = line.split()[1]
            elif line.startswith("Path Group: "):
                group = line.split(":", 1)[1].strip()
            if done:
                m = SLACK.match(line)
                if m:
                    slack = float(m.group(1))
                continue
            m = LAUNCH.match(line)
            if m and launch is None:
                launch = float(m.group(2))
                in_data = True
                continue
            if "input external delay" in line:
                # an input port launches at the clock's arrival plus its budget
                launch = float(line.split("^")[0].split("v ")[0].split()[-1])
                in_data = True
                continue
            if "data arrival time" in line:
                done = True
                continue
            if in_data:
                m = ROW.match(line)
                if m:
                    rows.append(m.groupdict())
                elif line.strip():
                    raise ValueError(f"unread line in the path from {start}: {line!r}")
        if end is None or slack is None or launch is None or not rows:
            raise ValueError(f"path from {start} is incomplete")
        paths.append(classify(start, end, group, slack, launch, rows))
    return paths


def classify(start, end, group, slack, launch, rows):
    arrival = float(rows[-1]["time"])
    data = arrival - launch
    cell_delay = 0.0
    wire = 0.0
    stages = []
    cells = []
    clock_to_q = 0.0
    first_output = True
    for i, r in enumerate(rows):
        delay = float(r["delay"])
        inst = r["pin"].rsplit("/", 1)[0] if "/" in r["pin"] else r["pin"]
        if r["fanout"] is not None:
            if first_output and "/" in r["pin"] and i <= 1:
                clock_to_q = delay
            else:
                cell_delay += delay
            first_output = False
            nxt = float(rows[i + 1]["delay"]) if i + 1 < len(rows) and rows[i + 1]["fanout"] is None else 0.0
            stages.append((r, delay + nxt))
            if "/" in r["pin"] and inst not in cells:
                cells.append(inst)
        else:
            wire += delay
    depth = max(0, len(cells) - 1) if "/" in rows[0]["pin"] else len(cells)
    macro = any(is_macro(r["cell"]) for r in rows)
    worst_fanout = max((int(r["fanout"]) for r, _ in stages), default=0)
    fanout_hit = any(int(r["fanout"]) >= FANOUT_PINS and d >= FANOUT_SHARE * data for r, d in stages)
    load_hit = any(int(r["fanout"]) < FANOUT_PINS and float(r["cap"]) >= WIRE_LOAD_FF and d >= FANOUT_SHARE * data
                   for r, d in stages)
    if macro:
        cause = "macro"
    elif fanout_hit:
        cause = "fan-out"
    elif data > 0 and (wire >= WIRE_SHARE * data or load_hit):
        cause = "wire"
    else:
        cause = "cell delay"
    return {
        "start": start, "end": end, "group": group, "slack": slack, "data": data,
        "cell": cell_delay, "clock_to_q": clock_to_q, "wire": wire, "depth": depth,
        "fanout": worst_fanout, "cause": cause, "rows": rows,
        "start_unit": unit_of(start), "end_unit": unit_of(end),
    }


def table(title, key, paths):
    count = defaultdict(int)
    worst = {}
    total = defaultdict(float)
    for p in paths:
        k = key(p)
        count[k] += 1
        total[k] += min(p["slack"], 0.0)
        worst[k] = min(worst.get(k, p["slack"]), p["slack"])
    print(title)
    print(f"  {'':44s} {'endpoints':>9s} {'worst ps':>9s} {'TNS ps':>10s}")
    for k in sorted(count, key=lambda k: (worst[k], str(k))):
        print(f"  {str(k):44s} {count[k]:9d} {worst[k]:9.1f} {total[k]:10.1f}")
    print()


def depth_bucket(p):
    d = p["depth"]
    low = (d // 5) * 5
    return f"{low:2d}-{low + 4:2d} cells"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--worst", type=int, default=10)
    parser.add_argument("--expect-paths", action="store_true")
    args = parser.parse_args()
    try:
        paths = parse(args.report)
    except (OSError, ValueError) as e:
        sys.exit(f"path_causes: {e}")
    if args.expect_paths and not paths:
        sys.exit(f"path_causes: {args.report} holds no path")
    if not paths:
        print("no path in the report")
        return
    wns = min(p["slack"] for p in paths)
    tns = sum(min(p["slack"], 0.0) for p in paths)
    failing = sum(1 for p in paths if p["slack"] < 0)
    print(f"{len(paths)} endpoints in the report, {failing} with negative slack; WNS {wns:.1f} ps, TNS {tns:.1f} ps")
    print()
    table("by start unit", lambda p: p["start_unit"], paths)
    table("by end unit", lambda p: p["end_unit"], paths)
    table("by start and end unit", lambda p: f"{p['start_unit']} -> {p['end_unit']}", paths)
    table("by logic depth", depth_bucket, paths)
    table("by cause", lambda p: p["cause"], paths)
    print(f"worst {min(args.worst, len(paths))} paths")
    for p in paths[:args.worst]:
        print(f"  slack {p['slack']:.1f} ps, {p['depth']} cells, data path {p['data']:.1f} ps "
              f"(clock to output {p['clock_to_q']:.1f}, cells {p['cell']:.1f}, wires {p['wire']:.1f}), "
              f"cause {p['cause']}")
        print(f"    {p['start']} -> {p['end']}")
        for r in p["rows"]:
            if r["fanout"] is None:
                continue
            print(f"      {r['pin']:58s} {r['cell']:24s} fo {int(r['fanout']):3d} "
                  f"load {float(r['cap']):6.2f} fF slew {float(r['slew']):6.1f} delay {float(r['delay']):6.1f}")
    print()


if __name__ == "__main__":
    main()
