import re


def expand(name, width):
    if width is None:
        return [name]
    high, low = width
    step = 1 if high >= low else -1
    return [f"{name}[{bit}]" for bit in range(low, high + step, step)]


def bus(name):
    found = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if found:
        return found.group(1), int(found.group(2))
    return name, None


def widths(ports):
    buses = {}
    for name, direction in ports.items():
        base, bit = bus(name)
        entry = buses.setdefault(base, [direction, set()])
        if entry[0] != direction:
            entry[0] = "mixed"
        entry[1].add(bit)
    return {base: (direction, len(bits)) for base, (direction, bits) in buses.items()}


def verilog_ports(path, top):
    text = open(path).read()
    found = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not found:
        raise ValueError(f"{path}: no module {top}")
    body = re.sub(r"//[^\n]*|/\*.*?\*/", "", found.group(1), flags=re.S)
    ports = {}
    declaration = re.compile(r"\b(input|output|inout)\b\s*(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]*);")
    for match in declaration.finditer(body):
        direction = match.group(1)
        width = (int(match.group(3)), int(match.group(4))) if match.group(2) else None
        for name in match.group(5).split(","):
            name = name.strip().lstrip("\\").strip()
            if name:
                for bit in expand(name, width):
                    ports[bit] = direction
    if not ports:
        raise ValueError(f"{path}: module {top} declares no ports")
    return ports


def lef_ports(path, macro):
    ports = {}
    shapes = []
    obstructions = []
    size = None
    state = None
    pin = None
    layer = None
    in_macro = False
    for line in open(path):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            in_macro = words[1] == macro
            continue
        if not in_macro:
            continue
        if key == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = words[1]
            state = "pin"
            ports[pin] = {"direction": None, "use": "SIGNAL"}
        elif key == "DIRECTION" and state == "pin":
            ports[pin]["direction"] = words[1].lower()
        elif key == "USE" and state == "pin":
            ports[pin]["use"] = words[1]
        elif key == "OBS":
            state = "obs"
        elif key == "LAYER":
            layer = words[1]
        elif key in ("RECT", "POLYGON"):
            values = [float(word) for word in words[1:] if word not in (";", "MASK") and not word.startswith("MASK")]
            if key == "POLYGON":
                xs = values[0::2]
                ys = values[1::2]
                values = [min(xs), min(ys), max(xs), max(ys)]
            box = tuple(values[-4:])
            if state == "pin":
                shapes.append((pin, layer, box))
            elif state == "obs":
                obstructions.append((layer, box))
        elif key == "END" and len(words) > 1 and words[1] != ";":
            if state == "pin" and words[1] == pin:
                state = None
            elif words[1] == macro:
                in_macro = False
        elif key == "END" and state == "obs":
            state = None
    if size is None:
        raise ValueError(f"{path}: no macro {macro}")
    return size, ports, shapes, obstructions


def liberty_ports(path, cell):
    text = open(path).read()
    found = re.search(r"\bcell\s*\(\s*\"?" + re.escape(cell) + r"\"?\s*\)\s*\{", text)
    if not found:
        raise ValueError(f"{path}: no cell {cell}")
    ports = {}
    depth = 1
    position = found.end()
    group = re.compile(r"\b(pin|bus)\s*\(\s*\"?([^\"\)]+)\"?\s*\)\s*\{|[{}]|\bdirection\s*:\s*\"?(\w+)\"?\s*;|\bbus_type\s*:\s*\"?(\w+)\"?\s*;")
    stack = []
    types = bus_types(text)
    while depth and position < len(text):
        match = group.search(text, position)
        if not match:
            break
        position = match.end()
        token = match.group(0)
        if match.group(1):
            depth += 1
            stack.append([match.group(1), match.group(2).strip(), depth, None, None])
        elif token == "{":
            depth += 1
        elif token == "}":
            if stack and stack[-1][2] == depth:
                kind, name, _, direction, bus_type = stack.pop()
                record(ports, stack, kind, name, direction, bus_type, types)
            depth -= 1
        elif match.group(3) and stack:
            stack[-1][3] = match.group(3)
        elif match.group(4) and stack:
            stack[-1][4] = match.group(4)
    if not ports:
        raise ValueError(f"{path}: cell {cell} has no pins")
    return ports


def bus_types(text):
    types = {}
    for match in re.finditer(r"\btype\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", text):
        body = match.group(2)
        start = re.search(r"bit_from\s*:\s*(\d+)", body)
        end = re.search(r"bit_to\s*:\s*(\d+)", body)
        if start and end:
            types[match.group(1)] = (int(start.group(1)), int(end.group(1)))
    return types


def record(ports, stack, kind, name, direction, bus_type, types):
    if kind == "bus":
        if bus_type not in types:
            raise ValueError(f"bus {name} has an unknown type {bus_type}")
        for bit in expand(name, types[bus_type]):
            if bit not in ports:
                ports[bit] = direction
        return
    if stack and stack[-1][0] == "bus":
        if direction is None:
            direction = stack[-1][3]
        if "[" not in name:
            return
    ports[name] = direction


def sdc_ports(path):
    used = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        command = line.split()[0]
        for group in re.findall(r"get_ports\s+(\{[^}]*\}|\S+?)\]", line):
            for name in group.strip("{}").split():
                used.setdefault(name, set()).add(command)
    return used
