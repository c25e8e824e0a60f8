#!/usr/bin/env python3
# ============================================================================
# spare_cells.py : spare-cell clusters of the routed block
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

import numpy as np

REACH_UM      = 25.0
KIND_REACH_UM = 45.0
HALO_UM       = 2.0
SPARE_SHARE   = 0.01
LISTED        = 10

PHYSICAL    = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REPEATER    = re.compile(r"^(BUF|HB|INV|CKINV)")
SPARE       = re.compile(r"^spare_(c\d+)_([A-Za-z0-9_]+)$")
LOW_VT      = re.compile(r"_(R|L)$")
TIE_MASTER  = re.compile(r"^TIE(HI|LO)")
KIND        = re.compile(r"^(.+?)x\d")
SCAN_PINS   = ("SI", "SE")
SUPPLY_USES = ("POWER", "GROUND")
ROTATED     = ("E", "W", "FE", "FW")

# Tie of each kind: member name in the cluster, master, output pin
TIES = {
    "hi": ("tiehi", "TIEHIx1_ASAP7_75t_R", "H"),
    "lo": ("tielo", "TIELOx1_ASAP7_75t_R", "L"),
}
TIE_MEMBERS = {member for member, _, _ in TIES.values()}


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.size = None
        self.pins = {}

    def signal_pins(self, directions):
        return [pin for pin, (direction, use) in self.pins.items()
                if direction in directions and use not in SUPPLY_USES]

    def inputs(self):
        return self.signal_pins(("INPUT",))

    def outputs(self):
        return self.signal_pins(("OUTPUT", "INOUT"))


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        macro = pin = site = None
        skipping = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if skipping:
                    skipping = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                elif site:
                    if key == "SIZE":
                        sites[site] = (float(words[1]), float(words[3]))
                    elif words[:2] == ["END", site]:
                        site = None
                elif macro is None:
                    if key == "PROPERTYDEFINITIONS":
                        skipping = True
                    elif key == "MACRO":
                        macro = masters[words[1]] = Master(words[1])
                    elif key == "SITE":
                        site = words[1]
                elif pin:
                    if key == "DIRECTION":
                        macro.pins[pin][0] = words[1]
                    elif key == "USE":
                        macro.pins[pin][1] = words[1]
                    elif words[:2] == ["END", pin]:
                        pin = None
                elif key == "PIN":
                    pin = words[1]
                    macro.pins[pin] = [None, "SIGNAL"]
                elif key == "CLASS":
                    macro.kind = words[1]
                elif key == "SIZE":
                    macro.size = (float(words[1]), float(words[3]))
                elif words[:2] == ["END", macro.name]:
                    if macro.size is None:
                        raise InputError(f"{path}: macro {macro.name} has no size")
                    macro = None
        if macro or pin or site or skipping:
            raise InputError(f"{path}: ends inside a block")
    return masters, sites


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

class Component:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = None
        self.location = None
        self.orient = None


class Net:
    def __init__(self, name):
        self.name = name
        self.connections = []
        self.use = "SIGNAL"


class Layout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.rows = []
        self.components = {}
        self.blockages = []
        self.nets = {}
        self.pin_nets = {}
        self.sections = set()


HEADER_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS", "HISTORY",
                     "DIEAREA", "ROW", "TRACKS", "GCELLGRID", "NAMESCASESENSITIVE"}
SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "STYLES", "REGIONS", "PINS",
                    "PINPROPERTIES", "SPECIALNETS", "SCANCHAINS", "GROUPS", "FILLS", "SLOTS", "BEGINEXT"}

# Options of a component and how many tokens follow the option name
COMPONENT_OPTIONS = {"SOURCE": 1, "WEIGHT": 1, "REGION": 1, "EEQMASTER": 1, "MASKSHIFT": 1,
                     "ROUTEHALO": 3, "UNPLACED": 0}
BLOCKAGE_OPTIONS = {"SOFT": 0, "PARTIAL": 1, "PUSHDOWN": 0, "COMPONENT": 1, "SPACING": 1,
                    "DESIGNRULEWIDTH": 1, "MASK": 1, "EXCEPTPGNET": 0, "FILLS": 0, "SLOTS": 0}


