# ============================================================================
# saif_pins.py : net activity of a flat netlist onto cell pins
# ============================================================================

import re

import netlist as verilog

SAIF_TOKEN = re.compile(r'"[^"]*"|[()]|(?:\\.|[^\s()\\])+')
TIMESCALE_PS = {"1 fs": 1e-3, "1 ps": 1.0, "10 ps": 10.0, "100 ps": 100.0, "1 ns": 1e3, "10 ns": 1e4}


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def parse(tokens):
    root = []
    stack = [root]
    for token in tokens:
        if token == "(":
            stack.append([])
        elif token == ")":
            node = stack.pop()
            stack[-1].append(node)
        else:
            stack[-1].append(token)
    return root[0]


# Nets of one instance path as {net: (T0, T1, TC, TX)}
def read_saif(path, scope):
    with open(path) as source:
        tree = parse(SAIF_TOKEN.findall(source.read()))
    header = {node[0]: node[1:] for node in tree[1:] if isinstance(node, list) and node[0] != "INSTANCE"}
    nets = {}

    def walk(node, path):
        if node[0] == "INSTANCE":
            for child in node[2:]:
                walk(child, path + [unescape(node[1])])
        elif node[0] == "NET" and path == scope:
            for name, *fields in node[1:]:
                values = {field[0]: int(field[1]) for field in fields}
                nets[unescape(name)] = (values.get("T0", 0), values.get("T1", 0), values.get("TC", 0),
                                        values.get("TX", 0))

    for node in tree[1:]:
        if isinstance(node, list) and node[0] == "INSTANCE":
            walk(node, [])
    if "DURATION" not in header:
        raise ValueError(f"{path}: no DURATION")
    timescale = " ".join(header.get("TIMESCALE", ["1", "ns"]))
    timescale = re.sub(r"^(\d+)\s*([a-z]+)$", r"\1 \2", timescale)
    return timescale, int(header["DURATION"][0]), nets


# OpenSTA keeps the brackets of an escaped Verilog name escaped.
def sta_name(name):
    return re.sub(r"([\[\]/])", r"\\\1", name)


def saif_name(name):
    return re.sub(r"([^\w$])", r"\\\1", name)


def entry(name, value):
    return f"  ({saif_name(name)} (T0 {value[0]}) (T1 {value[1]}) (TC {value[2]}))"


# Writes one INSTANCE per cell and returns (matched pins, pins, toggles).
def write_pin_saif(design, timescale, duration, nets, path):
    constant = {"'0": (duration, 0, 0, 0), "'1": (0, duration, 0, 0)}
    pins_total = 0
    matched = 0
    toggles = 0
    lines = []

    # Cells and macros
    for cell, name, pins in design.instances:
        rows = []
        for pin in pins:
            for pin_bit, net in verilog.pin_bits(pins, pin).items():
                pins_total += 1
                value = constant.get(net) or nets.get(net)
                if value is None:
                    continue
                matched += 1
                toggles += value[2]
                rows.append(entry(pin_bit, value))
        if rows:
            lines += [f" (INSTANCE {sta_name(name)}", " (NET"] + rows + [" ))"]

    # Ports
    ports = [entry(bit, nets[bit]) for port in design.ports for bit in design.bits(port) if bit in nets]

    with open(path, "w") as output:
        output.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n')
        output.write(f"(TIMESCALE {timescale})\n(DURATION {duration})\n")
        output.write("(INSTANCE design\n (NET\n" + "\n".join(ports) + "\n )\n")
        output.write("\n".join(lines) + "\n))\n")
    return matched, pins_total, toggles
