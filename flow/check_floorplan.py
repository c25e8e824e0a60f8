#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed layout against the floorplan and scan targets
# ============================================================================

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

# The outline is sized for 62%; scan flops, repair buffers and sizing add
# cell area after that, hence the band above it.
UTILIZATION      = 0.62
UTILIZATION_BAND = (0.60, 0.70)
ASPECT           = 1.6
ASPECT_TOLERANCE = 0.003
CHANNEL          = 14.0
SPINE            = 12.0
M4_PITCH         = 0.048
MAX_LAYER        = "M7"
SCAN_CHAINS      = 16
CHAIN_SPREAD     = 0.10
LANE_SHARE       = 0.80
CLOCK_REACH      = 6.0
UPDATE_REACH     = 20.0
SITE_WIDTH       = 0.054

# A partial blockage's density is a cap: the placer fills the region only
# as far as the logic around it needs, so where the rows within 5 um of it
# are sparser than the figure, the region is held to theirs instead. It may
# stand 10 points off, because the placer's bins straddle the region's
# edges and legalization and repair move cells across them. A region that
# is emptied reads 0%, and one that is ignored reads its surroundings'
# density where they are denser than the figure.
DENSITY_MARGIN    = 5.0
DENSITY_TOLERANCE = 10.0

POWER_BANK       = "fakeram_256x128"
SINR_BANK        = "fakeram_256x64"
SHARE            = "fakeram7_64x256"

# Orientations as designed, in DEF names (FS is MX, FN is MY)
POWER_ORIENT     = ("S", "FS")
SINR_ORIENT      = ("FN", "N")
SHARE_ORIENT     = "FN"

PHYSICAL         = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BUFFER           = re.compile(r"^(BUF|INV|HB|CKINV)")
INDEX            = re.compile(r"\[(\d+)\\?\]")
LANE             = re.compile(r"^g_lane\\?\[(\d+)\\?\]\.")
LAYER_NUMBER     = re.compile(r"^M(\d+)$")


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_lefs(paths):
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


def statements(lines, start):
    """Statements of a DEF section, joined over lines, up to its END."""
    text = []
    for line in lines:
        if line.startswith("END " + start):
            break
        text.append(line.strip())
    body = " ".join(text)
    return [part.strip() for part in body.split(";") if part.strip().startswith("-")]


def read_def(path):
    design = {"components": {}, "pins": {}, "supply_pins": {}, "blockages": [], "regions": [], "soft": [],
              "nets": {}, "rows": [], "routed_layers": set()}
    with open(path) as handle:
        lines = handle.readlines()

    section = None
    index = 0
    while index < len(lines):
        line = lines[index]
        words = line.split()
        if not words:
            index += 1
            continue
        if words[0] == "UNITS":
            design["dbu"] = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(n) for n in re.findall(r"-?\d+", line)]
            design["die"] = numbers[:4]
        elif words[0] == "ROW":
            x, y = float(words[3]), float(words[4])
            count, step = int(words[7]), float(words[11])
            design["rows"].append((x, y, x + count * step))
        elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS") and section is None:
            section = words[0]
            body = statements(lines[index + 1:], section)
            parse_section(design, section, body)
            section = None
        index += 1

    dbu = design["dbu"]
    design["die"] = [value / dbu for value in design["die"]]
    design["rows"] = [(x / dbu, y / dbu, end / dbu) for x, y, end in design["rows"]]
    return design