class DefReader:
    def __init__(self, path):
        self.path = path
        self.source = open(path)
        self.number = 0

    def fail(self, message):
        raise InputError(f"{self.path}:{self.number}: {message}")

    def lines(self):
        for line in self.source:
            self.number += 1
            yield line

    # Statements of a section as token lists, up to its END line
    def statements(self, section):
        tokens = []
        for line in self.lines():
            words = line.split()
            if words[:2] == ["END", section] and not tokens:
                return
            for word in words:
                if word == ";":
                    if tokens[:1] != ["-"]:
                        self.fail(f"statement of {section} does not begin with '-'")
                    yield tokens
                    tokens = []
                else:
                    tokens.append(word)
        self.fail(f"no END {section}")

    def skip(self, section):
        for line in self.lines():
            if line.split()[:2] == ["END", section]:
                return
        self.fail(f"no END {section}")

    def count(self, words):
        if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
            self.fail(f"bad {words[0]} header")
        return int(words[1])

    def point(self, tokens, at):
        if tokens[at] != "(" or tokens[at + 3] != ")":
            self.fail(f"expected a point at '{' '.join(tokens[at:at + 4])}'")
        try:
            return int(tokens[at + 1]), int(tokens[at + 2])
        except ValueError:
            self.fail(f"bad point '{' '.join(tokens[at:at + 4])}'")

    def component(self, tokens):
        if len(tokens) < 3:
            self.fail("component without a master")
        component = Component(tokens[1], tokens[2])
        at = 3
        while at < len(tokens):
            if tokens[at] != "+" or at + 1 >= len(tokens):
                self.fail(f"component {component.name}: expected '+' at '{tokens[at]}'")
            option = tokens[at + 1]
            if option in ("FIXED", "PLACED", "COVER"):
                component.status = option
                component.location = self.point(tokens, at + 2)
                if at + 6 >= len(tokens):
                    self.fail(f"component {component.name}: no orientation")
                component.orient = tokens[at + 6]
                at += 7
            elif option == "HALO":
                at += 7 if tokens[at + 2] == "SOFT" else 6
            elif option == "PROPERTY":
                at += 2
                while at < len(tokens) and tokens[at] != "+":
                    at += 1
            elif option in COMPONENT_OPTIONS:
                if option == "UNPLACED":
                    component.status = option
                at += 2 + COMPONENT_OPTIONS[option]
            else:
                self.fail(f"component {component.name}: unknown option {option}")
        if at != len(tokens):
            self.fail(f"component {component.name}: option cut short")
        return component

    # Placement blockages as rectangles. A polygon is taken by its bounding
    # box, which can only widen the blockage.
    def blockage(self, tokens):
        kind = tokens[1] if len(tokens) > 1 else None
        if kind not in ("PLACEMENT", "LAYER"):
            self.fail(f"unknown blockage kind {kind}")
        at = 3 if kind == "LAYER" else 2
        shapes = []
        while at < len(tokens):
            if tokens[at] == "+" and at + 1 < len(tokens) and tokens[at + 1] in BLOCKAGE_OPTIONS:
                at += 2 + BLOCKAGE_OPTIONS[tokens[at + 1]]
            elif tokens[at] == "RECT":
                shapes.append([self.point(tokens, at + 1), self.point(tokens, at + 5)])
                at += 9
            elif tokens[at] == "POLYGON":
                points = []
                at += 1
                while at < len(tokens) and tokens[at] == "(":
                    points.append(self.point(tokens, at))
                    at += 4
                if len(points) < 3:
                    self.fail("polygon blockage with fewer than three points")
                shapes.append(points)
            else:
                self.fail(f"unknown blockage token '{tokens[at]}'")
        if not shapes:
            self.fail("blockage without a shape")
        boxes = []
        for points in shapes:
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            boxes.append((min(xs), min(ys), max(xs), max(ys)))
        return kind, boxes

    # Nets: connections up to the first '+', then options and wiring, which
    # are skipped line by line unless they hold the end of the statement or
    # the net's use. Names and pins follow the section, so one net statement
    # may run over any number of lines.
    def nets(self, layout, expected):
        state = "start"
        net = None
        previous = None
        found = 0
        for line in self.lines():
            if state == "wiring" and ";" not in line and "USE" not in line:
                continue
            words = line.split()
            if state == "start" and words[:2] == ["END", "NETS"]:
                if found != expected:
                    self.fail(f"NETS holds {found} nets, not {expected}")
                return
            at = 0
            while at < len(words):
                word = words[at]
                if state == "start":
                    if word != "-":
                        self.fail(f"expected '-' before a net, found '{word}'")
                    state = "name"
                elif state == "name":
                    if word == "MUSTJOIN":
                        self.fail("MUSTJOIN nets are not read")
                    net = Net(word)
                    if net.name in layout.nets:
                        self.fail(f"net {net.name} is defined twice")
                    state = "connections"
                elif state == "connections":
                    if word == "(":
                        end = words.index(")", at) if ")" in words[at:] else -1
                        if end < 0 or end - at < 3 or (end - at != 3 and words[at + 3] != "+"):
                            self.fail(f"net {net.name}: bad connection")
                        connection = (words[at + 1], words[at + 2])
                        if connection[0] == "*":
                            self.fail(f"net {net.name}: wildcard connections are not read")
                        net.connections.append(connection)
                        at = end
                    elif word == "+":
                        state = "wiring"
                    elif word == ";":
                        state = "end"
                    else:
                        self.fail(f"net {net.name}: unexpected '{word}'")
                elif state == "wiring":
                    if word == ";":
                        state = "end"
                    elif word == "USE" and previous == "+" and at + 1 < len(words):
                        net.use = words[at + 1]
                if state == "end":
                    self.add_net(layout, net)
                    found += 1
                    state = "start"
                previous = word
                at += 1
        self.fail("no END NETS")

    def add_net(self, layout, net):
        layout.nets[net.name] = net
        for connection in net.connections:
            if connection[0] == "PIN":
                continue
            if connection[0] not in layout.components:
                self.fail(f"net {net.name} names no component {connection[0]}")
            if connection in layout.pin_nets:
                self.fail(f"pin {connection[0]}/{connection[1]} is on nets "
                          f"{layout.pin_nets[connection]} and {net.name}")
            layout.pin_nets[connection] = net.name


