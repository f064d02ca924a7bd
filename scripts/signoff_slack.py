#!/usr/bin/env python3

import argparse
import hashlib
import json
import os
import sys

CHECKS = ("slack", "electrical")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(
        description="Tells from sign-off's slack and electrical run whether the layout needs an ECO round: "
        "exit 0 if not, 1 if it does, 2 if the run can't tell.")
    parser.add_argument("report", help="report.json of the sign-off run")
    parser.add_argument("--def", dest="layout", required=True, help="the routed DEF that the run must have read")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
        layout = digest(args.layout)
    except (OSError, ValueError) as error:
        print("signoff-slack: %s" % error)
        return 2

    inputs = {os.path.normpath(path): value for path, value in report.get("inputs", {}).items()}
    if inputs.get(os.path.normpath(args.layout)) != layout:
        print("signoff-slack: %s was not made from %s as it stands" % (args.report, args.layout))
        return 2

    failed = []
    for name in CHECKS:
        check = report.get("checks", {}).get(name)
        if check is None:
            print("signoff-slack: the run has no %s check" % name)
            return 2
        if check.get("status") not in ("pass", "fail"):
            print("signoff-slack: the %s check ended %s" % (name, check.get("status")))
            return 2
        for item in check.get("items", []):
            if item.get("status") == "fail":
                failed.append("%s %s: %s" % (name, item.get("name"), item.get("text")))
        if check.get("status") == "fail" and not failed:
            failed.append("%s failed without a failing item" % name)

    figures = report.get("figures", {})
    for name in ("setup_slack_ns", "hold_slack_ns"):
        if name in figures:
            print("%s %s" % (name, figures[name]))
    for line in failed:
        print(line)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
