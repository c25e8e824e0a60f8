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
LATCH = re.compile(r"^(DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PHYSICAL_KINDS = {"FILLER": "fill", "TAPCELL": "tap", "DECAP": "decap"}
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
SPARE = re.compile(r"^spare_")


# Masters of a DEF's components, as {name: master}
def layout_masters(path):
    masters = {}
    inside = False
    with open(path) as source:
        for line in source:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                fields = line.split()
                masters[fields[1].replace("\\", "")] = fields[2]
    if not inside:
        raise ValueError(f"{path}: no COMPONENTS section")
    return masters


def physical_counts(cells):
    counts = dict.fromkeys(PHYSICAL_KINDS.values(), 0)
    for cell in cells:
        found = PHYSICAL.match(cell)
        if found:
            counts[PHYSICAL_KINDS[found.group(1)]] += 1
    return counts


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
    parser.add_argument("--def", dest="layout", help="layout of the netlist, for its physical-only cells")
    parser.add_argument("--top", default="imb")
    parser.add_argument("--listed", type=int, default=10, help="ungated flops to list")
    arguments = parser.parse_args()

    try:
        design = verilog.read(arguments.netlist, arguments.top)
        masters = layout_masters(arguments.layout) if arguments.layout else None
    except (OSError, ValueError) as problem:
        print(f"error: {problem}")
        print("SHARES FAIL")
        return 1
    drivers = verilog.drivers(design)
    instances = {name: pins for cell, name, pins in design.instances}

    # Flops behind clock gates. Spare flops have their clock tied off and
    # serve no function until an ECO takes them, so they are left out.
    flops = 0
    spare_flops = 0
    ungated = []
    for cell, name, pins in design.instances:
        if not FLOP.match(cell):
            continue
        if SPARE.match(name):
            spare_flops += 1
            continue
        flops += 1
        kind, source = clock_source(pins["CLK"][0], drivers, instances)
        if kind != "gate":
            ungated.append((name, kind, source))

    # Threshold mix of the standard cells. Fill, tap and decap cells carry
    # no logic, so they are counted apart and left out of the share.
    kit = [cell for cell, name, pins in design.instances if KIT_CELL.search(cell)]
    cells = [cell for cell in kit if not PHYSICAL.match(cell)]
    functional = [cell for cell, name, pins in design.instances
                  if KIT_CELL.search(cell) and not PHYSICAL.match(cell) and not SPARE.match(name)]
    slvt = sum(1 for cell in cells if cell.endswith("_SL"))
    macros = len(design.instances) - len(kit)
    physical = physical_counts(kit)

    if flops == 0 or not cells:
        print(f"error: {arguments.netlist} has no flops or no kit cells")
        print("SHARES FAIL")
        return 1

    # The layout must hold the netlist's cells, and its physical-only cells
    # are taken from it.
    mismatch = None
    if masters is not None:
        placed = {name: master for name, master in masters.items() if not PHYSICAL.match(master)}
        netlist_cells = {name: cell for cell, name, pins in design.instances}
        if placed != netlist_cells:
            differ = sorted(set(placed.items()) ^ set(netlist_cells.items()))
            mismatch = f"{len(differ)} cells differ, such as {differ[0][0]}"
        physical = physical_counts(masters.values())
        physical_slvt = sum(1 for master in masters.values() if PHYSICAL.match(master) and master.endswith("_SL"))

    gated_share = (flops - len(ungated)) / flops
    slvt_share = slvt / len(cells)
    gated_good = gated_share >= GATED_LEAST
    slvt_good = slvt_share <= SLVT_MOST
    good = gated_good and slvt_good and mismatch is None

    print(f"netlist       {arguments.netlist}")
    print(f"layout        {arguments.layout or 'none, physical-only cells as the netlist holds them'}")
    print()
    print(f"{'figure':<12} {'count':>8} {'of':>8} {'share':>8} {'bound':>8}  result")
    print(f"{'gated flops':<12} {flops - len(ungated):>8} {flops:>8} {gated_share:>8.1%} {'>= 90%':>8}  "
          f"{'pass' if gated_good else 'FAIL'}")
    print(f"{'SLVT cells':<12} {slvt:>8} {len(cells):>8} {slvt_share:>8.1%} {'<= 32%':>8}  "
          f"{'pass' if slvt_good else 'FAIL'}")
    print()
    print(f"spare flops left out of the gated share: {spare_flops}")
    print()

    # What the denominators hold
    latches = sum(1 for cell in functional if LATCH.match(cell))
    gates = sum(1 for cell in functional if CLOCK_GATE.match(cell))
    spares = len(cells) - len(functional)
    print("cells of the SLVT share")
    print(f"  {'flops':<24} {flops:>8}")
    print(f"  {'latches':<24} {latches:>8}")
    print(f"  {'clock gates':<24} {gates:>8}")
    print(f"  {'spare cells and ties':<24} {spares:>8}")
    print(f"  {'other cells':<24} {len(functional) - flops - latches - gates:>8}")
    print(f"  {'total':<24} {len(cells):>8}")
    print("left out of both shares")
    print(f"  {'macros':<24} {macros:>8}")
    for kind, count in physical.items():
        print(f"  {kind + ' cells':<24} {count:>8}")
    if masters is not None:
        everything = len(cells) + sum(physical.values())
        print(f"SLVT share with the physical-only cells counted: "
              f"{(slvt + physical_slvt) / everything:.1%} of {everything}")
    print("Latches are not counted as flops. A flop is gated when its clock comes from a clock gate")
    print("through buffers alone.")

    if mismatch:
        print(f"error: the layout does not hold the netlist's cells: {mismatch}")
    if ungated:
        print(f"ungated flops (first {min(arguments.listed, len(ungated))} of {len(ungated)}):")
        for name, kind, source in ungated[:arguments.listed]:
            print(f"  {name}  clock from {kind} {source}")
    print("SHARES PASS" if good else "SHARES FAIL")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
