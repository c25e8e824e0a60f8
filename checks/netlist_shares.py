#!/usr/bin/env python3
# ============================================================================
# netlist_shares.py : gated flop and SLVT shares of a netlist
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import netlist as verilog  # noqa: E402

GATED_LEAST = 0.90
SLVT_MOST = 0.32

FLOP = re.compile(r"^(DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")


# Follows a clock net back through buffers to a clock gate, a port or other logic.
def clock_source(net, drivers, instances):
    seen = set()
    while net in drivers and net not in seen:
        seen.add(net)
        cell, name, pin = drivers[net]
        if CLOCK_GATE.match(cell):
            return "gate", name
        if not BUFFER.match(cell):
            return "logic", name
        net = instances[name]["A"][0]
    return "port", net


def main():
    parser = argparse.ArgumentParser(description="Gated flop and SLVT shares of a flat netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="imb")
    parser.add_argument("--listed", type=int, default=10, help="ungated flops to list")
    arguments = parser.parse_args()

    try:
        design = verilog.read(arguments.netlist, arguments.top)
    except (OSError, ValueError) as problem:
        print(f"error: {problem}")
        print("SHARES FAIL")
        return 1
    drivers = verilog.drivers(design)
    instances = {name: pins for cell, name, pins in design.instances}

    # Flops behind clock gates
    flops = 0
    ungated = []
    for cell, name, pins in design.instances:
        if not FLOP.match(cell):
            continue
        flops += 1
        kind, source = clock_source(pins["CLK"][0], drivers, instances)
        if kind != "gate":
            ungated.append((name, kind, source))

    # Threshold mix of the standard cells
    cells = [cell for cell, name, pins in design.instances if KIT_CELL.search(cell) and not PHYSICAL.match(cell)]
    slvt = sum(1 for cell in cells if cell.endswith("_SL"))

    if flops == 0 or not cells:
        print(f"error: {arguments.netlist} has no flops or no kit cells")
        print("SHARES FAIL")
        return 1
    gated_share = (flops - len(ungated)) / flops
    slvt_share = slvt / len(cells)
    gated_good = gated_share >= GATED_LEAST
    slvt_good = slvt_share <= SLVT_MOST

    print(f"netlist       {arguments.netlist}")
    print(f"{'figure':<12} {'count':>8} {'of':>8} {'share':>8} {'bound':>8}  result")
    print(f"{'gated flops':<12} {flops - len(ungated):>8} {flops:>8} {gated_share:>8.1%} {'>= 90%':>8}  "
          f"{'pass' if gated_good else 'FAIL'}")
    print(f"{'SLVT cells':<12} {slvt:>8} {len(cells):>8} {slvt_share:>8.1%} {'<= 32%':>8}  "
          f"{'pass' if slvt_good else 'FAIL'}")
    if ungated:
        print(f"ungated flops (first {min(arguments.listed, len(ungated))} of {len(ungated)}):")
        for name, kind, source in ungated[:arguments.listed]:
            print(f"  {name}  clock from {kind} {source}")
    print("SHARES PASS" if gated_good and slvt_good else "SHARES FAIL")
    return 0 if gated_good and slvt_good else 1


if __name__ == "__main__":
    sys.exit(main())