def read_def(path):
    layout = Layout(path)
    reader = DefReader(path)
    ended = False
    with reader.source:
        for line in reader.lines():
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key == "END" and words[1:2] == ["DESIGN"]:
                ended = True
                break
            if key in HEADER_STATEMENTS:
                if words[-1] != ";":
                    reader.fail(f"{key} statement over more than one line")
                if key == "UNITS":
                    layout.units = int(words[3])
                elif key == "ROW":
                    layout.rows.append(read_row(reader, words))
            elif key in SKIPPED_SECTIONS:
                reader.skip(key)
                layout.sections.add(key)
            elif key == "COMPONENTS":
                expected = reader.count(words)
                for tokens in reader.statements(key):
                    component = reader.component(tokens)
                    if component.name in layout.components:
                        reader.fail(f"component {component.name} is defined twice")
                    layout.components[component.name] = component
                if len(layout.components) != expected:
                    reader.fail(f"COMPONENTS holds {len(layout.components)} components, not {expected}")
                layout.sections.add(key)
            elif key == "BLOCKAGES":
                expected = reader.count(words)
                blockages = [reader.blockage(tokens) for tokens in reader.statements(key)]
                if len(blockages) != expected:
                    reader.fail(f"BLOCKAGES holds {len(blockages)} blockages, not {expected}")
                layout.blockages = [box for kind, boxes in blockages if kind == "PLACEMENT" for box in boxes]
                layout.sections.add(key)
            elif key == "NETS":
                reader.nets(layout, reader.count(words))
                layout.sections.add(key)
            else:
                reader.fail(f"unknown statement {key}")
    if not ended:
        raise InputError(f"{path}: no END DESIGN, the file is cut short")
    if layout.units is None or not layout.rows or "COMPONENTS" not in layout.sections:
        raise InputError(f"{path}: no UNITS, ROW or COMPONENTS")
    return layout


# ROW name site x y orient [DO nx BY ny [STEP sx sy]] ;
def read_row(reader, words):
    try:
        row = {"name": words[1], "site": words[2], "x": int(words[3]), "y": int(words[4]),
               "columns": 1, "lines": 1, "step": (0, 0)}
        if len(words) >= 11 and words[6] == "DO" and words[8] == "BY":
            row["columns"], row["lines"] = int(words[7]), int(words[9])
            if words[10] == "STEP":
                row["step"] = (int(words[11]), int(words[12]))
    except (IndexError, ValueError):
        reader.fail("bad ROW statement")
    return row


# ----------------------------------------------------------------------------
# Mix
# ----------------------------------------------------------------------------

def read_mix(path):
    mix = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) < 2 or not re.fullmatch(r"[A-Za-z0-9]+", words[0]):
                raise InputError(f"{path}:{number}: expected a cell name and its master")
            name, master = words[0], words[1]
            if name in mix or name in TIE_MEMBERS:
                raise InputError(f"{path}:{number}: cell name {name} is taken")
            ties = {}
            for word in words[2:]:
                pin, equals, kind = word.partition("=")
                if not equals or kind not in TIES or pin in ties:
                    raise InputError(f"{path}:{number}: bad tie '{word}'")
                ties[pin] = kind
            mix[name] = (master, ties)
    if not mix:
        raise InputError(f"{path}: no spare cells")
    return mix


# ----------------------------------------------------------------------------
# Taken spares
# ----------------------------------------------------------------------------

# One line a spare taken by a metal-only ECO: its spare name, its new name
# and its use. An empty list is a release without taken spares.
def read_taken(path, mix):
    taken = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) < 3:
                raise InputError(f"{path}:{number}: expected a spare name, its new name and its use")
            spare, new = words[0], words[1]
            found = SPARE.match(spare)
            if found is None or (found.group(2) not in mix and found.group(2) not in TIE_MEMBERS):
                raise InputError(f"{path}:{number}: {spare} names no cell of a cluster")
            if spare in taken:
                raise InputError(f"{path}:{number}: {spare} is listed twice")
            if new in taken.values():
                raise InputError(f"{path}:{number}: new name {new} is listed twice")
            taken[spare] = new
    return taken


# ----------------------------------------------------------------------------
# Block
# ----------------------------------------------------------------------------