def parse_section(design, section, body):
    for statement in body:
        words = statement.split()
        if section == "COMPONENTS":
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            if place:
                design["components"][words[1]] = {
                    "master": words[2], "x": float(place.group(2)), "y": float(place.group(3)),
                    "orient": place.group(4)}
        elif section == "PINS":
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
            layer = re.search(r"\+ LAYER (\w+)", statement)
            net = re.search(r"\+ NET (\S+)", statement)
            if re.search(r"\+ USE (POWER|GROUND)", statement):
                design["supply_pins"][words[1]] = layer.group(1) if layer else None
                continue
            design["pins"][words[1]] = {
                "x": float(place.group(2)) if place else None,
                "y": float(place.group(3)) if place else None,
                "layer": layer.group(1) if layer else None,
                "net": net.group(1) if net else None}
        elif section == "BLOCKAGES":
            if words[1] != "PLACEMENT":
                continue
            corners = re.findall(r"\( (-?\d+) (-?\d+) \)", statement)
            box = [float(v) for corner in corners[:2] for v in corner]
            if "+ SOFT" in statement:
                design["soft"].append(box)
                continue
            partial = re.search(r"\+ PARTIAL ([\d.]+)", statement)
            design["regions"].append((box, float(partial.group(1)) if partial else 0.0))
            if not partial:
                design["blockages"].append(box)
        elif section == "NETS":
            head = statement.split("+", 1)[0]
            terms = re.findall(r"\( (\S+) (\S+) \)", head)
            design["nets"][words[1]] = terms
            for layer in re.findall(r"(?:ROUTED|NEW) (M\d+)", statement):
                design["routed_layers"].add(layer)


def read_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            found = re.match(r"^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
    return settings


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, passed, figure):
        self.failures += 0 if passed else 1
        print(f"{'PASS' if passed else 'FAIL'}  {name:<28} {figure}")


def box_of(component, sizes, dbu):
    width, height = sizes[component["master"]]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["x"] / dbu, component["y"] / dbu
    return (x, y, x + width, y + height)


def overlaps(first, second, margin=1e-4):
    return (first[0] < second[2] - margin and second[0] < first[2] - margin and
            first[1] < second[3] - margin and second[1] < first[3] - margin)


def covered(gap, blockages, steps=8):
    for i in range(steps):
        for j in range(steps):
            x = gap[0] + (gap[2] - gap[0]) * (i + 0.5) / steps
            y = gap[1] + (gap[3] - gap[1]) * (j + 0.5) / steps
            if not any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in blockages):
                return False
    return True


def narrow_gaps(boxes, core):
    """Gaps under one channel width beside a macro: to another macro or to the core edge."""
    gaps = []
    for box in boxes:
        llx, lly, urx, ury = box
        edges = [(core[0], lly, llx, ury), (urx, lly, core[2], ury),
                 (llx, core[1], urx, lly), (llx, ury, urx, core[3])]
        for other in boxes:
            if other is box:
                continue
            low, high = max(lly, other[1]), min(ury, other[3])
            if high > low and other[0] >= urx:
                edges.append((urx, low, other[0], high))
            low, high = max(llx, other[0]), min(urx, other[2])
            if high > low and other[1] >= ury:
                edges.append((low, ury, high, other[1]))
        for gap in edges:
            width = min(gap[2] - gap[0], gap[3] - gap[1])
            if 1e-6 < width < CHANNEL:
                gaps.append(gap)
    return gaps


def check_outline(report, design, sizes, core, settings):
    dbu = design["dbu"]
    width, height = core[2] - core[0], core[3] - core[1]
    die = design["die"]
    fixed = [float(value) for value in settings.get("DIE_AREA", "").split()]
    report.item("die area", len(fixed) == 4 and all(abs(a - b) < 1e-3 for a, b in zip(die, fixed)),
                f"{die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, DIE_AREA {' '.join(map(str, fixed))}")
    area = 0.0
    for component in design["components"].values():
        if not PHYSICAL.match(component["master"]):
            area += sizes[component["master"]][0] * sizes[component["master"]][1]
    utilization = area / (width * height)
    report.item("utilization", UTILIZATION_BAND[0] <= utilization <= UTILIZATION_BAND[1],
                f"{utilization:.1%} of {width:.2f} x {height:.2f} um (outline at {UTILIZATION:.0%})")
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    report.item("aspect", abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE,
                f"die {aspect:.4f}, long side east-west" if aspect > 1 else f"die {aspect:.4f}, upright")
    return dbu


