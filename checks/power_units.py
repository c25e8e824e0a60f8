#!/usr/bin/env python3
# ============================================================================
# power_units.py : standard-cell power of a flat netlist by unit and class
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

# Classes within a unit, in report order, named "unit: class". The classes
# of a unit add up to it, and a unit without classes is its own class. A
# netlist without the lanes' term stage leaves that class empty.
CLASSES = (
    "ingress: port registers",
    "ingress: feed registers",
    "ingress: broadcast",
    "ingress: rest",
    "lanes: term registers",
    "lanes: accumulators",
    "lanes: chip sequencer",
    "lanes: sample copies",
    "clock gates: lanes",
    "clock gates: rest",
    "gated clock subtrees: lanes",
    "gated clock subtrees: rest",
)

# What each class holds, for the report
CLASS_HOLDS = {
    "ingress: port registers": "port_data of each feed group and port_valid, with the input buffers of "
                               "s_axis_tdata",
    "ingress: feed registers": "feed_data, feed_sum and feed_diff of each feed group, sample_beat and "
                               "sample_valid, with the pair adders",
    "ingress: broadcast": "the buffers from the feed registers to the lanes, and the switching power of "
                          "the feed registers' output wires",
    "ingress: rest": "slot_open, draining, drained, closing, close_pending, beat, close_at, port_close, "
                     "field_close, slot_start, field_start, framing_seen, field_index, rx_beam, s_axis_tready, "
                     "sample_held, held_clear_seen and framing_errors, with the input buffers of the other "
                     "s_axis pins",
    "lanes: term registers": "term_q, term_carry_q, add_q, lo_close_q, hi_close_q, opener_use_q and "
                             "opener_carry_q of each lag, and opener_sample of each lane",
    "lanes: accumulators": "acc, pending_carry and snapshot of each lag",
    "lanes: chip sequencer": "code, chip_pair, running, held_chip, held_valid, held_last, history_chip, "
                             "history_valid, history_last, copy_valid, rotate_pending, lane_enable and "
                             "offset of each lane, and the decode registers select_sum, select_diff, "
                             "select_lo, select_hi, term_carry, lo_close, hi_close, opener_use and "
                             "opener_negative of each lag",
    "lanes: sample copies": "samples, samples_sum and samples_diff of each lane",
    "clock gates: lanes": "the lane gates and every clock gate below them, with the logic of their enables",
    "clock gates: rest": "the other clock gates, the lane pair gates among them, with the logic of their "
                         "enables",
    "gated clock subtrees: lanes": "the clock buffers below the lane gates",
    "gated clock subtrees: rest": "the other gated clock buffers, those from the pair gates to the lane "
                                  "gates among them",
}

# Register classes by instance name within the register's unit, first match
# wins. A register of the lanes that matches none fails the split.
LANE = r"^g_lane\[\d+\]\.u_lane\."
LAG = r"g_lag\[\d+\]\.u_lag\."
NAMED_CLASSES = {
    "ingress": (
        (re.compile(r"^u_ingress\.(g_group\[\d+\]\.port_data|port_valid)\b"), "ingress: port registers"),
        (re.compile(r"^u_ingress\.(g_group\[\d+\]\.feed_(data|sum|diff)|sample_beat|sample_valid)\b"),
         "ingress: feed registers"),
        (re.compile(r"^u_ingress\."), "ingress: rest"),
    ),
    "lanes": (
        (re.compile(LANE + r"(opener_sample|" + LAG
                    + r"(term_q|term_carry_q|add_q|lo_close_q|hi_close_q|opener_use_q|opener_carry_q))\b"),
         "lanes: term registers"),
        (re.compile(LANE + LAG + r"(acc|pending_carry|snapshot)\b"), "lanes: accumulators"),
        (re.compile(LANE + r"(code|chip_pair|running|held_(chip|valid|last)|history_(chip|valid|last)"
                    r"|copy_valid|rotate_pending|lane_enable|offset|" + LAG
                    + r"(select_(sum|diff|lo|hi)|term_carry|lo_close|hi_close|opener_use|opener_negative))\b"),
         "lanes: chip sequencer"),
        (re.compile(LANE + r"(samples|samples_sum|samples_diff)\b"), "lanes: sample copies"),
    ),
}
PORT_CLASSES = (
    (re.compile(r"^s_axis_tdata$"), "ingress: port registers"),
    (re.compile(r"^s_axis_"), "ingress: rest"),
)