class Block:
    def __init__(self, layout, masters, sites, mix, taken=None):
        self.layout = layout
        self.masters = masters
        self.sites = sites
        self.mix = mix
        self.listed = taken is not None
        self.taken = taken or {}
        self.dbu = layout.units
        self.expected = {name: master for name, (master, _) in mix.items()}
        self.expected.update({member: master for member, master, _ in TIES.values()})

        missing = sorted({component.master for component in layout.components.values()} - set(masters))
        if missing:
            raise InputError(f"{len(missing)} masters of {layout.path} are in no LEF file, such as {missing[0]}")

        # Spare cells by cluster
        self.clusters = defaultdict(dict)
        self.strays = []
        for name, component in layout.components.items():
            if name.startswith("spare_"):
                found = SPARE.match(name)
                if found:
                    self.clusters[found.group(1)][found.group(2)] = component
                else:
                    self.strays.append(name)
        self.spare_names = {component.name for members in self.clusters.values()
                            for component in members.values()} | set(self.strays)

    def master(self, component):
        return self.masters[component.master]

    # Cells of a cluster that no ECO has taken
    def untaken(self, cluster):
        return {member: component for member, component in self.clusters[cluster].items()
                if component.name not in self.taken}

    def is_spare(self, name):
        return name in self.spare_names

    def box(self, component):
        width, height = (round(size * self.dbu) for size in self.master(component).size)
        if component.orient in ROTATED:
            width, height = height, width
        x, y = component.location
        return x, y, x + width, y + height

    def centre(self, component):
        x0, y0, x1, y1 = self.box(component)
        return (x0 + x1) / 2, (y0 + y1) / 2

    def net_of(self, name, pin):
        net = self.layout.pin_nets.get((name, pin))
        return self.layout.nets[net] if net else None

    def pin_use(self, connection):
        name, pin = connection
        if name == "PIN":
            return None
        return self.master(self.layout.components[name]).pins.get(pin, (None, None))

    def um(self, value):
        return value / self.dbu


class Item:
    def __init__(self, title):
        self.title = title
        self.summary = ""
        self.faults = []
        self.lines = []
        self.checked = 0

    def good(self):
        return self.checked > 0 and not self.faults


# ----------------------------------------------------------------------------
# Items
# ----------------------------------------------------------------------------

def check_count(block):
    item = Item("count")
    standard = [component for component in block.layout.components.values()
                if block.master(component).kind != "BLOCK" and not PHYSICAL.match(component.master)]
    spares = sum(1 for cluster in block.clusters for member in block.untaken(cluster) if member not in TIE_MEMBERS)
    least = SPARE_SHARE * len(standard)
    item.checked = spares
    item.summary = (f"{spares} spare cells of {len(standard)} standard cells, "
                    f"{spares / max(len(standard), 1):.2%} (at least {SPARE_SHARE:.0%}, {least:.0f} cells)")
    if spares < least:
        item.faults.append(f"{spares} spare cells, fewer than {least:.0f}")
    return item


def check_mix(block):
    item = Item("mix")
    block.complete = []
    opened = set()
    for name in block.strays:
        item.faults.append(f"{name} is named as no cluster's cell")
    for cluster in sorted(block.clusters):
        item.checked += 1
        members = block.untaken(cluster)
        taken = {member for member in block.expected if f"spare_{cluster}_{member}" in block.taken}
        faults = [f"spare_{cluster} has no {member}" for member in block.expected
                  if member not in members and member not in taken]
        for member, component in members.items():
            wanted = block.expected.get(member)
            if wanted is None:
                faults.append(f"spare_{cluster}_{member} is not in the mix")
            elif component.master != wanted:
                faults.append(f"spare_{cluster}_{member} is {component.master}, not {wanted}")
            if component.location is None:
                faults.append(f"spare_{cluster}_{member} is not placed")
        if faults:
            item.faults += faults
        elif taken:
            opened.add(cluster)
        else:
            block.complete.append(cluster)
    item.summary = (f"{len(block.complete)} of {len(block.clusters)} clusters hold the {len(block.mix)} cells "
                    f"of the mix and both ties")
    if block.listed:
        item.summary += f"; clusters opened by taken spares that hold the rest of the mix: {len(opened)}"
    return item


# Site centres by row height, with each row's x values
def site_centres(block, item):
    pieces = defaultdict(list)
    for row in block.layout.rows:
        if row["site"] not in block.sites:
            item.faults.append(f"row {row['name']}: site {row['site']} is in no LEF file")
            continue
        width, height = (round(size * block.dbu) for size in block.sites[row["site"]])
        step_x, step_y = row["step"]
        xs = row["x"] + step_x * np.arange(row["columns"]) + width / 2
        for line in range(row["lines"]):
            pieces[row["y"] + step_y * line + height / 2].append((row["name"], xs))
    return pieces


def check_reach(block):
    item = Item("reach")
    limit = REACH_UM * block.dbu
    if not block.complete:
        item.summary = "no complete cluster"
        return item

    # Bounding box of each complete cluster's cell centres
    names = sorted(block.complete)
    corners = np.array([[function(block.centre(component)[axis] for component in block.clusters[name].values())
                         for function, axis in ((min, 0), (min, 1), (max, 0), (max, 1))]
                        for name in names], dtype=float)
    low_x, low_y, high_x, high_y = corners.T

    pieces = site_centres(block, item)
    if not pieces:
        item.summary = "no sites"
        return item
    columns = np.unique(np.concatenate([xs for rows in pieces.values() for _, xs in rows]))

    # The farthest cell of a cluster lies at most at the far corner of its box.
    far_x = np.maximum(np.abs(columns[:, None] - low_x), np.abs(columns[:, None] - high_x))
    worst = (-1.0, None, None, None, None)
    beyond = 0
    for y, rows in pieces.items():
        far_y = np.maximum(np.abs(y - low_y), np.abs(y - high_y))
        distances = far_x + far_y
        nearest = distances.min(axis=1)
        for name, xs in rows:
            found = nearest[np.searchsorted(columns, xs)]
            item.checked += len(found)
            beyond += int(np.count_nonzero(found > limit))
            at = int(np.argmax(found))
            if found[at] > worst[0]:
                column = np.searchsorted(columns, xs[at])
                worst = (found[at], xs[at], y, name, names[int(np.argmin(distances[column]))])

    distance, x, y, row, cluster = worst
    item.summary = (f"worst site at ({block.um(x):.3f}, {block.um(y):.3f}) um in {row}, "
                    f"{block.um(distance):.2f} um from the farthest cell of spare_{cluster} "
                    f"(limit {REACH_UM:g} um); {item.checked} sites, {len(names)} whole clusters")
    if beyond:
        item.faults.append(f"{beyond} sites lie beyond {REACH_UM:g} um of every complete cluster")
    return item


