#!/usr/bin/env python3

import argparse
import fnmatch
import re
import sys

# Each kind of finding and the sign-off check whose pending row excuses it.
CHECKS = {
    "spares": "constrained",
    "unmatched": "sdc",
    "constraints": "constrained",
    "macros": "macros",
    "supplies": "grid",
    "unrouted": "routing",
    "drc": "routing",
    "setup": "slack",
    "hold": "slack",
}


class CheckError(Exception):
    pass


def read_report(path):
    counts = {}
    items = {}
    slacks = []
    skipped = None
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 2)
            if not words:
                continue
            if words[0] == "count" and len(words) == 3:
                counts[words[1]] = int(words[2])
            elif words[0] == "item" and len(words) == 3:
                items.setdefault(words[1], []).append(words[2].strip())
            elif words[0] == "slack":
                slacks.append(line.strip())
            elif words[0] == "skipped" and len(words) == 3 and words[1] == "spares":
                skipped = int(words[2])
    missing = [kind for kind in CHECKS if kind != "drc" and kind not in counts]
    if missing:
        raise CheckError("%s has no count of %s" % (path, ", ".join(missing)))
    if skipped is None:
        raise CheckError("%s does not say how many spares it skipped" % path)
    for kind, count in counts.items():
        if len(items.get(kind, [])) != count:
            raise CheckError("%s counts %d %s findings but lists %d" % (path, count, kind, len(items.get(kind, []))))
    return counts, items, slacks, skipped


def read_drc(path):
    violations = []
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r"^violation type:\s*(.*?)\s*$\s*srcs:(.*?)$\s*bbox\s*=\s*(.*?)$", text, re.M):
        violations.append("%s at %s" % (match.group(1), match.group(3).strip()))
    if "violation type" in text and not violations:
        raise CheckError("%s lists violations in an unknown form" % path)
    return violations


def read_pending(path, design):
    keys = []
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 1)
            if words and not words[0].startswith("#") and ":" in words[0]:
                name = words[0].split(":")[0]
                if fnmatch.fnmatchcase(design, name):
                    keys.append(words[0].split(":", 1)[1])
    return keys


def pending(keys, check):
    for key in keys:
        parts = key.split(":", 1)
        if parts[0] == check:
            return key
    return None


def main():
    parser = argparse.ArgumentParser(description="Judges the routed layout by the flow's own reports.")
    parser.add_argument("--report", required=True, help="the route checks report")
    parser.add_argument("--drc", required=True, help="the router's violation report")
    parser.add_argument("--pending", required=True, help="the sign-off pending list")
    parser.add_argument("--design", required=True, help="the sign-off configuration's name")
    args = parser.parse_args()

    try:
        counts, items, slacks, skipped = read_report(args.report)
        items["drc"] = read_drc(args.drc)
        counts["drc"] = len(items["drc"])
        keys = read_pending(args.pending, args.design)
    except (OSError, CheckError) as error:
        print("check-route: %s" % error)
        return 1

    for line in slacks:
        print(line)
    print("spare registers with their clocks tied low, skipped: %d" % skipped)
    failed = 0
    for kind, check in CHECKS.items():
        count = counts[kind]
        key = pending(keys, check)
        if count == 0:
            state = "pass"
        elif key:
            state = "pending (%s:%s)" % (args.design, key)
        else:
            state = "FAIL"
            failed += 1
        print("%-12s %6d  %s" % (kind, count, state))
        for item in items.get(kind, [])[:10] if count else []:
            print("    %s" % item)
    if failed:
        print("check-route: %d kinds of finding fail" % failed)
        return 1
    print("check-route: the routed layout passes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