def check_macros(report, design, sizes, core):
    dbu = design["dbu"]
    macros = {name: c for name, c in design["components"].items()
              if c["master"] in (POWER_BANK, SINR_BANK, SHARE)}
    boxes = {name: box_of(c, sizes, dbu) for name, c in macros.items()}

    def banks(master):
        found = {}
        for name, component in macros.items():
            if component["master"] == master:
                index = INDEX.search(name)
                found[int(index.group(1)) if index else 0] = name
        return found

    power, sinr, share = banks(POWER_BANK), banks(SINR_BANK), banks(SHARE)
    report.item("macro count", len(power) == 8 and len(sinr) == 8 and len(share) == 1,
                f"{len(power)} power, {len(sinr)} SINR, {len(share)} share")

    inside = all(b[0] >= core[0] - 1e-3 and b[1] >= core[1] - 1e-3 and
                 b[2] <= core[2] + 1e-3 and b[3] <= core[3] + 1e-3 for b in boxes.values())
    report.item("macros inside core", inside, f"{len(boxes)} macros")

    # A power bank stands up to one M4 pitch low, which puts its pins on tracks.
    loose = [n for n in power.values() if not -1e-3 <= core[3] - boxes[n][3] < M4_PITCH - 1e-3]
    loose += [n for n in sinr.values() if abs(boxes[n][1] - core[1]) > 1e-3]
    report.item("bank rows at the edges", not loose, ", ".join(loose) + " off the edge" if loose
                else "power north, SINR south")

    order = [boxes[power[i]][0] for i in sorted(power)]
    columns = all(abs(boxes[power[i]][0] - boxes[sinr[i]][0]) < 1e-3 for i in power if i in sinr)
    report.item("bank order", order == sorted(order) and columns,
                "index west to east, SINR bank under its power bank")

    wrong = [n for i, n in power.items() if macros[n]["orient"] != POWER_ORIENT[i % 2]]
    wrong += [n for i, n in sinr.items() if macros[n]["orient"] != SINR_ORIENT[i % 2]]
    wrong += [n for n in share.values() if macros[n]["orient"] != SHARE_ORIENT]
    report.item("macro orientation", not wrong, ", ".join(wrong) or "pins face the pair channels")

    off_grid = [n for n, b in boxes.items()
                if abs((b[0] - core[0]) / SITE_WIDTH - round((b[0] - core[0]) / SITE_WIDTH)) > 1e-3]
    report.item("macro site grid", not off_grid, ", ".join(off_grid) or "x on the site grid")

    if share and power and sinr:
        box = boxes[share[0]]
        memory_west = min(boxes[n][0] for n in list(power.values()) + list(sinr.values()))
        middle = (core[1] + core[3]) / 2
        west = memory_west - box[2] >= CHANNEL - 1e-3 and box[0] >= core[0] and box[1] < middle < box[3]
        report.item("share macro", west, f"at ({box[0]:.2f}, {box[1]:.2f}), "
                    f"{memory_west - box[2]:.2f} um west of the bank rows, across mid height")

    # Pair channels, between the facing pin edges of banks 2p and 2p+1
    widths = []
    for row in (power, sinr):
        for pair in range(4):
            if 2 * pair in row and 2 * pair + 1 in row:
                widths.append(boxes[row[2 * pair + 1]][0] - boxes[row[2 * pair]][2])
    report.item("pair channels", bool(widths) and min(widths) >= CHANNEL,
                f"{min(widths):.3f} to {max(widths):.3f} um" if widths else "none")

    gaps = narrow_gaps(list(boxes.values()), core)
    blockages = [[v / dbu for v in b] for b in design["blockages"]]
    open_gaps = [g for g in gaps if not covered(g, blockages)]
    report.item("narrow gaps blocked", not open_gaps,
                f"{len(gaps)} gaps under {CHANNEL:g} um" +
                (f", open at {open_gaps[0][0]:.2f} {open_gaps[0][1]:.2f}" if open_gaps else ""))
    return boxes, blockages, power, sinr