def kind_of(master):
    found = KIND.match(master)
    return found.group(1) if found else master


# Distance from each x of a row at height y to the nearest of the points,
# from the running minimum of the points on either side.
def nearest_distances(xs, y, point_x, point_y):
    offsets = np.abs(y - point_y)
    left = np.minimum.accumulate(offsets - point_x)
    right = np.minimum.accumulate((offsets + point_x)[::-1])[::-1]
    before = np.searchsorted(point_x, xs, side="right") - 1
    after = np.searchsorted(point_x, xs, side="left")
    distances = np.full(len(xs), np.inf)
    has = before >= 0
    distances[has] = xs[has] + left[before[has]]
    has = after < len(point_x)
    distances[has] = np.minimum(distances[has], right[after[has]] - xs[has])
    return distances


# Once a list of taken spares opens clusters, every site must lie within
# reach of an untaken cell of each kind of the mix instead.
def check_kind_reach(block):
    item = Item("reach by kind")
    limit = KIND_REACH_UM * block.dbu
    kinds = {kind_of(master): [] for master in block.expected.values()}
    for cluster in block.clusters:
        for member, component in block.untaken(cluster).items():
            if block.expected.get(member) == component.master and component.location is not None:
                kinds[kind_of(component.master)].append(component)

    pieces = site_centres(block, item)
    if not pieces:
        item.summary = "no sites"
        return item
    columns = np.unique(np.concatenate([xs for rows in pieces.values() for _, xs in rows]))
    sites = sum(len(xs) for rows in pieces.values() for _, xs in rows)

    worst_kind = (-1.0, None)
    for kind, cells in sorted(kinds.items()):
        if not cells:
            item.faults.append(f"no untaken {kind} is left")
            continue
        centres = np.array(sorted(block.centre(component) for component in cells), dtype=float)
        point_x, point_y = centres.T
        worst = (-1.0, None, None, None)
        beyond = 0
        for y, rows in pieces.items():
            nearest = nearest_distances(columns, y, point_x, point_y)
            for name, xs in rows:
                found = nearest[np.searchsorted(columns, xs)]
                item.checked += len(found)
                beyond += int(np.count_nonzero(found > limit))
                at = int(np.argmax(found))
                if found[at] > worst[0]:
                    worst = (found[at], xs[at], y, name)

        distance, x, y, row = worst
        closest = min(cells, key=lambda component: abs(block.centre(component)[0] - x) +
                      abs(block.centre(component)[1] - y))
        item.lines.append(f"{kind:<6} {len(cells):>4} cells, worst site at ({block.um(x):.3f}, {block.um(y):.3f}) um "
                          f"in {row}, {block.um(distance):.2f} um from {closest.name}")
        if beyond:
            item.faults.append(f"{beyond} sites lie beyond {KIND_REACH_UM:g} um of every untaken {kind}")
        if distance > worst_kind[0]:
            worst_kind = (distance, kind)

    distance, kind = worst_kind
    item.summary = (f"{sites} sites against the untaken cells of {len(kinds)} kinds, worst "
                    f"{block.um(max(distance, 0)):.2f} um from an untaken {kind} (limit {KIND_REACH_UM:g} um); "
                    f"replaces the whole-cluster reach, as taken spares open clusters")
    return item


# Net of a cluster's tie of one kind, and the faults of that net. A taken
# tie may also drive functional inputs and ports.
def tie_net(block, cluster, kind):
    member, master, pin = TIES[kind]
    spare = f"spare_{cluster}_{member}"
    tie = block.taken.get(spare, spare)
    taken = spare in block.taken
    if tie not in block.layout.components:
        return None, [f"spare_{cluster} has no {member}" if not taken else f"{tie}, taken from {spare}, is missing"]
    if block.layout.components[tie].master != master:
        return None, [f"{tie} is {block.layout.components[tie].master}, not {master}"]
    net = block.net_of(tie, pin)
    if net is None:
        return None, [f"{tie} {pin} is on no net"]
    faults = []
    for connection in net.connections:
        name, pin_name = connection
        if connection == (tie, pin):
            continue
        found = SPARE.match(name)
        own = found is not None and found.group(1) == cluster and name not in block.taken
        if name == "PIN":
            if not taken:
                faults.append(f"tie net {net.name} reaches port {pin_name}")
        elif not own and (not taken or block.is_spare(name)):
            faults.append(f"tie net {net.name} reaches {name} outside spare_{cluster}")
        elif block.pin_use(connection)[0] != "INPUT":
            faults.append(f"tie net {net.name} has a second driver, {name} {pin_name}")
    return net, faults


