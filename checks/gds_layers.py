#!/usr/bin/env python3
# ============================================================================
# gds_layers.py : layer-by-layer XOR of two GDS files
# ============================================================================

import argparse
import re
import sys
import time
import xml.etree.ElementTree
from collections import Counter

import klayout.db as db

TILE_UM = 40.0
THREADS = 4
LISTED  = 10

ROUTING   = re.compile(r"^[MV]\d+$")
SOURCE    = re.compile(r"^(\d+)/(\d+)@")
KIT_LABEL = re.compile(r"^\d+\s*/\s*\d+\s+(\S.*)$")

# The GDS merge writes the die area and the DEF's placement blockages beside
# the kit's layers. The blockages get a free layer number from the DEF
# reader, so no kit file names them.
FLOW_LAYERS = {
    (31, 0):  "PLACEMENT_BLK",
    (235, 0): "DIEAREA",
}


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# Names from a KLayout layer properties file, such as "19 / 0 M1 drawing"
def read_layer_map(path):
    try:
        root = xml.etree.ElementTree.parse(path).getroot()
    except (OSError, xml.etree.ElementTree.ParseError) as problem:
        raise InputError(f"layer map {path}: {problem}")
    names = {}
    for properties in root.iter("properties"):
        source = SOURCE.match(properties.findtext("source") or "")
        label = KIT_LABEL.match((properties.findtext("name") or "").strip())
        if source and label:
            names[(int(source.group(1)), int(source.group(2)))] = " ".join(label.group(1).split())
    if not names:
        raise InputError(f"layer map {path} names no layer")
    for key, name in FLOW_LAYERS.items():
        names.setdefault(key, name)
    return names


def layer_class(name):
    if name is None:
        return "unknown"
    return "routing" if ROUTING.match(name.split()[0]) else "base"


class Side:
    def __init__(self, path, top):
        self.path = path
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as problem:
            raise InputError(f"{path}: {problem}")
        self.cell = self.layout.cell(top)
        if self.cell is None:
            raise InputError(f"{path} holds no cell {top}")
        self.keys = {(info.layer, info.datatype) for info in self.layout.layer_infos()}

    def layer(self, key):
        return self.layout.layer(db.LayerInfo(*key))

    def shapes(self, key):
        return self.cell.begin_shapes_rec(self.layer(key))


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

# Every layer goes through one tiled pass, flat within each tile. The new
# side is scaled onto the old side's database unit.
def compare_shapes(old, new, keys, tile_um, threads):
    processor = db.TilingProcessor()
    processor.dbu = old.layout.dbu
    processor.tile_size(tile_um, tile_um)
    processor.threads = threads
    scale = db.ICplxTrans(new.layout.dbu / old.layout.dbu)
    results = {}
    for number, key in enumerate(keys):
        processor.input(f"old{number}", old.shapes(key))
        processor.input(f"new{number}", new.shapes(key), scale)
        results[key] = db.Region()
        processor.output(f"xor{number}", results[key])
        processor.queue(f"_output(xor{number}, old{number} ^ new{number})")
    processor.execute("GDS layer XOR")
    for region in results.values():
        region.merge()
    return results


def labels(side, key):
    texts = db.Texts(side.shapes(key)).transformed(db.DCplxTrans(side.layout.dbu))
    return Counter((text.string, round(text.x, 4), round(text.y, 4)) for text in texts.each())


def label_changes(old, new, key):
    before = labels(old, key)
    after = labels(new, key)
    return sum((before - after).values()) + sum((after - before).values())


# Placements of the cells without shapes (the SRAM abstracts), which no
# layer shows
def placements(side):
    empty = [cell.cell_index() for cell in side.layout.each_cell() if cell.is_empty()]
    found = Counter()
    if not empty:
        return found
    iterator = db.RecursiveInstanceIterator(side.layout, side.cell)
    iterator.targets = empty
    while not iterator.at_end():
        found[(iterator.inst_cell().name, str(iterator.dtrans() * iterator.inst_dtrans()))] += 1
        iterator.next()
    return found


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Layer-by-layer XOR of two GDS files.")
    parser.add_argument("--old", required=True, help="GDS of the earlier release")
    parser.add_argument("--new", required=True, help="GDS of the later release")
    parser.add_argument("--top", required=True, help="top cell, the same in both")
    parser.add_argument("--layer-map", required=True, help="the kit's KLayout layer properties file")
    parser.add_argument("--tile", type=float, default=TILE_UM, help="tile size in um")
    parser.add_argument("--threads", type=int, default=THREADS)
    arguments = parser.parse_args()

    print(f"old GDS         {arguments.old}")
    print(f"new GDS         {arguments.new}")
    print(f"top cell        {arguments.top}")
    print(f"layer map       {arguments.layer_map}")
    print(f"tiles           {arguments.tile:g} um, {arguments.threads} threads")
    start = time.time()
    try:
        names = read_layer_map(arguments.layer_map)
        old = Side(arguments.old, arguments.top)
        new = Side(arguments.new, arguments.top)
        if old.cell.bbox().empty() and new.cell.bbox().empty():
            raise InputError(f"cell {arguments.top} holds no shapes in either file")
        keys = sorted(old.keys | new.keys)
        regions = compare_shapes(old, new, keys, arguments.tile, arguments.threads)
        changes = {key: label_changes(old, new, key) for key in keys}
        placed = (placements(old), placements(new))
    except InputError as problem:
        print(f"error: {problem}")
        print("GDS LAYERS FAIL")
        return 1

    print()
    print(f"{'layer':<9} {'name':<20} {'class':<8} {'XOR um2':>14} {'polygons':>9} {'labels':>7}")
    differing = {"routing": [], "base": [], "unknown": []}
    for key in keys:
        layer = f"{key[0]}/{key[1]}"
        name = names.get(key)
        kind = layer_class(name)
        area = regions[key].area() * old.layout.dbu ** 2
        count = regions[key].count()
        differs = count > 0 or changes[key] > 0
        if differs or kind == "unknown":
            differing[kind].append(f"{layer} {name or ''}".strip())
        print(f"{layer:<9} {name or '-':<20} {kind:<8} {area:>14.6f} {count:>9} "
              f"{changes[key]:>7}  {'differs' if differs else 'same'}")

    print()
    one_side = (placed[0] - placed[1]) + (placed[1] - placed[0])
    moved = sum(one_side.values())
    print(f"{'placements':<15} {sum(placed[0].values())} cells without shapes, "
          + ("the same in both" if not moved else f"{moved} in one file only"))
    for cell, trans in sorted(one_side)[:LISTED]:
        print(f"  error: {cell} at {trans} is in one file only")
    print(f"{'time':<15} {time.time() - start:.0f} s")
    print(f"{'routing differs':<15} {', '.join(differing['routing']) or 'none'}")
    for layer in differing["base"]:
        print(f"  error: base layer {layer} differs")
    for layer in differing["unknown"]:
        print(f"  error: layer {layer} is not in the layer map")

    good = not differing["base"] and not differing["unknown"] and not moved
    if good:
        print(f"GDS LAYERS PASS  {len(differing['routing'])} routing layers differ, no base layer")
    else:
        print(f"GDS LAYERS FAIL  {len(differing['base'])} base layers differ, {len(differing['unknown'])} unknown, "
              f"{moved} placements differ")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
