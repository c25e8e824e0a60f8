#!/usr/bin/env python3
# ============================================================================
# check_floorplan_test.py : floorplan check on a layout with one bank moved
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
import tempfile

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_floorplan.py")

# Power bank 3 is pulled 5 um off the north edge, towards the share macro.
BANK = re.compile(r"^(\s*- \S*g_power\\?\[3\\?\]\S* fakeram_256x128 \+ \w+ \( )(-?\d+) (-?\d+)( \).*)$")
SHIFT = 5000


def run_check(def_file, config):
    result = subprocess.run([sys.executable, CHECK, "--def", def_file, "--config", config],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    args = parser.parse_args()

    code, output = run_check(args.def_file, args.config)
    if code != 0:
        sys.exit("placed layout fails the check before any change:\n" + output)

    moved = 0
    with tempfile.TemporaryDirectory() as folder:
        bad_def = os.path.join(folder, "moved_bank.def")
        with open(args.def_file) as source, open(bad_def, "w") as target:
            for line in source:
                found = BANK.match(line)
                if found:
                    line = f"{found.group(1)}{found.group(2)} {int(found.group(3)) - SHIFT}{found.group(4)}\n"
                    moved += 1
                target.write(line)
        if moved != 1:
            sys.exit(f"expected one power bank 3 in the layout, found {moved}")
        code, output = run_check(bad_def, args.config)

    failed = [line.split()[1:3] for line in output.splitlines() if line.startswith("FAIL")]
    print(output, end="")
    if code == 0 or ["bank", "rows"] not in failed:
        sys.exit("the check passed a layout whose power bank 3 left the north edge")
    print("moved bank caught")


if __name__ == "__main__":
    main()
