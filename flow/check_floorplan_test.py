#!/usr/bin/env python3
# ============================================================================
# check_floorplan_test.py : floorplan check on damaged copies of a layout
# ============================================================================

import argparse
import glob
import os
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as check  # noqa: E402

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_floorplan.py")

# Power bank 3 is pulled 5 um off the north edge, towards the share macro.
BANK = re.compile(r"^(\s*- \S*g_power\\?\[3\\?\]\S* fakeram_256x128 \+ \w+ \( )(-?\d+) (-?\d+)( \).*)$")
SHIFT = 5000

COMPONENT = re.compile(r"^(\s*- (\S+) \S+ .*?\+ PLACED \( )(-?\d+) (-?\d+)( \).*)$")
MACROS = (check.POWER_BANK, check.SINR_BANK, check.SHARE)
INTRUDERS = 20


def logic(component, sizes):
    master = component["master"]
    return master in sizes and master not in MACROS and not check.PHYSICAL.match(master)


def run_check(def_file, args):
    result = subprocess.run([sys.executable, CHECK, "--def", def_file, "--floorplan-def", args.floorplan_def,
                             "--config", args.config], capture_output=True, text=True)
    return result.returncode, result.stdout


def rewrite(def_file, bad_def, places):
    """Copy of the DEF with the named placed cells at new places (DEF units)."""
    moved = 0
    with open(def_file) as source, open(bad_def, "w") as target:
        for line in source:
            found = COMPONENT.match(line)
            if found and found.group(2) in places:
                x, y = places[found.group(2)]
                line = f"{found.group(1)}{x} {y}{found.group(5)}\n"
                moved += 1
            target.write(line)
    return moved


def moved_bank(def_file, bad_def, design, regions, sizes):
    moved = 0
    with open(def_file) as source, open(bad_def, "w") as target:
        for line in source:
            found = BANK.match(line)
            if found:
                line = f"{found.group(1)}{found.group(2)} {int(found.group(3)) - SHIFT}{found.group(4)}\n"
                moved += 1
            target.write(line)
    return moved, "bank rows at the edges", "power bank 3 left the north edge"


def region_item(box, dbu):
    return f"blockage {box[0] / dbu:.1f} {box[1] / dbu:.1f}"


def emptied_region(def_file, bad_def, design, regions, sizes):
    """Every logic cell over the first partial blockage moves 1 um east of it."""
    dbu = design["dbu"]
    box = next(box for box, density in regions if density > 0)
    region = [value / dbu for value in box]
    places = {}
    for name, component in design["components"].items():
        if logic(component, sizes) and check.clipped_area(check.box_of(component, sizes, dbu), region) > 0:
            places[name] = (int(box[2] + dbu), int(component["y"]))
    return rewrite(def_file, bad_def, places), region_item(box, dbu), "a partial blockage was emptied"


def filled_blockage(def_file, bad_def, design, regions, sizes):
    """Logic cells moved onto the middle of the largest full blockage."""
    dbu = design["dbu"]
    box = max((box for box, density in regions if density == 0),
              key=lambda b: (b[2] - b[0]) * (b[3] - b[1]))
    middle = (int((box[0] + box[2]) / 2), int((box[1] + box[3]) / 2))
    names = [name for name, component in sorted(design["components"].items())
             if logic(component, sizes) and not name.startswith("spare_")][:INTRUDERS]
    places = {name: middle for name in names}
    return rewrite(def_file, bad_def, places), region_item(box, dbu), "cells were moved into a full blockage"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--config", required=True)
    args = parser.parse_args()

    code, output = run_check(args.def_file, args)
    if code != 0:
        sys.exit("placed layout fails the check before any change:\n" + output)

    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    sizes = check.read_lefs(sorted(glob.glob(os.path.join(lef_dir, "*.lef"))))
    design = check.read_def(args.def_file)
    regions = check.read_def(args.floorplan_def)["regions"]

    missed = []
    with tempfile.TemporaryDirectory() as folder:
        for damage in (moved_bank, emptied_region, filled_blockage):
            bad_def = os.path.join(folder, damage.__name__ + ".def")
            moved, item, story = damage(args.def_file, bad_def, design, regions, sizes)
            if moved == 0:
                sys.exit(f"{damage.__name__}: no cell of the layout was moved")
            code, output = run_check(bad_def, args)
            lines = {line[6:34].strip(): line for line in output.splitlines() if line[:4] in ("PASS", "FAIL")}
            failed = [name for name, line in lines.items() if line.startswith("FAIL")]
            caught = code != 0 and item in failed
            print(f"{damage.__name__} ({moved} moved): failing {', '.join(failed) or 'none'}")
            print(f"  {lines.get(item, item + ' not reported')}")
            if not caught:
                missed.append(f"the check passed a layout where {story}")

    if missed:
        sys.exit("\n".join(missed))
    print("all damaged copies caught")


if __name__ == "__main__":
    main()