def check_tied_inputs(block):
    item = Item("tied inputs")
    for cluster in sorted(block.clusters):
        nets = {}
        for kind in TIES:
            nets[kind], faults = tie_net(block, cluster, kind)
            item.faults += faults
        for member, component in sorted(block.untaken(cluster).items()):
            if member not in block.mix or member in TIE_MEMBERS:
                continue
            ties = block.mix[member][1]
            for pin in block.master(component).inputs():
                item.checked += 1
                kind = ties.get(pin)
                net = block.net_of(component.name, pin)
                if kind is None:
                    item.faults.append(f"{component.name} {pin}: the mix gives no tie")
                elif net is None:
                    item.faults.append(f"{component.name} {pin} is floating")
                elif nets[kind] is None or net.name != nets[kind].name:
                    item.faults.append(f"{component.name} {pin} is on {net.name}, not on the {kind} tie net "
                                       f"of spare_{cluster}")
            unknown = sorted(set(ties) - set(block.master(component).inputs()))
            if unknown:
                item.faults.append(f"{component.name}: the mix ties {', '.join(unknown)}, "
                                   f"which {component.master} has as no input")
    item.summary = f"{item.checked} spare input pins, " + (
        "each on its cluster's tie net of the kind in the mix, and no tie net leaves its cluster"
        if not item.faults else f"{len(item.faults)} faults")
    return item


def check_open_outputs(block):
    item = Item("open outputs")
    for cluster in sorted(block.clusters):
        for member, component in sorted(block.untaken(cluster).items()):
            if member in TIE_MEMBERS:
                continue
            for pin in block.master(component).outputs():
                item.checked += 1
                net = block.net_of(component.name, pin)
                if net is not None and net.connections != [(component.name, pin)]:
                    others = [f"{name} {other}" for name, other in net.connections if name != component.name]
                    item.faults.append(f"{component.name} {pin} is on {net.name} with "
                                       f"{len(net.connections) - 1} other pins, such as {others[0]}")
    item.summary = f"{item.checked} spare output pins, " + (
        "each unconnected or alone on its net" if not item.faults else f"{len(item.faults)} faults")
    return item


# Clock and scan nets of the functional logic
def functional_nets(block):
    clocks, scans = set(), set()
    for net in block.layout.nets.values():
        if net.use == "CLOCK":
            clocks.add(net.name)
        if net.name.startswith("scan_"):
            scans.add(net.name)
        for connection in net.connections:
            name, pin = connection
            if name == "PIN":
                if pin.endswith("clk"):
                    clocks.add(net.name)
                if pin.startswith("scan_"):
                    scans.add(net.name)
            elif not block.is_spare(name):
                if block.pin_use(connection)[1] == "CLOCK" or pin == "GCLK":
                    clocks.add(net.name)
                if pin in SCAN_PINS:
                    scans.add(net.name)
    return clocks, scans


# Scan input reached from a net through repeaters, if any
def scan_reached(block, net):
    seen = set()
    waiting = [net.name]
    while waiting:
        name = waiting.pop()
        if name in seen:
            continue
        seen.add(name)
        for connection in block.layout.nets[name].connections:
            cell, pin = connection
            if cell == "PIN":
                if pin.startswith("scan_"):
                    return f"port {pin}"
                continue
            if block.is_spare(cell):
                continue
            if pin == "SI":
                return f"{cell} SI"
            component = block.layout.components[cell]
            if REPEATER.match(component.master) and block.pin_use(connection)[0] == "INPUT":
                for output in block.master(component).outputs():
                    after = block.layout.pin_nets.get((cell, output))
                    if after:
                        waiting.append(after)
    return None