def check_keepouts(report, design, sizes, boxes, blockages, halo):
    dbu = design["dbu"]
    zones = [(b[0] - halo[0], b[1] - halo[1], b[2] + halo[0], b[3] + halo[1]) for b in boxes.values()]
    zones += blockages
    names = set(boxes)
    hits = []
    for name, component in design["components"].items():
        if name in names:
            continue
        box = box_of(component, sizes, dbu)
        for zone in zones:
            if overlaps(box, zone):
                hits.append(name)
                break
    report.item("keep-outs", not hits,
                f"{len(hits)} cells in macro halos or blockages" + (f", first {hits[0]}" if hits else ""))


def clipped_area(box, region):
    width = min(box[2], region[2]) - max(box[0], region[0])
    height = min(box[3], region[3]) - max(box[1], region[1])
    return width * height if width > 0 and height > 0 else 0.0


def check_blockage_density(report, design, regions, sizes, row_height):
    """Cells of the layout in the floorplan's blockages; partial ones turn soft after global placement."""
    dbu = design["dbu"]
    macros = (POWER_BANK, SINR_BANK, SHARE)
    cells = [(box_of(c, sizes, dbu), bool(PHYSICAL.match(c["master"])))
             for c in design["components"].values() if c["master"] not in macros]

    def areas(box):
        rows = sum(clipped_area((x, y, end, y + row_height), box) for x, y, end in design["rows"])
        logic = sum(clipped_area(cell, box) for cell, physical in cells if not physical)
        return logic, rows

    partial = [box for box, density in regions if density > 0]
    unplanned = [box for box in design["soft"] if box not in partial]
    report.item("blockage regions", bool(regions) and not unplanned,
                f"{len(regions) - len(partial)} full and {len(partial)} partial in the floorplan, "
                f"{len(design['soft'])} soft in the layout" +
                (f", {len(unplanned)} not partial in the floorplan" if unplanned else ""))
    for box, density in regions:
        region = [value / dbu for value in box]
        name = f"blockage {region[0]:.1f} {region[1]:.1f}"
        if density == 0.0:
            held = sum(1 for cell, physical in cells if clipped_area(cell, region) > 1e-4)
            report.item(name, held == 0, f"full, {held} cells")
            continue
        logic, rows = areas(region)
        wide = [region[0] - DENSITY_MARGIN, region[1] - DENSITY_MARGIN,
                region[2] + DENSITY_MARGIN, region[3] + DENSITY_MARGIN]
        wide_logic, wide_rows = areas(wide)
        placed = 100.0 * logic / rows if rows > 0 else 0.0
        around = 100.0 * (wide_logic - logic) / (wide_rows - rows) if wide_rows > rows else density
        expected = min(density, around)
        report.item(name, rows > 0 and abs(placed - expected) <= DENSITY_TOLERANCE,
                    f"{density:g}% stated, {placed:.1f}% placed ({logic:.1f} of {rows:.1f} um2 of rows), "
                    f"{around:.1f}% around it")


def bank_west(boxes, power, sinr):
    return min(boxes[n][0] for n in list(power.values()) + list(sinr.values()))


def chain_bands(core, boxes, power, sinr):
    """Bands of the lane region with equal free area, chain 0 north, as the flow draws them."""
    west, south, north = core[0], core[1], core[3]
    east = bank_west(boxes, power, sinr) - SPINE
    blocked = [(min(east, b[2]) - max(west, b[0]), b[1], b[3]) for b in boxes.values()
               if min(east, b[2]) > max(west, b[0])]

    def free_above(y):
        area = (east - west) * (north - y)
        for width, low, high in blocked:
            area -= width * max(0.0, min(north, high) - max(y, low))
        return area

    total = free_above(south)
    row = 0.27
    edges = [north]
    for chain in range(1, 4):
        low, high = south, north
        for _ in range(60):
            y = (low + high) / 2
            if free_above(y) > total * chain / 4:
                low = y
            else:
                high = y
        edges.append(south + round((low - south) / row) * row)
    edges.append(south)
    return [(edges[c], edges[c + 1]) for c in range(4)]


