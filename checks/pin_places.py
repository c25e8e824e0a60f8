#!/usr/bin/env python3
# ============================================================================
# pin_places.py : block pins against the fixed pin places
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

PLACE = re.compile(r"^place_pin -pin_name \{(\S+)\} -layer (\S+) -location \{(\S+) (\S+)\} -pin_size \{(\S+) (\S+)\}$")
PIN = re.compile(r"^- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE \S+ \+ PORT \+ LAYER (\S+) "
                 r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;$")


def read_places(path):
    places = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.startswith("place_pin"):
            continue
        match = PLACE.match(line)
        if not match:
            raise SystemExit("error: {} line {} can't be read".format(path, number))
        name, layer, *numbers = match.groups()
        places[name] = (layer,) + tuple(round(float(value), 4) for value in numbers)
    return places


def read_pins(path):
    text = path.read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text).group(1))
    section = re.search(r"\nPINS (\d+) ;\n(.*?)\nEND PINS", text, re.S)
    if not section:
        raise SystemExit("error: no PINS section in {}".format(path))
    pins = {}
    order = []
    for entry in re.split(r"\n\s*(?=- )", section.group(2)):
        entry = " ".join(entry.split())
        if not entry or "+ SPECIAL +" in entry:
            continue
        match = PIN.match(entry)
        if not match:
            raise SystemExit("error: pin entry can't be read: {}".format(entry[:120]))
        name, layer, x0, y0, x1, y1, x, y = match.groups()
        x0, y0, x1, y1, x, y = (int(value) for value in (x0, y0, x1, y1, x, y))
        pins[name] = (layer, round((x + (x0 + x1) / 2) / units, 4), round((y + (y0 + y1) / 2) / units, 4),
                      round((x1 - x0) / units, 4), round((y1 - y0) / units, 4))
    return pins


def main():
    parser = argparse.ArgumentParser(description="Compare a DEF's pins with the fixed pin places.")
    parser.add_argument("--def", dest="def_path", type=Path, required=True)
    parser.add_argument("--places", type=Path, required=True)
    arguments = parser.parse_args()

    places = read_places(arguments.places)
    pins = read_pins(arguments.def_path)
    if not places:
        print("error: no pin places in {}".format(arguments.places))
        print("PINS FAIL")
        return 1
    missing = sorted(set(places) - set(pins))
    extra = sorted(set(pins) - set(places))
    moved = sorted(name for name in set(places) & set(pins) if places[name] != pins[name])
    for name in missing:
        print("missing   {}".format(name))
    for name in extra:
        print("unplaced  {} at {}".format(name, pins[name]))
    for name in moved:
        print("moved     {} at {}, fixed at {}".format(name, pins[name], places[name]))
    print("pins {} in the layout, {} fixed places, {} missing, {} not fixed, {} moved"
          .format(len(pins), len(places), len(missing), len(extra), len(moved)))
    if missing or extra or moved:
        print("PINS FAIL")
        return 1
    print("PINS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