def check_scan_and_clock(block):
    item = Item("scan and clock")
    clocks, scans = functional_nets(block)
    flops = 0
    pins = 0
    for cluster in sorted(block.clusters):
        ties = {tie_net(block, cluster, kind)[0] for kind in TIES} - {None}
        tie_names = {net.name for net in ties}
        for member, component in sorted(block.untaken(cluster).items()):
            master = block.master(component)
            item.checked += 1

            # Clock and scan pins of a spare flop stay on the ties
            clock_pins = [pin for pin, (_, use) in master.pins.items() if use == "CLOCK"]
            if clock_pins:
                flops += 1
                for pin in clock_pins + [pin for pin in SCAN_PINS if pin in master.pins]:
                    net = block.net_of(component.name, pin)
                    if net is None or net.name not in tie_names:
                        item.faults.append(f"{component.name} {pin} is on "
                                           f"{net.name if net else 'no net'}, not on a tie net of spare_{cluster}")

            for pin in master.inputs() + master.outputs():
                net = block.net_of(component.name, pin)
                if net is None:
                    continue
                pins += 1
                if net.name in clocks:
                    item.faults.append(f"{component.name} {pin} is on clock net {net.name}")
                if net.name in scans:
                    item.faults.append(f"{component.name} {pin} is on scan net {net.name}")
                if pin in master.outputs() and member not in TIE_MEMBERS:
                    reached = scan_reached(block, net)
                    if reached:
                        item.faults.append(f"{component.name} {pin} reaches the scan input {reached}")
    item.summary = (f"{flops} spare flops, {pins} connected spare pins, {len(clocks)} clock and {len(scans)} "
                    f"scan nets; " + ("clock and scan pins of the flops on tie nets, no spare pin on a clock "
                                      "or scan net" if not item.faults else f"{len(item.faults)} faults"))
    return item


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check_placement(block, plan):
    item = Item("placement")
    halo = round(HALO_UM * block.dbu)
    keepouts = []
    for component in block.layout.components.values():
        if block.master(component).kind == "BLOCK" and component.location is not None:
            x0, y0, x1, y1 = block.box(component)
            keepouts.append((f"macro {component.name} with its halo", (x0 - halo, y0 - halo, x1 + halo, y1 + halo)))
    keepouts += [(f"placement blockage at ({block.um(box[0]):g}, {block.um(box[1]):g}) um", box)
                 for box in block.layout.blockages]

    planned = {name for name in plan.components if name.startswith("spare_")}
    for name in sorted(planned - block.spare_names - set(block.taken)):
        item.faults.append(f"{name} of the floorplan is missing")
    for name in sorted(block.spare_names - set(block.taken)):
        component = block.layout.components[name]
        item.checked += 1
        if component.status != "FIXED":
            item.faults.append(f"{name} is {component.status}, not FIXED")
        if not LOW_VT.search(component.master):
            item.faults.append(f"{name} is {component.master}, an SLVT master")
        before = plan.components.get(name)
        if before is None:
            item.faults.append(f"{name} is not in the floorplan")
        elif (before.location, before.orient) != (component.location, component.orient):
            item.faults.append(f"{name} is at {component.location} {component.orient}, "
                               f"not at {before.location} {before.orient} as in the floorplan")
        if component.location is None:
            continue
        box = block.box(component)
        for what, keepout in keepouts:
            if overlaps(box, keepout):
                item.faults.append(f"{name} overlaps the {what}")
    macros = len(keepouts) - len(block.layout.blockages)
    item.summary = (f"{item.checked} spare cells and ties, {macros} macros with a {HALO_UM:g} um halo, "
                    f"{len(block.layout.blockages)} placement blockages; " +
                    ("all FIXED where the floorplan put them, none SLVT, none on a keep-out"
                     if not item.faults else f"{len(item.faults)} faults"))
    return item


def drivers(block, net):
    return [connection for connection in net.connections
            if connection[0] == "PIN" or block.pin_use(connection)[0] in ("OUTPUT", "INOUT")]


# Nets driven by a tie cell, spare or functional
def tie_nets(block):
    names = set()
    for net in block.layout.nets.values():
        for connection in drivers(block, net):
            if connection[0] != "PIN" and TIE_MASTER.match(block.layout.components[connection[0]].master):
                names.add(net.name)
    return names


def functional_load(block, connection):
    name, _ = connection
    if name == "PIN":
        return True
    if block.is_spare(name) and name not in block.taken:
        return False
    return block.pin_use(connection)[0] == "INPUT"


# How an unlisted spare has left its rest state, if it has
def spare_connection(block, cluster, member, component):
    pins = block.master(component)
    if member in TIE_MEMBERS:
        members = {other.name for other in block.untaken(cluster).values()}
        for pin in pins.outputs():
            net = block.net_of(component.name, pin)
            outside = [connection for connection in (net.connections if net else []) if connection[0] not in members]
            if outside:
                name, other = outside[0]
                return f"its net {net.name} reaches {'port' if name == 'PIN' else name} {other}"
        return None
    ties = {net.name for net in (tie_net(block, cluster, kind)[0] for kind in TIES) if net}
    for pin in pins.inputs():
        net = block.net_of(component.name, pin)
        if net is not None and net.name not in ties:
            return f"its input {pin} is on {net.name}"
    for pin in pins.outputs():
        net = block.net_of(component.name, pin)
        if net is not None and len(net.connections) > 1:
            return f"its output {pin} drives {len(net.connections) - 1} pins on {net.name}"
    return None


