#!/usr/bin/env python3
# ============================================================================
# floorplan.py : block outline from the synthesized netlist
# ============================================================================

import argparse
import math
import re
import sys

UTILIZATION = 0.62
ASPECT = 1.6
MARGIN = 2.16
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
POWER_BANK = "fakeram_256x128"

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def netlist_area(path, sizes, macros):
    cells = {}
    with open(path) as netlist:
        for line in netlist:
            found = INSTANCE.match(line)
            if found and found.group(1) in sizes:
                cells[found.group(1)] = cells.get(found.group(1), 0) + 1
    cell_area = sum(n * sizes[m][0] * sizes[m][1] for m, n in cells.items() if m not in macros)
    macro_area = sum(n * sizes[m][0] * sizes[m][1] for m, n in cells.items() if m in macros)
    count = sum(n for m, n in cells.items() if m not in macros)
    return count, cell_area, macro_area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--macro-lef", action="append", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef + args.macro_lef)
    macros = set(lef_sizes(args.macro_lef))
    count, cell_area, macro_area = netlist_area(args.netlist, sizes, macros)
    if count == 0 or macro_area == 0:
        sys.exit(f"floorplan.py: no cells or no macros found in {args.netlist}")

    # Core area and first guess of the height
    core_area = (cell_area + macro_area) / UTILIZATION
    height_guess = math.sqrt(core_area / ASPECT)

    # The power banks stand flush with the north edge in orientation MX. Their
    # M4 pins then sit on tracks only when the row count is 4 modulo 8, so
    # take the nearest such count below or above the guess.
    lower = 8 * math.floor((height_guess / ROW_HEIGHT - 4) / 8) + 4
    outlines = []
    for rows in (lower, lower + 8):
        height = rows * ROW_HEIGHT
        sites = round(core_area / height / SITE_WIDTH)
        width = sites * SITE_WIDTH
        outlines.append((abs(width / height - ASPECT), rows, height, sites, width))
    _, rows, height, sites, width = min(outlines)

    utilization = (cell_area + macro_area) / (width * height)
    bank_height = sizes[POWER_BANK][1]
    die_width = width + 2 * MARGIN
    die_height = height + 2 * MARGIN

    # Derivation
    lines = [
        f"standard cells        {count:9d}  {cell_area:10.1f} um2",
        f"macros                           {macro_area:10.1f} um2",
        f"core at {UTILIZATION:.0%}                   {core_area:10.1f} um2",
        f"height sqrt(A/{ASPECT})             {height_guess:10.2f} um",
        f"rows (4 mod 8)        {rows:9d}  {height:10.2f} um",
        f"sites                 {sites:9d}  {width:10.3f} um",
        f"aspect                           {width / height:10.3f}",
        f"utilization                      {utilization:10.3%}",
        f"gap between bank rows            {height - bank_height - sizes['fakeram_256x64'][1]:10.2f} um",
        f"die                              {die_width:.3f} x {die_height:.3f} um",
    ]
    print("\n".join(lines))

    with open(args.output, "w") as output:
        output.write("# Outline from " + args.netlist + "\n")
        output.write("".join(f"#   {line}\n" for line in lines))
        output.write(f"export DIE_AREA  = 0 0 {die_width:.3f} {die_height:.3f}\n")
        output.write(f"export CORE_AREA = {MARGIN:.3f} {MARGIN:.3f} "
                     f"{MARGIN + width:.3f} {MARGIN + height:.3f}\n")


if __name__ == "__main__":
    main()
