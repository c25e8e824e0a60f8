#!/usr/bin/env python3
# ============================================================================
# pin_places_test.py : the pin check on damaged layouts
# ============================================================================

import argparse
import re
import subprocess
import sys
from pathlib import Path

CHECK = Path(__file__).with_name("pin_places.py")


def damaged(text, kind):
    """A copy of the DEF with one pin moved, put on another layer, or gone."""
    match = re.search(r"\n\s*- s_axis_tdata\[0\] \+ NET .*?;", text, re.S)
    if not match:
        raise SystemExit("error: no pin s_axis_tdata[0] in the layout")
    entry = match.group(0)
    if kind == "moved":
        changed = re.sub(r"\( (-?\d+) (-?\d+) \) N ;", lambda m: "( {} {} ) N ;".format(m.group(1), int(m.group(2)) + 96), entry)
    elif kind == "layer":
        changed = entry.replace("LAYER M4", "LAYER M6")
    else:
        changed = ""
        text = re.sub(r"\nPINS (\d+) ;", lambda m: "\nPINS {} ;".format(int(m.group(1)) - 1), text)
    if changed == entry:
        raise SystemExit("error: the {} copy equals the layout".format(kind))
    return text.replace(entry, changed)


def main():
    parser = argparse.ArgumentParser(description="Run the pin check on damaged copies of a layout.")
    parser.add_argument("--def", dest="def_path", type=Path, required=True)
    parser.add_argument("--places", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    arguments = parser.parse_args()

    arguments.work.mkdir(parents=True, exist_ok=True)
    text = arguments.def_path.read_text()
    failures = 0
    for kind in ("moved", "layer", "missing"):
        copy = arguments.work / "pins_{}.def".format(kind)
        copy.write_text(damaged(text, kind))
        result = subprocess.run([sys.executable, str(CHECK), "--def", str(copy), "--places", str(arguments.places)],
                                capture_output=True, text=True)
        caught = result.returncode != 0 and "PINS FAIL" in result.stdout
        print("{:8s} {}".format(kind, "caught" if caught else "NOT CAUGHT"))
        failures += not caught
    print("PINS TEST {}".format("PASS" if not failures else "FAIL"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
