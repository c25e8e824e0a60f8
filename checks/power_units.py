#!/usr/bin/env python3
# ============================================================================
# power_units.py : standard-cell power of a flat netlist by unit
# ============================================================================

import argparse
import collections
import re
import sys
import threading
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import netlist as verilog  # noqa: E402

# Units in report order. The ingress holds the port and feed registers and
# the broadcast wires to the lanes. The clock network is split into the
# trunk ahead of the lane gates, the rest of the ungated trunk, the clock
# gates and the gated subtrees below them.
UNITS = (
    "ingress",
    "lanes",
    "energy",
    "update engine",
    "bank wrappers",
    "egress",
    "registers",
    "other",
    "clock trunk to lane gates",
    "clock trunk, rest",
    "clock gates",
    "gated clock subtrees",
)
CLOCK_UNITS = UNITS[8:]

# Register units by instance name, first match wins
NAMED_UNITS = (
    (re.compile(r"^u_ingress\."), "ingress"),
    (re.compile(r"^g_lane\[\d+\]\."), "lanes"),
    (re.compile(r"^u_energy\."), "energy"),
    (re.compile(r"^u_update\.u_egress\."), "egress"),
    (re.compile(r"^u_update\.(g_power|g_sinr)\[\d+\]\.|^u_update\.u_share\."), "bank wrappers"),
    (re.compile(r"^u_update\."), "update engine"),
    (re.compile(r"^u_regs\."), "registers"),
)
PORT_UNITS = (
    (re.compile(r"^s_axis_"), "ingress"),
    (re.compile(r"^s_axil_"), "registers"),
    (re.compile(r"^upd_"), "egress"),
)
LANE_GATE = re.compile(r"^g_lane\[\d+\]\.u_lane\.u_lane_gate\.")
CLOCK_PORTS = ("core_clk", "cfg_clk")

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
GATE = re.compile(r"^ICG")
PASSING = re.compile(r"^(BUF|INV|HB|CKINV)")
TIE = re.compile(r"^TIE")
INPUT_PIN = {"BUF": "A", "INV": "A", "HB": "A", "CKINV": "A"}


def named_unit(name, table, default):
    for pattern, unit in table:
        if pattern.search(name):
            return unit
    return default


class Design:
    def __init__(self, path):
        self.netlist = verilog.read(path, "imb")
        self.cells = {}
        self.sinks = collections.defaultdict(list)
        self.driver = {}
        for cell, name, pins in self.netlist.instances:
            self.cells[name] = (cell, pins)
            for pin in pins:
                for pin_bit, net in verilog.pin_bits(pins, pin).items():
                    if pin in verilog.OUTPUT_PINS:
                        self.driver[net] = (name, pin_bit)
                    else:
                        self.sinks[net].append((name, pin_bit))
        self.ports = self.netlist.ports

    def output_nets(self, name):
        cell, pins = self.cells[name]
        return [net for pin in pins if pin in verilog.OUTPUT_PINS
                for net in verilog.pin_bits(pins, pin).values()]

    def input_net(self, name, pin):
        cell, pins = self.cells[name]
        return verilog.pin_bits(pins, pin).get(pin) if pin in pins else None


# ============================================================================
# Clock network
# ============================================================================

# Walks each clock from its port through buffers and gates. A buffer below a
# gate is gated, and an ungated buffer that reaches a lane gate belongs to
# the trunk ahead of the lane gates.
def clock_units(design):
    units = {}
    children = collections.defaultdict(list)
    roots = []
    seen = set()
    stack = [(net, None) for net in CLOCK_PORTS]
    while stack:
        net, parent = stack.pop()
        for name, pin in design.sinks.get(net, ()):
            cell = design.cells[name][0]
            if name in seen:
                continue
            if PASSING.match(cell) and pin == "A":
                kind = "buffer"
            elif GATE.match(cell) and pin == "CLK":
                kind = "gate"
            else:
                continue
            seen.add(name)
            units[name] = kind
            if parent is None:
                roots.append(name)
            else:
                children[parent].append(name)
            for output in design.output_nets(name):
                stack.append((output, name))

    gated = set()
    reaches_lane = {}

    def walk(name, below_gate):
        if below_gate:
            gated.add(name)
        found = units[name] == "gate" and LANE_GATE.search(name) is not None
        for child in children[name]:
            found |= walk(child, below_gate or units[name] == "gate")
        reaches_lane[name] = found
        return found

    for root in roots:
        walk(root, False)

    result = {}
    for name, kind in units.items():
        if kind == "gate":
            result[name] = "clock gates"
        elif name in gated:
            result[name] = "gated clock subtrees"
        elif reaches_lane[name]:
            result[name] = "clock trunk to lane gates"
        else:
            result[name] = "clock trunk, rest"
    return result


# ============================================================================
# Units of the other cells
# ============================================================================

