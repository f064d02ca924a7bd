#!/usr/bin/env python3
import argparse
import os
import re
import sys

STRNAME = b"\x06"
SNAME = b"\x12"
ENDLIB = b"\x04"


def gds_records(path):
    data = open(path, "rb").read()
    position = 0
    while position < len(data):
        length = int.from_bytes(data[position:position + 2], "big")
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: broken record at byte {position}")
        record = data[position:position + length]
        yield record
        position += length
        if record[2:3] == ENDLIB:
            break
    # padding after the end of the library
    if position < len(data):
        yield data[position:]


def gds_string(kind, text):
    body = text.encode("ascii")
    if len(body) % 2:
        body += b"\0"
    return (4 + len(body)).to_bytes(2, "big") + kind + b"\x06" + body


def rename_gds(source, target, old, new):
    renamed = 0
    with open(target, "wb") as written:
        for record in gds_records(source):
            kind = record[2:3]
            if kind in (STRNAME, SNAME) and record[4:].rstrip(b"\0") == old.encode("ascii"):
                record = gds_string(kind, new)
                renamed += 1
            written.write(record)
    return renamed


# lines that name the macro, by kind of file
STATEMENTS = {
    ".v": [r"^(\s*module\s+){old}(\b)"],
    ".lef": [r"^(MACRO\s+){old}(\s*)$", r"^(\s*FOREIGN\s+){old}(\s)", r"^(END\s+){old}(\s*)$"],
    ".spef": [r'^(\*DESIGN\s+"?){old}("?\s*)$'],
    ".lib": [r'^(\s*library\s*\(\s*"?){old}(\w*"?\s*\))', r'^(\s*cell\s*\(\s*"?){old}("?\s*\))'],
    ".sdc": [r"^(current_design\s+){old}(\s*)$"],
    ".rpt": [r"^(Power of ){old}(,)"],
}


def rename_text(source, target, old, new):
    kind = os.path.splitext(source)[1]
    if kind not in STATEMENTS:
        raise ValueError(f"{source}: no rule to rename a {kind} file")
    patterns = [re.compile(pattern.format(old=re.escape(old))) for pattern in STATEMENTS[kind]]
    renamed = 0
    with open(source) as read, open(target, "w") as written:
        for line in read:
            for pattern in patterns:
                line, count = pattern.subn(lambda found: found.group(1) + new + found.group(2), line, count=1)
                renamed += count
            written.write(line)
    return renamed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", help="the module's name in the view")
    parser.add_argument("new", help="the macro's own name")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()
    if args.source.endswith(".gds"):
        renamed = rename_gds(args.source, args.target, args.old, args.new)
    else:
        renamed = rename_text(args.source, args.target, args.old, args.new)
    if not renamed:
        sys.exit(f"views_rename.py: {args.source} does not name {args.old}")
    print(f"{args.target}: {renamed} names of {args.old} changed to {args.new}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        sys.exit(f"views_rename.py: {error}")