# A buffer driven by a register of the first class belongs to the second,
# and so does the register's switching power, which is that of its output
# wire.
BUFFER_CLASSES = {"ingress: feed registers": "ingress: broadcast"}


def unit_of(label):
    return label.split(": ", 1)[0]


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
# the trunk ahead of the lane gates. A lane gate and every gate and buffer
# below it belong to the lanes' part of their unit.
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
    in_lanes = set()
    reaches_lane = {}

    def walk(name, below_gate, below_lane):
        lane_gate = units[name] == "gate" and LANE_GATE.search(name) is not None
        if below_gate:
            gated.add(name)
        if below_lane or lane_gate:
            in_lanes.add(name)
        found = lane_gate
        for child in children[name]:
            found |= walk(child, below_gate or units[name] == "gate", below_lane or lane_gate)
        reaches_lane[name] = found
        return found

    for root in roots:
        walk(root, False, False)

    result = {}
    for name, kind in units.items():
        part = "lanes" if name in in_lanes else "rest"
        if kind == "gate":
            result[name] = f"clock gates: {part}"
        elif name in gated:
            result[name] = f"gated clock subtrees: {part}"
        elif reaches_lane[name]:
            result[name] = "clock trunk to lane gates"
        else:
            result[name] = "clock trunk, rest"
    return result


# ============================================================================
# Units of the other cells
# ============================================================================

# A register belongs to its class by name, within its unit
def register_class(name):
    unit = named_unit(name, NAMED_UNITS, "other")
    if unit not in NAMED_CLASSES:
        return unit
    label = named_unit(name, NAMED_CLASSES[unit], None)
    if label is None:
        raise ValueError(f"register {name} of the {unit} is in no class")
    return label


# Among the votes of the sinks, the unit with the most votes wins, then the
# class of that unit with the most. Ties go to the first voted.
def elect(votes):
    by_unit = collections.Counter()
    for label, count in votes.items():
        by_unit[unit_of(label)] += count
    unit = by_unit.most_common(1)[0][0]
    return max((label for label in votes if unit_of(label) == unit), key=votes.get)


# A register belongs to its unit by name. A logic cell belongs to the unit of
# the registers that it feeds, looking through buffers, and a buffer or
# inverter belongs to the unit of the cell that drives it, so that a
# register's fanout tree counts with that register. The same rules place
# each cell in a class of its unit. Returns the class of every cell.
def cell_classes(design):
    units = dict(clock_units(design))
    for name, (cell, pins) in design.cells.items():
        if name in units:
            continue
        if SEQUENTIAL.match(cell) or cell.startswith("fakeram"):
            units[name] = register_class(name)
        elif TIE.match(cell):
            units[name] = "other"

    forward = {}

    def port_class(port):
        return named_unit(port, PORT_CLASSES, None) or named_unit(port, PORT_UNITS, "other")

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
            votes[port_class(net)] += 1
        return votes

    def logic_unit(name):
        if name in forward:
            return forward[name]
        forward[name] = "other"
        votes = collections.Counter()
        for output in design.output_nets(name):
            votes.update(sink_votes(output))
        forward[name] = elect(votes) if votes else "other"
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
            return port_class(port) if port else "other"
        driver = source[0]
        driver_cell = design.cells[driver][0]
        if driver in units:
            if SEQUENTIAL.match(driver_cell):
                return BUFFER_CLASSES.get(units[driver], units[driver])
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


