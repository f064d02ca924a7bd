#!/usr/bin/env python3
"""Write the highlight change's patch description from the base netlist.

The metal-only ECO stage maps the description onto named spares of the
routed base. The nets it names (the QN nets of the accumulate centre
register and of the result register) and the pins that move (the inverters
that carry each result bit to the output FIFO, and the scan stitches that
ran through them) are read from the base layout's netlist, so the
description follows the base if it is ever rebuilt. The output is a
generated file: it is committed with this script, and 'make
highlight-description' rewrites it; with --check it fails when the committed
copy differs.

    highlight_eco.py NETLIST OUTPUT [--flags 8] [--check]
"""
import argparse
import re
import sys
from collections import defaultdict

CENTRE = "u_accumulate.centre_1[{}]$_DFFE_PP_"
RESULT = "u_normalize.out_pixel[{}]$_DFFE_PP_"
FLAG_CLOCK = "u_normalize.valid[6]$_SDFF_PP0_"

# flag
# Eight flip-flops of the register cluster beside the normalize valid bits,
# on the same leaf of the ungated clock. A spare flip-flop has QN alone, so
# each flip-flop but the last is followed by an inverter; the last gives the
# inverted flag that the force takes. Each joins a chain after a register of
# the same leaf, since a stitch from another leaf left 8 ps of hold.
NEIGHBOURS = [
    "u_normalize.valid[3]$_SDFF_PP0_", "u_normalize.valid[4]$_SDFF_PP0_",
    "u_normalize.valid[5]$_SDFF_PP0_", "u_normalize.valid[6]$_SDFF_PP0_",
    "u_normalize.valid[7]$_SDFF_PP0_", "u_axis_out.fifo_count[0]$_SDFF_PP0_",
    "u_axis_out.fifo_count[1]$_SDFF_PP0_", "u_axis_out.fifo_count[2]$_SDFF_PP0_",
]
HOPS = ["L61_inv_0", "L61_inv_1", "L63_inv_0", "L63_inv_1", "L55_inv_0", "L55_inv_1", "L72_inv_0"]

# detect
# The flag is the AND of the twelve centre bits, and the register has QN
# alone, so it is the NOR of the twelve QN nets. Those nets also drive the
# stage 2 adders, which keep 49 ps at 666.6 ps on bit 0: OR4s 26 to 35 um
# away took 41 ps of it, so the first ORs come from the two clusters next to
# the register, and only bits 3 to 6 go to a cluster 19 um away.
DETECT = [
    ("first", "or3", "L32", [0, 1, 2]),
    ("last", "or3", "L24", [9, 10, 11]),
    ("upper", "or2", "L24", [7, 8]),
    ("middle", "or4", "L33", [3, 4, 5, 6]),
]

# force
# After the result register, on the way into the output FIFO, the inverters
# that carry each result bit to the FIFO move from the register's QN to QN
# AND the inverted flag. The AND is an AND2, a NAND2 or a NAND3 with two
# inputs joined followed by an inverter, or an inverter and a NOR2 with the
# flag, from the clusters along the FIFO. Two buffers carry the inverted flag,
# since the flip-flop alone gave it 440 ps of slew.
FORCE = {
    1: ("and2", "L73", "north"), 2: ("nand2", "L73", "north"), 11: ("nand3", "L73", "north"),
    3: ("and2", "L56", "south"), 7: ("nand2", "L56", "south"), 10: ("nand3", "L56", "south"),
    4: ("and2", "L46", "south"),
    5: ("nand2", "L74", "north"), 6: ("nor2", "L74", "north"),
    9: ("nand2", "L85", "north"), 8: ("nand2", "L87", "north"),
}

BUFFERS = ("BUF", "INV", "HB")


