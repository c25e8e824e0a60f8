#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : scan chains traced through a gate-level netlist
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import netlist as verilog  # noqa: E402

SPREAD_MOST = 0.10

SCAN_FLOP = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^(DFF|ASYNC_DFF)")
LATCH = re.compile(r"^DLL")
CLOCK_GATE = re.compile(r"^ICG")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
SPARE = re.compile(r"^spare_")


class Design:
    def __init__(self, path, top):
        self.netlist = verilog.read(path, top)
        self.instances = {name: (cell, pins) for cell, name, pins in self.netlist.instances}
        self.drivers = verilog.drivers(self.netlist)
        self.aliases = {}
        for left, right in self.netlist.assigns:
            for bit, source in zip(left, right):
                self.aliases[bit] = source

    def net(self, name, pin):
        bits = self.instances[name][1].get(pin)
        return bits[0] if bits else None

    # Source of a net behind buffers, inverters and assigns: (element,
    # output pin, inverters passed, repeaters passed). The element is an
    # instance name, an input port bit, or a constant such as '0.
    def source(self, net):
        inverters = repeaters = 0
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            if net in self.aliases:
                net = self.aliases[net]
                continue
            if net not in self.drivers:
                return net, None, inverters, repeaters
            cell, name, pin = self.drivers[net]
            if not REPEATER.match(cell):
                return name, pin, inverters, repeaters
            repeaters += 1
            inverters += bool(INVERTER.match(cell))
            net = self.net(name, "A")
        return net, None, inverters, repeaters

    # Clock port of a clock pin, through the tree and its clock gates
    def clock_root(self, net):
        for _ in range(64):
            element, pin, inverters, _ = self.source(net)
            if element not in self.instances:
                return ("~" if inverters % 2 else "") + str(element)
            cell = self.instances[element][0]
            if not CLOCK_GATE.match(cell):
                return f"logic {element}"
            net = self.net(element, "CLK")
        return "loop"


def describe(design, element):
    if element in design.instances:
        return f"{design.instances[element][0]} {element}"
    return str(element)


def trace(design, chain_count):
    functional = {name: cell for name, (cell, _) in design.instances.items() if not SPARE.match(name)}
    scan_flops = [name for name, cell in functional.items() if SCAN_FLOP.match(cell)]
    latches = [name for name, cell in functional.items() if LATCH.match(cell)]
    spare_flops = [name for name, (cell, _) in design.instances.items()
                   if SPARE.match(name) and (SCAN_FLOP.match(cell) or PLAIN_FLOP.match(cell))]
    problems = []

    # Scan loads by their source
    following = {}

    def hang(load, net):
        element, pin, inverters, repeaters = design.source(net)
        following.setdefault(element, []).append((load, pin, inverters, repeaters))
        return element, pin

    for name in scan_flops:
        element, pin = hang(name, design.net(name, "SI"))
        if element not in design.instances and not str(element).startswith("scan_in["):
            problems.append(f"scan input of {describe(design, name)} is driven by {element}")
        elif element in design.instances and pin not in ("QN", "Q"):
            problems.append(f"scan input of {describe(design, name)} is driven by "
                            f"{describe(design, element)} pin {pin}")
    for name in latches:
        hang(name, design.net(name, "D"))
    for chain in range(chain_count):
        hang(f"scan_out[{chain}]", f"scan_out[{chain}]")

    # Spare flops keep their scan input tied and feed no scan input, so
    # that they stay off every chain.
    for name in spare_flops:
        element = design.source(design.net(name, "SI"))[0]
        if element in functional or element in spare_flops or str(element).startswith("scan_in["):
            problems.append(f"spare flop {name} is on a chain, its scan input comes from "
                            f"{describe(design, element)}")
        for load, _, _, _ in following.get(name, []):
            problems.append(f"spare flop {name} is on a chain, it feeds the scan input of {load}")

    # Scan enables
    for name in scan_flops + [name for name, cell in functional.items() if CLOCK_GATE.match(cell)]:
        element, _, inverters, _ = design.source(design.net(name, "SE"))
        if element != "scan_en" or inverters % 2:
            problems.append(f"test enable of {describe(design, name)} comes from "
                            f"{'inverted ' if inverters % 2 else ''}{element}")

    # Walk each chain from its scan input
    chains = []
    on_chain = set()
    for chain in range(chain_count):
        record = {"flops": 0, "members": [], "clocks": {}, "lockups": [], "repeaters": 0,
                  "parity": 0, "broken": None}
        element = f"scan_in[{chain}]"
        domain = None
        while True:
            scan_loads = following.get(element, [])
            if len(scan_loads) != 1:
                where = "its scan input" if element.startswith("scan_in[") else describe(design, element)
                if not scan_loads:
                    record["broken"] = (f"breaks after {record['flops']} flops at {where}, "
                                        f"which feeds no scan input")
                else:
                    names = ", ".join(entry[0] for entry in scan_loads[:3])
                    record["broken"] = f"forks after {record['flops']} flops at {where} into {names}"
                break
            load, pin, inverters, repeaters = scan_loads[0]
            record["repeaters"] += repeaters
            record["parity"] ^= (inverters + (pin == "QN")) % 2
            if load.startswith("scan_out["):
                if load != f"scan_out[{chain}]":
                    record["broken"] = f"ends on {load}"
                break
            if load in on_chain:
                record["broken"] = f"loops back to {describe(design, load)}"
                break
            on_chain.add(load)
            cell = design.instances[load][0]
            clock = design.clock_root(design.net(load, "CLK"))
            if LATCH.match(cell):
                record["lockups"].append((load, record["flops"], clock))
            else:
                if domain is not None and clock != domain:
                    lockup = [entry for entry in record["lockups"] if entry[1] == record["flops"]]
                    if not lockup:
                        record["broken"] = (f"passes from {domain} to {clock} at {describe(design, load)} "
                                            f"without a lockup latch")
                    elif lockup[0][2] != domain:
                        record["broken"] = (f"passes from {domain} to {clock} through a lockup latch "
                                            f"on {lockup[0][2]}")
                domain = clock
                record["flops"] += 1
                record["members"].append(load)
                record["clocks"][clock] = record["clocks"].get(clock, 0) + 1
            element = load
        chains.append(record)

    stray = [name for name in scan_flops if name not in on_chain]
    plain = [name for name, cell in functional.items() if PLAIN_FLOP.match(cell)]
    return chains, scan_flops, stray, plain, problems, spare_flops


