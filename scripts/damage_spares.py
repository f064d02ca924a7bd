import argparse
import re
import sys

from spare_cells import SPARE_PREFIX, is_spare_name

# Deliberately damaged copies of a netlist or a DEF that hold spares, on
# which the own checks must fail.
NETLIST_INSTANCE = re.compile(r"^(\s*)(\w+)(\s+)(\\\S+|[\w$]+)(\s*\()(.*?)(\)\s*;)", re.M | re.S)
DEF_STATEMENT = r"^\s*- (\S+)\s.*?;[ \t]*\n"


def fail(message):
    sys.exit(f"damage_spares: {message}")


def section(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.M | re.S)
    if not match:
        fail(f"the DEF has no {name} section")
    return match


def replace_section(text, name, statements):
    match = section(text, name)
    body = "".join(statements)
    return text[:match.start()] + f"{name} {len(statements)} ;\n{body}END {name}\n" + text[match.end():]


def def_statements(text, name):
    body = section(text, name).group(2)
    statements = [match.group(0) for match in re.finditer(DEF_STATEMENT, body, re.M | re.S)]
    if "".join(statements) != body:
        fail(f"the DEF's {name} section holds lines that are not statements")
    return statements


def connection(instance, pin):
    return re.compile(rf"\(\s*{re.escape(instance)}\s+{re.escape(pin)}\s*\)")


# netlist

def netlist_rename(text, instance, new_name):
    pattern = re.compile(rf"(?<![\w\\$]){re.escape(instance)}(?=\s*\()")
    text, count = pattern.subn(new_name, text)
    if count != 1:
        fail(f"{count} instances named {instance}, expected 1")
    return text


def netlist_clock_to_design(text, instance):
    spare = None
    clock = None
    for match in NETLIST_INSTANCE.finditer(text):
        cell, name, pins = match.group(2), match.group(4), match.group(6)
        if name == instance:
            spare = match
        elif clock is None and cell.startswith("SDF") and not is_spare_name(name):
            found = re.search(r"\.CLK\(\s*([^()]+?)\s*\)", pins)
            if found:
                clock = (name, found.group(1))
    if spare is None:
        fail(f"no instance {instance}")
    if clock is None:
        fail("no design flip-flop with a clock")
    pins, count = re.subn(r"\.CLK\(\s*[^()]*?\s*\)", f".CLK({clock[1]})", spare.group(6))
    if count != 1:
        fail(f"{instance} has {count} CLK pins")
    return text[:spare.start(6)] + pins + text[spare.end(6):], clock


# DEF

def def_rename(text, instance, new_name):
    pattern = re.compile(rf"(?<=[\s(]){re.escape(instance)}(?=\s)")
    text, count = pattern.subn(new_name, text)
    if count == 0:
        fail(f"the DEF has no {instance}")
    return text


def def_clock_to_design(text, instance):
    components = def_statements(text, "COMPONENTS")
    design = sorted(statement.split()[1] for statement in components
                    if statement.split()[2].startswith("SDF") and not is_spare_name(statement.split()[1]))
    if not design:
        fail("no design flip-flop in the DEF")
    nets = def_statements(text, "NETS")
    spare_pin = connection(instance, "CLK")
    design_pin = connection(design[0], "CLK")
    tie = [index for index, statement in enumerate(nets) if spare_pin.search(statement)]
    clock = [index for index, statement in enumerate(nets) if design_pin.search(statement)]
    if len(tie) != 1 or len(clock) != 1:
        fail(f"{len(tie)} nets hold {instance} CLK and {len(clock)} hold {design[0]} CLK, expected 1 each")
    nets[tie[0]] = spare_pin.sub("", nets[tie[0]], count=1)
    name = nets[clock[0]].split()[1]
    nets[clock[0]] = nets[clock[0]].replace(f"- {name} ", f"- {name} ( {instance} CLK ) ", 1)
    return replace_section(text, "NETS", nets), (design[0], name)


def def_remove_cluster(text, cluster):
    prefix = f"{SPARE_PREFIX}{cluster}_"
    components = def_statements(text, "COMPONENTS")
    kept = [statement for statement in components if not statement.split()[1].startswith(prefix)]
    removed = {statement.split()[1] for statement in components} - {statement.split()[1] for statement in kept}
    if not removed:
        fail(f"the DEF has no cell of cluster {cluster}")
    text = replace_section(text, "COMPONENTS", kept)
    nets = []
    for statement in def_statements(text, "NETS"):
        statement = re.sub(rf"\(\s*{re.escape(prefix)}\S+\s+\S+\s*\)", "", statement)
        if statement.split()[1].startswith(prefix):
            continue
        nets.append(statement)
    return replace_section(text, "NETS", nets), len(removed)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input", help="a netlist (.v) or a DEF (.def)")
    parser.add_argument("output")
    damage = parser.add_mutually_exclusive_group(required=True)
    damage.add_argument("--untie", metavar="SPARE", help="move the spare's clock onto a design flip-flop's clock net")
    damage.add_argument("--misname", metavar="SPARE", help="take the spare_ prefix off the spare's name")
    damage.add_argument("--remove-cluster", metavar="CLUSTER", help="remove every cell of the cluster (DEF only)")
    arguments = parser.parse_args()

    text = open(arguments.input).read()
    is_def = arguments.input.endswith(".def")
    if not is_def and not arguments.input.endswith(".v"):
        fail(f"{arguments.input} is neither a netlist nor a DEF")

    if arguments.untie:
        if is_def:
            text, (flop, net) = def_clock_to_design(text, arguments.untie)
        else:
            text, (flop, net) = netlist_clock_to_design(text, arguments.untie)
        change = f"clock of {arguments.untie} moved onto {net}, the clock of {flop}"
    elif arguments.misname:
        if not arguments.misname.startswith(SPARE_PREFIX):
            fail(f"{arguments.misname} is not a spare")
        new_name = arguments.misname[len(SPARE_PREFIX):]
        text = (def_rename if is_def else netlist_rename)(text, arguments.misname, new_name)
        change = f"{arguments.misname} renamed {new_name}"
    else:
        if not is_def:
            fail("a cluster is removed from a DEF only")
        text, count = def_remove_cluster(text, arguments.remove_cluster)
        change = f"{count} cells of cluster {arguments.remove_cluster} removed"

    open(arguments.output, "w").write(text)
    print(f"{arguments.output}: {change}")


if __name__ == "__main__":
    main()
