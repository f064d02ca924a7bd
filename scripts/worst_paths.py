#!/usr/bin/env python3
"""Print the worst paths of a timing report as a table for a run record.

Reads a report_checks report (sign-off's timing/MODE/CORNER/setup.rpt or
hold.rpt, or the flow's), takes each path's start point, end point, path
group, data arrival and slack, and prints the N paths of least slack as an
RST table, in ps (--unit-ns for a report in ns, as sign-off's are). Paths of the groups given by --skip-group are left out
(such as the reset paths that a max_delay bounds). Exit 1 on a path block
without a slack or an end point, or when no path remains.

    worst_paths.py REPORT [--count 5] [--skip-group "path delay"]
"""
import argparse
import re
import sys

SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")
ARRIVAL = re.compile(r"^\s*(-?[\d.]+)\s+data arrival time")


def parse(path):
    text = open(path).read()
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        lines = block.splitlines()
        start = lines[0].split()[0]
        end = group = slack = arrival = None
        for line in lines:
            if line.startswith("Endpoint: "):
                end = line.split()[1]
            elif line.startswith("Path Group: "):
                group = line.split(":", 1)[1].strip()
            elif arrival is None and ARRIVAL.match(line):
                arrival = float(ARRIVAL.match(line).group(1))
            elif SLACK.match(line):
                slack = float(SLACK.match(line).group(1))
                break
        if end is None or slack is None or arrival is None:
            raise ValueError(f"path from {start} has no end point, arrival or slack")
        paths.append((slack, start, end, group, arrival))
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--skip-group", action="append", default=[])
    parser.add_argument("--unit-ns", action="store_true", help="the report is in ns")
    args = parser.parse_args()
    try:
        paths = parse(args.report)
    except (OSError, ValueError) as e:
        sys.exit(f"worst_paths: {e}")
    scale = 1000.0 if args.unit_ns else 1.0
    paths = sorted(p for p in paths if p[3] not in args.skip_group)
    if not paths:
        sys.exit(f"worst_paths: no path left in {args.report}")
    rows = [(f"{p[0] * scale:+.1f}", p[1], p[2], p[3], f"{p[4] * scale:.1f}") for p in paths[:args.count]]
    heads = ("Slack (ps)", "Start point", "End point", "Group", "Arrival (ps)")
    widths = [max(len(h), *(len(r[i]) for r in rows)) for i, h in enumerate(heads)]
    rule = "  ".join("=" * w for w in widths)
    print(rule)
    print("  ".join(h.ljust(w) for h, w in zip(heads, widths)).rstrip())
    print(rule)
    for r in rows:
        print("  ".join(c.ljust(w) for c, w in zip(r, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