def write_bench_arguments(path, chains):
    with open(path, "w") as arguments:
        arguments.write(f"-G CHAINS={len(chains)}\n")
        for chain, record in enumerate(chains):
            length = -1 if record["broken"] else record["flops"]
            arguments.write(f"+length_{chain}={length} +invert_{chain}={record['parity']}\n")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a flat netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="imb")
    parser.add_argument("--bench-arguments", help="file of testbench arguments to write")
    arguments = parser.parse_args()

    try:
        design = Design(arguments.netlist, arguments.top)
    except (OSError, ValueError) as problem:
        print(f"error: {problem}")
        print("SCAN TRACE FAIL")
        return 1

    chain_count = len(design.netlist.bits("scan_in")) if "scan_in" in design.netlist.ports else 0
    if chain_count == 0 or len(design.netlist.bits("scan_out")) != chain_count:
        print("error: no scan_in and scan_out ports of one width")
        print("SCAN TRACE FAIL")
        return 1

    chains, scan_flops, stray, plain, problems, spare_flops = trace(design, chain_count)
    if arguments.bench_arguments:
        write_bench_arguments(arguments.bench_arguments, chains)

    # Report
    clocks = sorted({clock for record in chains for clock in record["clocks"]})
    print(f"netlist         {arguments.netlist}")
    print()
    print(f"chain  flops  {'  '.join(f'{clock:>9}' for clock in clocks)}  lockups  repeaters  inverted")
    for chain, record in enumerate(chains):
        counts = "  ".join(f"{record['clocks'].get(clock, 0):>9}" for clock in clocks)
        print(f"{chain:>5}  {record['flops']:>5}  {counts}  {len(record['lockups']):>7}  "
              f"{record['repeaters']:>9}  {'yes' if record['parity'] else 'no':>8}")
    print()
    for chain, record in enumerate(chains):
        for name, position, clock in record["lockups"]:
            print(f"lockup latch    chain {chain} after flop {position}, {name} on {clock}")

    lengths = [record["flops"] for record in chains]
    spread = (max(lengths) - min(lengths)) / max(lengths) if max(lengths) else 1.0
    stitched = sum(lengths)
    print(f"scan flops      {stitched} of {len(scan_flops)} on chains")
    print(f"plain flops     {len(plain)}")
    print(f"spare flops     {len(spare_flops)} left out of the trace")
    print(f"chain lengths   {min(lengths)} to {max(lengths)}, spread {100 * spread:.1f}% "
          f"(limit {100 * SPREAD_MOST:.0f}%)")

    failures = list(problems)
    failures += [f"chain {chain} {record['broken']}"
                 for chain, record in enumerate(chains) if record["broken"]]
    if stray:
        failures.append(f"{len(stray)} scan flops on no chain, such as {stray[0]}")
    if plain:
        failures.append(f"{len(plain)} flops without scan, such as {plain[0]}")
    if spread > SPREAD_MOST:
        failures.append(f"chain lengths spread {100 * spread:.1f}%")
    for failure in failures[:20]:
        print(f"error: {failure}")
    if len(failures) > 20:
        print(f"error: {len(failures) - 20} more")
    print("SCAN TRACE FAIL" if failures else "SCAN TRACE PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