def check_pins(report, design, core, boxes, power, sinr):
    dbu = design["dbu"]
    die = design["die"]
    memory_west = bank_west(boxes, power, sinr)
    gap_low = max(boxes[n][3] for n in sinr.values())
    gap_high = min(boxes[n][1] for n in power.values())
    bands = chain_bands(core, boxes, power, sinr)

    def side(pin):
        x, y = pin["x"] / dbu, pin["y"] / dbu
        if abs(x - die[0]) < 1:
            return "west"
        if abs(x - die[2]) < 1:
            return "east"
        if abs(y - die[3]) < 1:
            return "north"
        return "south"

    wrong = []
    layers = set()
    for name, pin in design["pins"].items():
        if pin["x"] is None:
            wrong.append(f"{name} unplaced")
            continue
        layers.add(pin["layer"])
        edge = side(pin)
        x, y = pin["x"] / dbu, pin["y"] / dbu
        bit = INDEX.search(name)
        if name.startswith("s_axis_tdata"):
            top, bottom = bands[int(bit.group(1)) // 48]
            expected = edge == "west" and bottom - 1 <= y <= top + 1
        elif name.startswith("s_axis_"):
            expected = edge == "west"
        elif name.startswith("upd_"):
            expected = edge == "east" and abs(y - (gap_low + gap_high) / 2) <= UPDATE_REACH
        elif name in ("core_clk", "cfg_clk"):
            expected = edge == "north" and memory_west - CLOCK_REACH <= x <= memory_west
        elif name.startswith(("s_axil_", "scan_")) or name in ("core_rst_n", "cfg_rst_n"):
            expected = edge == "north" and x < memory_west
        else:
            expected = False
        if not expected:
            wrong.append(f"{name} {edge} at ({x:.1f}, {y:.1f})")
    report.item("pin sides", not wrong,
                f"{len(design['pins'])} pins" + (f", {len(wrong)} misplaced, first {wrong[0]}" if wrong else ""))

    high = [layer for layer in layers if layer_number(layer) > layer_number(MAX_LAYER)]
    report.item("pin layers", not high, ", ".join(sorted(layers)))
    supply = set(design["supply_pins"].values())
    report.item("supply pins", supply == {"M9"}, f"{len(design['supply_pins'])} on {', '.join(sorted(map(str, supply)))}")


def layer_number(layer):
    found = LAYER_NUMBER.match(layer or "")
    return int(found.group(1)) if found else 0


def check_lanes(report, design, sizes, core, boxes, power, sinr):
    dbu = design["dbu"]
    memory_west = bank_west(boxes, power, sinr)
    bands = chain_bands(core, boxes, power, sinr)
    total = defaultdict(int)
    inside = defaultdict(int)
    for name, component in design["components"].items():
        found = LANE.match(name)
        if not found:
            continue
        lane = int(found.group(1))
        chain = lane // 8
        x, y = component["x"] / dbu, component["y"] / dbu
        top, bottom = bands[chain]
        total[lane] += 1
        if bottom <= y <= top and x < memory_west:
            inside[lane] += 1
    if not total:
        report.item("lane bands", False, "no lane cells found")
        return
    worst = min(total, key=lambda lane: inside[lane] / total[lane])
    share = inside[worst] / total[worst]
    report.item("lane bands", len(total) == 32 and share >= LANE_SHARE,
                f"{len(total)} lanes, least {share:.0%} in its band (lane {worst})")


def check_settings(report, settings, design):
    layer = settings.get("MAX_ROUTING_LAYER")
    report.item("MAX_ROUTING_LAYER", layer == MAX_LAYER, str(layer))
    high = [l for l in design["routed_layers"] if layer_number(l) > layer_number(MAX_LAYER)]
    report.item("signal wires", not high,
                "no routing yet" if not design["routed_layers"] else ", ".join(sorted(design["routed_layers"])))


def check_chains(report, design):
    components = design["components"]
    net_of = {}
    for net, terms in design["nets"].items():
        for term in terms:
            net_of[term] = net
    port_net = {name: pin["net"] for name, pin in design["pins"].items()}
    # Spare flip-flops belong to no chain until an ECO takes them.
    scan_flops = {n for n, c in components.items()
                  if c["master"].startswith("SDFH") and not n.startswith("spare_")}

    def loads(net, depth=0):
        """Scan inputs and ports reached from a net through buffers and lockup latches."""
        found = []
        for inst, pin in design["nets"].get(net, []):
            if inst == "PIN":
                found.append(("PIN", pin))
            elif inst in scan_flops and pin == "SI":
                found.append((inst, pin))
            elif depth < 12 and inst in components:
                master = components[inst]["master"]
                if BUFFER.match(master) and pin == "A":
                    found += loads(net_of.get((inst, "Y")), depth + 1)
                elif master.startswith("DLL") and pin == "D":
                    found += loads(net_of.get((inst, "Q")), depth + 1)
        return found

    # First synchronizer stages: scan flops whose D the reset pins reach
    first_stages = set()
    for port in ("core_rst_n", "cfg_rst_n"):
        frontier = [port_net.get(port)]
        for _ in range(12):
            following = []
            for net in frontier:
                for inst, pin in design["nets"].get(net, []):
                    if inst in scan_flops and pin == "D":
                        first_stages.add(inst)
                    elif inst in components and BUFFER.match(components[inst]["master"]) and pin == "A":
                        following.append(net_of.get((inst, "Y")))
            frontier = following

    lengths = []
    problems = []
    seen = set()
    for chain in range(SCAN_CHAINS):
        net = port_net.get(f"scan_in[{chain}]")
        count = 0
        last = None
        while True:
            reached = loads(net)
            flops = [inst for inst, pin in reached if inst != "PIN"]
            if len(flops) != 1:
                ports = [pin for inst, pin in reached if inst == "PIN"]
                if f"scan_out[{chain}]" not in ports:
                    problems.append(f"chain {chain} breaks after {count} flops")
                break
            last = flops[0]
            if last in seen:
                problems.append(f"chain {chain} loops at {last}")
                break
            seen.add(last)
            count += 1
            net = net_of.get((last, "QN"))
        if last in first_stages:
            problems.append(f"chain {chain} ends on synchronizer stage {last}")
        lengths.append(count)

    stitched = sum(lengths)
    if stitched == 0:
        report.item("scan chains", False, "not stitched")
        return
    spread = (max(lengths) - min(lengths)) / max(lengths)
    report.item("scan chains", not problems and spread <= CHAIN_SPREAD and stitched == len(scan_flops),
                f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, "
                f"{stitched} of {len(scan_flops)} scan flops" + (f"; {problems[0]}" if problems else ""))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef-dir", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef"))
    args = parser.parse_args()

    settings = read_settings(args.config)
    sizes = read_lefs(sorted(glob.glob(os.path.join(args.lef_dir, "*.lef"))))
    design = read_def(args.def_file)
    regions = read_def(args.floorplan_def)["regions"]
    report = Report()

    rows = design["rows"]
    row_height = min(sizes[m][1] for m in sizes if m.startswith("TAPCELL"))
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[1] for r in rows) + row_height)
    halo = (float(settings.get("MACRO_ROWS_HALO_X", 0)), float(settings.get("MACRO_ROWS_HALO_Y", 0)))

    check_outline(report, design, sizes, core, settings)
    boxes, blockages, power, sinr = check_macros(report, design, sizes, core)
    check_keepouts(report, design, sizes, boxes, blockages, halo)
    check_blockage_density(report, design, regions, sizes, row_height)
    check_pins(report, design, core, boxes, power, sinr)
    check_lanes(report, design, sizes, core, boxes, power, sinr)
    check_settings(report, settings, design)
    check_chains(report, design)

    print(f"{report.failures} check(s) failed" if report.failures else "all checks passed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
