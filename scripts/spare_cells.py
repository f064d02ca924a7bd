import re
import sys

# A register is skipped as a spare only when it is named spare_ and its
# clock pin is driven by a TIELO cell. Either half alone is a finding, so a
# spare that was wired into the design, or a design register that lost its
# clock, can never hide behind the other half.
SPARE_PREFIX = "spare_"
REGISTER = re.compile(r"^(ASYNC_DFF|DFF|SDF|DHL|DLL|ICG)\w*_ASAP7_75t_\w+$")
TIE_LOW = re.compile(r"^TIELO\w*_ASAP7_75t_\w+$")
OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}


def is_spare_name(name):
    return name.lstrip("\\").startswith(SPARE_PREFIX)


def read_used(path):
    """Spares that a metal-only ECO took into the design, one name a line."""
    if not path:
        return set()
    names = {line.strip() for line in open(path) if line.strip() and not line.startswith("#")}
    wrong = sorted(name for name in names if not is_spare_name(name))
    if wrong:
        sys.exit(f"{path}: not spare names: {', '.join(wrong)}")
    return names


def judge(registers, driver_cell, used=frozenset()):
    """Skipped spares and findings of (name, cell, clock net) registers.

    driver_cell(net) gives the cell that drives the net, or None. A spare
    that a metal-only ECO used is a register of the design, which must have
    a clock."""
    skipped = []
    findings = []
    for name, cell, net in registers:
        tied = net is not None and bool(TIE_LOW.match(driver_cell(net) or ""))
        named = is_spare_name(name)
        if name.lstrip("\\") in used or name in used:
            if tied or net is None:
                findings.append(f"{name} ({cell}) is a used spare, but its clock is tied low or open")
            continue
        if named and tied:
            skipped.append((name, cell))
        elif named:
            where = f"on {net}" if net is not None else "open"
            findings.append(f"{name} ({cell}) is named as a spare, but its clock is {where}, not tied low")
        elif tied:
            findings.append(f"{name} ({cell}) has its clock tied low on {net}, but is not named as a spare")
    return skipped, findings


def read_netlist(path, top="skd_top"):
    """Instances of the top module, the driver of each net and the assigns."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", text, flags=re.S)
    module = re.search(rf"\bmodule\s+{top}\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        sys.exit(f"no module {top} in {path}")
    body = module.group(1)
    instances = {}
    driver = {}
    for cell, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\)\s*;", body, re.S | re.M):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        connections = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins)}
        instances[name] = (cell, connections)
        for pin, net in connections.items():
            if pin in OUTPUTS and net:
                driver[net] = (name, pin)
    aliases = {left.strip(): right.strip()
               for left, right in re.findall(r"\bassign\s+([^=;]+?)\s*=\s*([^;]+?)\s*;", body)}
    return instances, driver, aliases


def netlist_spares(instances, driver, aliases, used=frozenset()):
    """Skipped spares and findings of a netlist read by read_netlist."""
    def driver_cell(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        if net not in driver:
            return None
        return instances[driver[net][0]][0]

    registers = [(name, cell, connections.get("CLK") or None)
                 for name, (cell, connections) in instances.items() if REGISTER.match(cell)]
    return judge(registers, driver_cell, used)