def read_netlist(path):
    text = open(path).read()
    cells = {}
    pins = defaultdict(list)
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            net = net.strip().lstrip("\\").strip()
            connections[pin] = net
            pins[net].append((name, cell, pin))
        cells[name] = (cell, connections)
    return cells, pins


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--flags", type=int, default=8,
                        help="flag flip-flops from the centre register to the force (8 for the change)")
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()
    if not 1 <= args.flags <= 8:
        sys.exit("highlight_eco: --flags must be 1 to 8")

    cells, pins = read_netlist(args.netlist)

    def net(instance, pin):
        if instance not in cells:
            sys.exit(f"highlight_eco: {args.netlist} has no instance {instance}")
        connections = cells[instance][1]
        if pin not in connections:
            sys.exit(f"highlight_eco: {instance} has no net on {pin}")
        return connections[pin]

    def stitches(start):
        found = []
        pending = [(start, 0)]
        while pending:
            current, depth = pending.pop()
            for instance, cell, pin in pins.get(current, []):
                if pin == "SI":
                    found.append(instance)
                elif pin == "A" and cell.startswith(BUFFERS) and depth < 6:
                    pending.append((net(instance, "Y"), depth + 1))
        return found

    centre = [net(CENTRE.format(bit), "QN") for bit in range(12)]
    result = [net(RESULT.format(bit), "QN") for bit in range(12)]
    for name in NEIGHBOURS + [FLAG_CLOCK]:
        net(name, "CLK")

    lines = []
    put = lines.append
    put("# generated by scripts/highlight_eco.py from the base layout's netlist")
    put("# (make highlight-description); do not edit")
    put("#")
    put("# statements, one a line:")
    put("#   gate NAME KIND [spare INSTANCE]")
    put("#   register NAME [spare INSTANCE]")
    put("#   connect NAME PIN NET")
    put("#   output NAME PIN NEW_NET")
    put("#   move NET INSTANCE/PIN...  (NET new or existing)")
    put("#   data NAME NET")
    put("#   clock NAME like INSTANCE")
    put("#   scan_enable NAME like INSTANCE")
    put("#   chain NAME after INSTANCE")
    put("")

    put("# detect")
    for name, kind, cluster, bits in DETECT:
        put(f"gate detect_{name} {kind} spare spare_{cluster}_{kind}_0")
        for pin, bit in zip("ABCD", bits):
            put(f"connect detect_{name} {pin} {centre[bit]}")
        put(f"output detect_{name} Y clip_detect_{name}")
    put("gate detect_outer or3 spare spare_L43_or3_0")
    for pin, name in zip("ABC", ["first", "last", "upper"]):
        put(f"connect detect_outer {pin} clip_detect_{name}")
    put("output detect_outer Y clip_detect_outer")
    put("gate detect nor2 spare spare_L33_nor2_0")
    put("connect detect A clip_detect_outer")
    put("connect detect B clip_detect_middle")
    put("output detect Y clip_flag_0")
    put("")

    put("# flag")
    last = args.flags
    for stage in range(1, last + 1):
        put(f"register flag_{stage} spare spare_R11_flop_{stage - 1}")
        put(f"data flag_{stage} clip_flag_{stage - 1}")
        put(f"clock flag_{stage} like {escape(FLAG_CLOCK)}")
        put(f"scan_enable flag_{stage} like {escape(NEIGHBOURS[stage - 1])}")
        put(f"chain flag_{stage} after {escape(NEIGHBOURS[stage - 1])}")
        put(f"output flag_{stage} QN clip_flag_{stage}_n")
        if stage < last:
            put(f"gate hop_{stage} inv spare spare_{HOPS[stage - 1]}")
            put(f"connect hop_{stage} A clip_flag_{stage}_n")
            put(f"output hop_{stage} Y clip_flag_{stage}")
        put("")
    put(f"gate flag_south buf4 spare spare_L56_buf4_0")
    put(f"connect flag_south A clip_flag_{last}_n")
    put(f"output flag_south Y clip_flag_{last}_n_south")
    put("gate flag_north buf4 spare spare_L74_buf4_0")
    put(f"connect flag_north A clip_flag_{last}_n")
    put(f"output flag_north Y clip_flag_{last}_n_north")
    put(f"gate hop_{last} inv spare spare_L85_inv_1")
    put(f"connect hop_{last} A clip_flag_{last}_n_north")
    put(f"output hop_{last} Y clip_flag_{last}")
    put("")

    def loads(bit):
        moved = [f"{instance}/{pin}" for instance, cell, pin in pins[result[bit]] if pin not in ("QN", "SI")]
        for reference in moved:
            instance = reference.rsplit("/", 1)[0]
            if not cells[instance][0].startswith("INV") or not reference.endswith("/A"):
                sys.exit(f"highlight_eco: {reference} on {result[bit]} is no inverter input")
        return " ".join(escape(reference) for reference in moved)

    put("# force")
    for bit in range(1, 12):
        kind, cluster, side = FORCE[bit]
        flag = f"clip_flag_{last}_n_{side}"
        if kind == "and2":
            put(f"gate force_{bit} and2 spare spare_{cluster}_and2_0")
            put(f"connect force_{bit} A {result[bit]}")
            put(f"connect force_{bit} B {flag}")
            put(f"output force_{bit} Y clip_pixel_{bit}_n")
        elif kind in ("nand2", "nand3"):
            put(f"gate force_{bit} {kind} spare spare_{cluster}_{kind}_0")
            put(f"connect force_{bit} A {result[bit]}")
            if kind == "nand3":
                put(f"connect force_{bit} B {result[bit]}")
                put(f"connect force_{bit} C {flag}")
            else:
                put(f"connect force_{bit} B {flag}")
            put(f"output force_{bit} Y clip_pixel_{bit}")
            inverter = "inv_0" if kind == "nand2" else "inv_1"
            put(f"gate force_{bit}_n inv spare spare_{cluster}_{inverter}")
            put(f"connect force_{bit}_n A clip_pixel_{bit}")
            put(f"output force_{bit}_n Y clip_pixel_{bit}_n")
        else:
            put(f"gate result_{bit} inv spare spare_{cluster}_inv_1")
            put(f"connect result_{bit} A {result[bit]}")
            put(f"output result_{bit} Y clip_result_{bit}")
            put(f"gate force_{bit} nor2 spare spare_{cluster}_nor2_0")
            put(f"connect force_{bit} A clip_result_{bit}")
            put(f"connect force_{bit} B clip_flag_{last}")
            put(f"output force_{bit} Y clip_pixel_{bit}_n")
        put(f"move clip_pixel_{bit}_n {loads(bit)}")
    put("")

    # Each result register but bit 4 passes its chain on through two of the
    # inverters that now carry the forced bit, so the next register's SI moves
    # back onto QN, the polarity that the inverter pair gave it.
    put("# scan stitches")
    moved = 0
    for bit in range(12):
        for follower in stitches(result[bit]):
            direct = any(pin == "SI" and instance == follower for instance, cell, pin in pins[result[bit]])
            if not direct:
                put(f"move {result[bit]} {escape(follower)}/SI")
                moved += 1
    if moved == 0:
        sys.exit("highlight_eco: no scan stitch runs through the result's inverters")
    put("")

    # Bit 0 of an unflagged result is cleared when bits 11 to 1 are all set,
    # and set when flagged: its new QN is NOR(flag, NOR(QN, all ones)), where
    # all ones is the NOR of the ORs of QN 11 to 1.
    put("# clamp")
    for name, kind, cluster, bits in [("high", "or4", "L56", [11, 10, 9, 8]), ("middle", "or4", "L73", [7, 6, 5, 4]),
                                      ("low", "or4", "L46", [3, 2, 1, 1])]:
        put(f"gate clamp_{name} {kind} spare spare_{cluster}_{kind}_0")
        for pin, bit in zip("ABCD", bits):
            put(f"connect clamp_{name} {pin} {result[bit]}")
        put(f"output clamp_{name} Y clip_zeros_{name}")
    put("gate clamp_ones nor3 spare spare_L56_nor3_0")
    for pin, name in zip("ABC", ["high", "middle", "low"]):
        put(f"connect clamp_ones {pin} clip_zeros_{name}")
    put("output clamp_ones Y clip_all_ones")
    put("gate clamp nor2 spare spare_L56_nor2_0")
    put(f"connect clamp A {result[0]}")
    put("connect clamp B clip_all_ones")
    put("output clamp Y clip_result_0")
    put("gate force_0 nor2 spare spare_L73_nor2_0")
    put("connect force_0 A clip_result_0")
    put(f"connect force_0 B clip_flag_{last}")
    put("output force_0 Y clip_pixel_0_n")
    put(f"move clip_pixel_0_n {loads(0)}")
    put("")

    text = "\n".join(lines) + "\n"
    if args.check:
        try:
            old = open(args.output).read()
        except OSError as error:
            sys.exit(f"highlight_eco: {error}")
        if old != text:
            sys.exit(f"highlight_eco: {args.output} differs from what {args.netlist} gives; run make highlight-description")
        print(f"highlight_eco: {args.output} matches {args.netlist}")
    else:
        with open(args.output, "w") as handle:
            handle.write(text)
        print(f"highlight_eco: wrote {args.output}")


if __name__ == "__main__":
    main()