def check_taken(block, plan):
    item = Item("taken")
    components = block.layout.components
    planned = {name: component for name, component in plan.components.items() if name.startswith("spare_")}
    constants = tie_nets(block)
    clocks, _ = functional_nets(block)

    # Listed spares under their new names
    for spare, new in sorted(block.taken.items()):
        item.checked += 1
        member = SPARE.match(spare).group(2)
        before = planned.get(spare)
        if before is None:
            item.faults.append(f"{spare} of the list is no spare of the floorplan")
            continue
        if new == spare and member not in TIE_MEMBERS:
            item.faults.append(f"{spare} keeps its spare name")
        elif new != spare:
            if new.startswith("spare_"):
                item.faults.append(f"{new}, the new name of {spare}, is a spare name")
            if spare in components:
                item.faults.append(f"{spare} is still in the layout beside its new name {new}")
        component = components.get(new)
        if component is None:
            item.faults.append(f"{new}, taken from {spare}, is missing")
            continue
        if component.master != before.master:
            item.faults.append(f"{new} is {component.master}, not {before.master} as {spare} was")
        if component.status != "FIXED":
            item.faults.append(f"{new} is {component.status}, not FIXED")
        if (component.location, component.orient) != (before.location, before.orient):
            item.faults.append(f"{new} is at {component.location} {component.orient}, not at "
                               f"{before.location} {before.orient} where {spare} stood")

        # In use: an input off the tie nets, and a functional load
        master = block.master(component)
        loads = 0
        for pin in master.outputs():
            net = block.net_of(new, pin)
            loads += sum(1 for connection in (net.connections if net else [])
                         if connection != (new, pin) and functional_load(block, connection))
        if loads == 0:
            item.faults.append(f"{new} drives no functional pin, so it is still open"
                               if member not in TIE_MEMBERS else f"{new} reaches no functional pin")
        if member in TIE_MEMBERS:
            continue
        used = 0
        for pin in master.inputs():
            net = block.net_of(new, pin)
            if net is None:
                item.faults.append(f"{new} {pin} is floating")
            elif net.name not in constants and drivers(block, net):
                used += 1
        if used == 0:
            item.faults.append(f"{new} has no input off the tie nets, so it is still tied")

        # A taken flop joins a clock leaf and a scan chain
        clock_pins = [pin for pin, (_, use) in master.pins.items() if use == "CLOCK"]
        for pin in clock_pins:
            net = block.net_of(new, pin)
            if net is None or net.name not in clocks:
                item.faults.append(f"{new} {pin} is on {net.name if net else 'no net'}, not on a clock net")
        for pin in [pin for pin in SCAN_PINS if clock_pins and pin in master.pins]:
            net = block.net_of(new, pin)
            if net is not None and net.name in constants:
                item.faults.append(f"{new} {pin} is on the tie net {net.name}, so the flop is on no scan chain")

    # Spares taken but not listed
    for cluster in sorted(block.clusters):
        for member, component in sorted(block.untaken(cluster).items()):
            item.checked += 1
            connection = spare_connection(block, cluster, member, component)
            if connection:
                item.faults.append(f"{component.name} is not in the list of taken spares, but {connection}")
    places = {(component.location, component.orient, component.master): name
              for name, component in components.items() if component.location is not None}
    for name in sorted(set(planned) - set(components) - set(block.taken)):
        before = planned[name]
        found = places.get((before.location, before.orient, before.master))
        if found is not None:
            item.faults.append(f"{found} stands where {name} stood, and {name} is not in the list of taken spares")

    item.summary = f"{len(block.taken)} taken spares in the list, " + (
        "each in use under its new name at its spare's place, and no other spare in use"
        if not item.faults else f"{len(item.faults)} faults")
    return item


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Spare-cell clusters of a routed block against their plan.")
    parser.add_argument("--def", dest="layout", required=True, help="routed layout")
    parser.add_argument("--floorplan-def", required=True, help="layout of the floorplan stage")
    parser.add_argument("--mix", required=True, help="cells of one cluster and their ties")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--taken", help="spares taken by a metal-only ECO: spare name, new name and use a line")
    arguments = parser.parse_args()

    print(f"routed layout   {arguments.layout}")
    print(f"floorplan       {arguments.floorplan_def}")
    print(f"mix             {arguments.mix}")
    if arguments.taken:
        print(f"taken spares    {arguments.taken}")
    try:
        mix = read_mix(arguments.mix)
        taken = read_taken(arguments.taken, mix) if arguments.taken else None
        masters, sites = read_lefs(arguments.lef)
        layout = read_def(arguments.layout)
        plan = read_def(arguments.floorplan_def)
        block = Block(layout, masters, sites, mix, taken)
        for name, master in block.expected.items():
            if master not in masters:
                raise InputError(f"master {master} of the spare {name} is in no LEF file")
            if any(masters[master].pins[pin][0] is None for pin in masters[master].signal_pins((None,))):
                raise InputError(f"master {master} of the spare {name} has a pin without a direction")
    except (OSError, InputError, UnicodeDecodeError) as problem:
        print(f"error: {problem}")
        print("SPARE CELLS FAIL")
        return 1

    print(f"clusters        {len(block.clusters)} of {len(mix)} cells and two ties each")
    print()
    items = [check_count(block), check_mix(block)]
    items += [check_kind_reach(block) if block.listed else check_reach(block), check_tied_inputs(block),
              check_open_outputs(block), check_scan_and_clock(block), check_placement(block, plan)]
    if block.listed:
        items.append(check_taken(block, plan))
    for item in items:
        print(f"{item.title:<15} {'PASS' if item.good() else 'FAIL'}  {item.summary}")
        if item.checked == 0:
            print("  error: nothing to check")
        for line in item.lines:
            print(f"  {line}")
        for fault in item.faults[:LISTED]:
            print(f"  error: {fault}")
        if len(item.faults) > LISTED:
            print(f"  error: {len(item.faults) - LISTED} more")
    good = bool(block.clusters) and all(item.good() for item in items)
    if not block.clusters:
        print(f"error: {arguments.layout} holds no spare clusters")
    print("SPARE CELLS PASS" if good else "SPARE CELLS FAIL")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
