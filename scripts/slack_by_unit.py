#!/usr/bin/env python3
"""Setup slack of the register endpoints by RTL unit, from sign-off's timing tables."""

import argparse
import collections
import sys

BINS = [0.010, 0.020, 0.030, 0.050]


def unit_of(pin):
    name = pin.split("/")[0].replace("\\", "")
    return name.split(".")[0] if name.startswith("u_") else "top"


def read_slacks(path):
    worst = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack" or fields[1] != "max" or fields[2] != "setup":
            continue
        if len(fields) < 6:
            sys.exit(f"{path}: a slack line without its endpoint: {line.strip()}")
        endpoint = fields[5]
        if "/" not in endpoint:
            continue
        slack = float(fields[4])
        worst[endpoint] = min(slack, worst.get(endpoint, slack))
    if not worst:
        sys.exit(f"{path}: no setup slack of a register endpoint")
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+", help="NAME=sta.tsv of the functional mode at SS")
    args = parser.parse_args()

    points = []
    for entry in args.tables:
        name, _, path = entry.partition("=")
        points.append((name, read_slacks(path)))

    units = sorted({unit_of(pin) for _, slacks in points for pin in slacks})
    labels = ["< 10", "10-20", "20-30", "30-50", ">= 50"]
    for name, slacks in points:
        print(f"{name}: endpoints by setup slack (ps) at SS, and the worst")
        print(f"{'unit':22s} " + " ".join(f"{label:>7s}" for label in labels) + f" {'worst':>8s}")
        totals = collections.Counter()
        for unit in units:
            values = [slack for pin, slack in slacks.items() if unit_of(pin) == unit]
            if not values:
                continue
            counts = collections.Counter()
            for slack in values:
                index = next((i for i, bound in enumerate(BINS) if slack < bound), len(BINS))
                counts[index] += 1
                totals[index] += 1
            print(f"{unit:22s} " + " ".join(f"{counts[i]:7d}" for i in range(len(labels)))
                  + f" {1000 * min(values):8.1f}")
        print(f"{'all':22s} " + " ".join(f"{totals[i]:7d}" for i in range(len(labels)))
              + f" {1000 * min(slacks.values()):8.1f}")
        print()


if __name__ == "__main__":
    main()