# Returns {class: [internal, switching, leakage, total]} in mW for the
# classes of every split unit and the count of standard cells without a
# class. The switching power of a register named in moved goes to the class
# given there.
def class_power(labels, moved, powers):
    table = {label: [0.0, 0.0, 0.0, 0.0] for label in CLASSES}
    missing = 0
    for name, (master, *values) in powers.items():
        label = labels.get(name)
        if label is None and PHYSICAL.match(master):
            label = "other"
        if label is None:
            missing += 1
            continue
        for index, value in enumerate(values):
            target = moved.get(name, label) if index == 1 else label
            if target in table:
                table[target][index] += value * 1e3
                table[target][3] += value * 1e3
    return table, missing


# Each split unit must equal the sum of its classes
def check_classes(units_table, classes_table):
    for unit in SPLIT_UNITS:
        total = sum(row[3] for label, row in classes_table.items() if unit_of(label) == unit)
        if abs(total - units_table[unit][3]) > 1e-6 + 1e-6 * abs(units_table[unit][3]):
            raise ValueError(f"the classes of the {unit} add up to {total:.6f} mW, not {units_table[unit][3]:.6f} mW")


SPLIT_UNITS = tuple(dict.fromkeys(unit_of(label) for label in CLASSES))

Classes = collections.namedtuple("Classes", "units labels moved macros counts class_counts")


# Units and classes of every instance, the SRAM macros apart, the cells of
# each, and the registers whose switching power goes to another class
def classify(path):
    design = Design(path)
    labels = cell_classes(design)
    for name, label in labels.items():
        if unit_of(label) not in UNITS or (unit_of(label) in SPLIT_UNITS and label not in CLASSES):
            raise ValueError(f"{name}: unknown class '{label}'")
    units = {name: unit_of(label) for name, label in labels.items()}
    macros = {name for name, (cell, pins) in design.cells.items() if cell.startswith("fakeram")}
    moved = {name: BUFFER_CLASSES[label] for name, label in labels.items()
             if label in BUFFER_CLASSES and SEQUENTIAL.match(design.cells[name][0])}
    counts = collections.Counter(unit for name, unit in units.items() if name not in macros)
    class_counts = collections.Counter(label for name, label in labels.items() if name not in macros)
    return Classes(units, labels, moved, macros, counts, class_counts)


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power by unit and class.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--instances", action="append", required=True, help="RUN=instance power file")
    arguments = parser.parse_args()
    classes = classify(arguments.netlist)
    runs = [item.split("=", 1) for item in arguments.instances]
    tables = []
    for run, path in runs:
        powers = {name: values for name, values in read_instance_power(path).items() if name not in classes.macros}
        table, missing = unit_power(classes.units, powers)
        split, unclassed = class_power(classes.labels, classes.moved, powers)
        if missing or unclassed:
            print(f"error: {path}: {max(missing, unclassed)} cells without a unit")
            return 1
        check_classes(table, split)
        tables.append((table, split))
    print(f"{'unit':<32}" + "".join(f"{run:>12}" for run, path in runs) + f"{'cells':>8}")
    for unit in UNITS:
        print(f"{unit:<32}" + "".join(f"{table[unit][3]:>12.3f}" for table, split in tables)
              + f"{classes.counts[unit]:>8}")
    print(f"{'total':<32}" + "".join(f"{sum(row[3] for row in table.values()):>12.3f}" for table, split in tables))
    print()
    for label in CLASSES:
        print(f"{label:<32}" + "".join(f"{split[label][3]:>12.3f}" for table, split in tables)
              + f"{classes.class_counts[label]:>8}")
    return 0


# The cone walks recurse once per logic level, deeper than the default stack.
# An error of the walk is raised again in the caller.
def run_deep(function, *arguments):
    result = []
    errors = []
    sys.setrecursionlimit(200000)
    threading.stack_size(512 * 1024 * 1024)

    def work():
        try:
            result.append(function(*arguments))
        except Exception as problem:
            errors.append(problem)

    worker = threading.Thread(target=work)
    worker.start()
    worker.join()
    if errors:
        raise errors[0]
    if not result:
        raise RuntimeError("the unit walk failed")
    return result[0]


if __name__ == "__main__":
    sys.exit(run_deep(main))