# A register belongs to its unit by name. A logic cell belongs to the unit of
# the registers that it feeds, looking through buffers, and a buffer or
# inverter belongs to the unit of the cell that drives it, so that a
# register's fanout tree counts with that register.
def cell_units(design):
    units = dict(clock_units(design))
    for name, (cell, pins) in design.cells.items():
        if name in units:
            continue
        if SEQUENTIAL.match(cell) or cell.startswith("fakeram"):
            units[name] = named_unit(name, NAMED_UNITS, "other")
        elif TIE.match(cell):
            units[name] = "other"

    forward = {}

    def sink_votes(net, depth=0):
        votes = collections.Counter()
        for name, pin in design.sinks.get(net, ()):
            cell = design.cells[name][0]
            if name in units and not PASSING.match(cell):
                votes[units[name]] += 1
            elif PASSING.match(cell) and name not in units:
                for output in design.output_nets(name):
                    votes.update(sink_votes(output, depth + 1))
            else:
                votes[logic_unit(name)] += 1
        if net in design.ports and not votes:
            votes[named_unit(net, PORT_UNITS, "other")] += 1
        return votes

    def logic_unit(name):
        if name in forward:
            return forward[name]
        forward[name] = "other"
        votes = collections.Counter()
        for output in design.output_nets(name):
            votes.update(sink_votes(output))
        forward[name] = votes.most_common(1)[0][0] if votes else "other"
        return forward[name]

    def port_of(net):
        base = re.sub(r"\[\d+\]$", "", net)
        return base if base in design.ports else None

    def buffer_unit(name, depth=0):
        cell, pins = design.cells[name]
        net = design.input_net(name, "A")
        source = design.driver.get(net)
        if source is None:
            port = port_of(net) if net else None
            return named_unit(port, PORT_UNITS, "other") if port else "other"
        driver = source[0]
        driver_cell = design.cells[driver][0]
        if driver in units:
            return units[driver]
        if PASSING.match(driver_cell) and depth < 200:
            return buffer_unit(driver, depth + 1)
        return logic_unit(driver)

    for name, (cell, pins) in design.cells.items():
        if name in units:
            continue
        if PASSING.match(cell):
            continue
        units[name] = logic_unit(name)
    for name, (cell, pins) in design.cells.items():
        if name not in units:
            units[name] = buffer_unit(name)
    return units


# ============================================================================
# Power by unit
# ============================================================================

# Instance power file: name, master, internal, switching and leakage in W.
# Fill, decap and tap cells are in the layout alone.
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")

def read_instance_power(path):
    powers = {}
    with open(path) as source:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                raise ValueError(f"{path}: unparsed line '{line.strip()}'")
            powers[fields[0]] = (fields[1],) + tuple(float(value) for value in fields[2:])
    if not powers:
        raise ValueError(f"{path}: no instance")
    return powers


# Returns {unit: [internal, switching, leakage, total]} in mW and the count of
# standard cells without a unit or without power.
def unit_power(units, powers):
    table = {unit: [0.0, 0.0, 0.0, 0.0] for unit in UNITS}
    missing = 0
    for name, (master, *values) in powers.items():
        unit = units.get(name)
        if unit is None and PHYSICAL.match(master):
            unit = "other"
        if unit is None:
            missing += 1
            continue
        row = table[unit]
        for index, value in enumerate(values):
            row[index] += value * 1e3
        row[3] += sum(values) * 1e3
    return table, missing


Classes = collections.namedtuple("Classes", "units macros counts")


# Units of every instance, the SRAM macros apart, and the cells of each unit
def classify(path):
    design = Design(path)
    units = cell_units(design)
    macros = {name for name, (cell, pins) in design.cells.items() if cell.startswith("fakeram")}
    counts = collections.Counter(unit for name, unit in units.items() if name not in macros)
    return Classes(units, macros, counts)


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power by unit.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--instances", action="append", required=True, help="RUN=instance power file")
    arguments = parser.parse_args()
    classes = classify(arguments.netlist)
    units, macros, counts = classes
    print(f"{'unit':<28}" + "".join(f"{run.split('=')[0]:>12}" for run in arguments.instances) + f"{'cells':>8}")
    tables = []
    for item in arguments.instances:
        run, path = item.split("=", 1)
        powers = {name: values for name, values in read_instance_power(path).items() if name not in macros}
        table, missing = unit_power(units, powers)
        if missing:
            print(f"error: {path}: {missing} cells without a unit")
            return 1
        tables.append(table)
    for unit in UNITS:
        print(f"{unit:<28}" + "".join(f"{table[unit][3]:>12.3f}" for table in tables) + f"{counts[unit]:>8}")
    print(f"{'total':<28}" + "".join(f"{sum(row[3] for row in table.values()):>12.3f}" for table in tables))
    return 0


# The cone walks recurse once per logic level, deeper than the default stack.
def run_deep(function, *arguments):
    result = []
    sys.setrecursionlimit(200000)
    threading.stack_size(512 * 1024 * 1024)
    worker = threading.Thread(target=lambda: result.append(function(*arguments)))
    worker.start()
    worker.join()
    if not result:
        raise RuntimeError("the unit walk failed")
    return result[0]


if __name__ == "__main__":
    sys.exit(run_deep(main))
