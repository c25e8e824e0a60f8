#!/usr/bin/env python3
# ============================================================================
# gds_layers_test.py : GDS layer check on damaged copies
# ============================================================================

import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

import klayout.db as db

CHECK = Path(__file__).resolve().parent / "gds_layers.py"
ROW = re.compile(r"^(\d+/\d+)\s+(.+?)\s+(routing|base|unknown)\s+[\d.]+\s+\d+\s+\d+\s+(same|differs)$", re.M)
WINDOW_UM = 30.0
SHAPE_UM  = 0.2
MOVE_UM   = 1.0

GATE    = (7, 0)
ACTIVE  = (11, 0)
WELL    = (1, 251)
METAL   = (30, 0)
UNKNOWN = (123, 0)


# ----------------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------------

# A window at the middle of the top cell, cut out with its hierarchy
def crop(source, top, target):
    layout = db.Layout()
    layout.read(str(source))
    cell = layout.cell(top)
    if cell is None:
        raise RuntimeError(f"{source} holds no cell {top}")
    centre = cell.dbbox().center()
    half = WINDOW_UM / 2
    window = db.DBox(centre.x - half, centre.y - half, centre.x + half, centre.y + half)
    clipped = layout.clip(cell, window)
    output = db.Layout()
    output.dbu = layout.dbu
    output.create_cell(top).copy_tree(clipped)
    output.write(str(target))
    return target


class Copy:
    def __init__(self, source, top):
        self.layout = db.Layout()
        self.layout.read(str(source))
        self.top = self.layout.cell(top)
        self.centre = self.top.dbbox().center()

    def layer(self, key):
        return self.layout.layer(db.LayerInfo(*key))

    def add_box(self, key):
        half = SHAPE_UM / 2
        self.top.shapes(self.layer(key)).insert(
            db.DBox(self.centre.x - half, self.centre.y - half, self.centre.x + half, self.centre.y + half))

    def add_label(self, key, text):
        self.top.shapes(self.layer(key)).insert(db.DText(text, self.centre.x, self.centre.y))

    def place_empty(self, name, shift):
        cell = self.layout.cell(name) or self.layout.create_cell(name)
        self.top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(self.centre.x + shift, self.centre.y)))

    def write(self, target):
        self.layout.write(str(target))
        return target


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def damaged(change):
    def build(pair, folder):
        copy = Copy(pair.new, pair.top)
        what = change(copy)
        return pair.new, copy.write(folder / "new.gds"), what
    return build


def gate_shape(copy):
    copy.add_box(GATE)
    return "a box on Gate"


def active_shape(copy):
    copy.add_box(ACTIVE)
    return "a box on Active"


def well_label(copy):
    copy.add_label(WELL, "VDD")
    return "a label on the well pin layer"


def metal_shape(copy):
    copy.add_box(METAL)
    return "a box on M3"


def unknown_shape(copy):
    copy.add_box(UNKNOWN)
    return "a box on a layer outside the map"


def same_file(pair, folder):
    return pair.new, pair.new, "the new window against itself"


def release_pair(pair, folder):
    return pair.old, pair.new, "the old window against the new one"


def macro_moved(pair, folder):
    old = Copy(pair.new, pair.top)
    old.place_empty("macro", 0.0)
    new = Copy(pair.new, pair.top)
    new.place_empty("macro", MOVE_UM)
    what = f"a cell without shapes moved by {MOVE_UM:g} um"
    return old.write(folder / "old.gds"), new.write(folder / "new.gds"), what


def file_missing(pair, folder):
    return pair.old, folder / "missing.gds", "no new GDS"


def file_cut_short(pair, folder):
    target = folder / "new.gds"
    data = pair.new.read_bytes()
    target.write_bytes(data[:len(data) // 2])
    return pair.old, target, "new GDS cut after half its bytes"


def top_missing(pair, folder):
    return pair.old, pair.new, "top cell missing_top", "missing_top"


def no_shapes(pair, folder):
    layout = db.Layout()
    layout.create_cell(pair.top)
    target = folder / "empty.gds"
    layout.write(str(target))
    return target, target, f"cell {pair.top} without shapes on both sides"


# Name, how the pair is made, the result ("pass", "fail" or "error"), and
# the layers that must be listed as differing, with their class (None where
# any routing layer may differ)
CASES = [
    ("same file",      same_file,                   "pass",  {}),
    ("release pair",   release_pair,                "pass",  None),
    ("gate shape",     damaged(gate_shape),         "fail",  {GATE: "base"}),
    ("active shape",   damaged(active_shape),       "fail",  {ACTIVE: "base"}),
    ("well label",     damaged(well_label),         "fail",  {WELL: "base"}),
    ("metal shape",    damaged(metal_shape),        "pass",  {METAL: "routing"}),
    ("unknown layer",  damaged(unknown_shape),      "fail",  {UNKNOWN: "unknown"}),
    ("macro moved",    macro_moved,                 "fail",  {}),
    ("file missing",   file_missing,                "error", None),
    ("file cut short", file_cut_short,              "error", None),
    ("top missing",    top_missing,                 "error", None),
    ("no shapes",      no_shapes,                   "error", None),
]


class Pair:
    def __init__(self, arguments, folder):
        self.arguments = arguments
        self.top = arguments.top
        self.old = crop(arguments.old, self.top, folder / "old.gds")
        self.new = crop(arguments.new, self.top, folder / "new.gds")

    def check(self, old, new, top=None):
        command = [sys.executable, str(CHECK), "--old", str(old), "--new", str(new), "--top", top or self.top,
                   "--layer-map", self.arguments.layer_map, "--threads", str(self.arguments.threads)]
        result = subprocess.run(command, capture_output=True, text=True)
        return result.returncode, result.stdout + result.stderr


def judge(code, output, expected, layers):
    if expected == "error":
        good = code != 0 and "GDS LAYERS FAIL" in output and re.search(r"^error: ", output, re.M) is not None
        return good, "refused with an error" if good else "not refused"
    rows = {layer: (kind, state) for layer, _, kind, state in ROW.findall(output)}
    differing = {layer: kind for layer, (kind, state) in rows.items() if state == "differs"}
    placed = re.search(r"^placements\s+(.*)$", output, re.M)
    verdict = "GDS LAYERS PASS" if expected == "pass" else "GDS LAYERS FAIL"
    good = (code == 0) == (expected == "pass") and verdict in output and bool(rows) and placed is not None
    if layers is not None:
        good = good and differing == {f"{layer}/{datatype}": kind for (layer, datatype), kind in layers.items()}
    if expected == "fail" and not layers:
        good = good and "one file only" in placed.group(1)
    found = ", ".join(f"{layer} {kind}" for layer, kind in sorted(differing.items())) or "none"
    placement = placed.group(1) if placed else "no line"
    return good, f"{'passes' if code == 0 else 'fails'}; differing: {found}; placements: {placement}"


def run_case(pair, folder, case):
    title, build, expected, layers = case
    folder.mkdir()
    try:
        old, new, what, *top = build(pair, folder)
    except (OSError, RuntimeError) as problem:
        return False, f"{title:<15} FAIL  copy not made: {problem}", ""
    code, output = pair.check(old, new, *top)
    good, reason = judge(code, output, expected, layers)
    return good, f"{title:<15} {'pass' if good else 'FAIL'}  {what}; {reason}", output


def main():
    parser = argparse.ArgumentParser(description="The GDS layer check must fail on damaged copies.")
    parser.add_argument("--old", required=True, type=Path, help="GDS of the earlier release")
    parser.add_argument("--new", required=True, type=Path, help="GDS of the later release")
    parser.add_argument("--top", required=True)
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--work", help="folder for the cropped and damaged copies (a temporary one by default)")
    arguments = parser.parse_args()

    with tempfile.TemporaryDirectory(dir=arguments.work) as name:
        folder = Path(name)
        try:
            pair = Pair(arguments, folder)
        except (OSError, RuntimeError) as problem:
            print(f"error: cropping failed: {problem}")
            print("GDS LAYERS TEST FAIL")
            return 1
        results = [run_case(pair, folder / re.sub(r"\W+", "_", case[0]), case) for case in CASES]

    passed = True
    for good, line, output in results:
        print(line)
        if not good:
            passed = False
            print("\n".join(f"    {text}" for text in output.splitlines()))
    print("GDS LAYERS TEST PASS" if passed else "GDS LAYERS TEST FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
