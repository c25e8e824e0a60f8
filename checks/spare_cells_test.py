#!/usr/bin/env python3
# ============================================================================
# spare_cells_test.py : spare-cell check on damaged layouts
# ============================================================================

import argparse
import re
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import spare_cells  # noqa: E402

CHECK = Path(__file__).resolve().parent / "spare_cells.py"
ITEM = re.compile(r"^(count|mix|reach by kind|reach|tied inputs|open outputs|scan and clock|placement|taken)"
                  r"\s+(PASS|FAIL)\s", re.M)
WORST_SITE = re.compile(r"^reach .* at \(([\d.]+), ([\d.]+)\) um", re.M)
MOVE_UM = 40.0


# ----------------------------------------------------------------------------
# Damaged copies
# ----------------------------------------------------------------------------

class Edit:
    def __init__(self, layout):
        self.layout = layout
        self.dropped_components = set()
        self.changed_components = {}
        self.dropped_nets = set()
        self.changed_nets = {}
        self.added_nets = []
        self.cut_at = None

    def change_net(self, name, function):
        earlier = self.changed_nets.get(name)
        self.changed_nets[name] = function if earlier is None else (lambda text: function(earlier(text)))

    def change_component(self, name, function):
        earlier = self.changed_components.get(name)
        self.changed_components[name] = function if earlier is None else (lambda text: function(earlier(text)))

    # A component takes a new name, on its own line and on its nets.
    def rename_component(self, name, new, masters):
        self.change_component(name, replace_once(f"- {name} ", f"- {new} "))
        for pin in masters[self.layout.components[name].master].pins:
            net = self.layout.pin_nets.get((name, pin))
            if net:
                self.change_net(net, lambda text, pin=pin: connect(disconnect(text, name, pin), new, pin))

    def add_net(self, name, connections):
        pins = " ".join(f"( {cell} {pin} )" for cell, pin in connections)
        self.added_nets.append(f"    - {name} {pins} + USE SIGNAL ;\n")

    # Components and their pins go, and nets left without a pin with them.
    def drop_components(self, names):
        self.dropped_components |= set(names)
        for net in self.layout.nets.values():
            pins = [(cell, pin) for cell, pin in net.connections if cell in self.dropped_components]
            if not pins:
                continue
            if len(pins) == len(net.connections):
                self.dropped_nets.add(net.name)
            for cell, pin in pins:
                self.change_net(net.name, lambda text, cell=cell, pin=pin: disconnect(text, cell, pin))

    def write(self, target):
        with open(self.layout.path) as source, open(target, "w") as output:
            section = None
            held = []
            for line in source:
                if self.cut_at and line.startswith(self.cut_at):
                    break
                if held:
                    held.append(line)
                    if line.rstrip().endswith(";"):
                        self.flush_net(held, output)
                        held = []
                    continue
                if line.startswith("COMPONENTS "):
                    section = "COMPONENTS"
                    line = f"COMPONENTS {len(self.layout.components) - len(self.dropped_components)} ;\n"
                elif line.startswith("NETS "):
                    section = "NETS"
                    line = f"NETS {len(self.layout.nets) - len(self.dropped_nets) + len(self.added_nets)} ;\n"
                elif line.startswith("END NETS"):
                    output.writelines(self.added_nets)
                    section = None
                elif line.startswith("END "):
                    section = None
                elif section and line.lstrip().startswith("- "):
                    name = line.split(None, 2)[1]
                    if section == "COMPONENTS":
                        if name in self.dropped_components:
                            continue
                        if name in self.changed_components:
                            if not line.rstrip().endswith(";"):
                                raise ValueError(f"component {name} runs over more than one line")
                            line = self.changed_components[name](line)
                    elif name in self.dropped_nets or name in self.changed_nets:
                        held = [line]
                        if line.rstrip().endswith(";"):
                            self.flush_net(held, output)
                            held = []
                        continue
                output.write(line)

    def flush_net(self, lines, output):
        name = lines[0].split(None, 2)[1]
        if name in self.dropped_nets:
            return
        output.write(self.changed_nets[name]("".join(lines)))


def connection_text(cell, pin):
    return re.compile(r"\(\s*" + re.escape(cell) + r"\s+" + re.escape(pin) + r"\s*\)\s?")


def disconnect(text, cell, pin):
    changed, count = connection_text(cell, pin).subn("", text, count=1)
    if count != 1:
        raise ValueError(f"no connection {cell} {pin} in '{text[:80]}'")
    return changed


def connect(text, cell, pin):
    head, name, rest = text.split(None, 2)
    return f"    {head} {name} ( {cell} {pin} ) {rest}"


def shift(line, distance):
    found = re.search(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \)", line)
    if not found:
        raise ValueError(f"no location in '{line.strip()}'")
    x = int(found.group(2)) + distance
    return line[:found.start(2)] + str(x) + line[found.end(2):]


def replace_once(old, new):
    def change(line):
        if old not in line:
            raise ValueError(f"no '{old}' in '{line.strip()}'")
        return line.replace(old, new, 1)
    return change


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

class Inputs:
    def __init__(self, arguments):
        self.arguments = arguments
        self.mix = spare_cells.read_mix(arguments.mix)
        self.masters, self.sites = spare_cells.read_lefs(arguments.lef)
        self.layout = spare_cells.read_def(arguments.layout)
        self.plan = spare_cells.read_def(arguments.floorplan_def)
        self.block = spare_cells.Block(self.layout, self.masters, self.sites, self.mix)
        spare_cells.check_mix(self.block)
        if not self.block.complete:
            raise ValueError(f"{arguments.layout} holds no complete spare cluster")

        # Damage goes to the middle cluster, and the flop of the mix
        self.cluster = sorted(self.block.complete)[len(self.block.complete) // 2]
        self.members = self.block.clusters[self.cluster]
        flops = [name for name in self.mix if any(use == "CLOCK" for _, use in
                 self.masters[self.mix[name][0]].pins.values())]
        self.flop = self.members[flops[0]] if flops else None
        self.logic = [self.members[name] for name in self.mix if self.mix[name][1]]

        # The ECO copy opens the cluster with the most others near it, so
        # that what it takes stays within reach of the rest.
        centres = {}
        for cluster in self.block.complete:
            points = [self.block.centre(component) for component in self.block.clusters[cluster].values()]
            centres[cluster] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        near = 2 * spare_cells.REACH_UM * self.layout.units
        self.opened = max(sorted(centres), key=lambda cluster: sum(
            1 for x, y in centres.values() if abs(x - centres[cluster][0]) + abs(y - centres[cluster][1]) <= near))

    def cluster_names(self, cluster, layout):
        return [name for name in layout.components if name.startswith(f"spare_{cluster}_")]

    def check(self, layout, plan, taken=None):
        command = [sys.executable, str(CHECK), "--def", str(layout), "--floorplan-def", str(plan),
                   "--mix", self.arguments.mix]
        for lef in self.arguments.lef:
            command += ["--lef", lef]
        if taken:
            command += ["--taken", str(taken)]
        result = subprocess.run(command, capture_output=True, text=True)
        return result.returncode, result.stdout + result.stderr


def cluster_moved(inputs, folder):
    edit = Edit(inputs.layout)
    right = max(row["x"] + row["step"][0] * row["columns"] for row in inputs.layout.rows)
    distance = round(MOVE_UM * inputs.layout.units)
    boxes = [inputs.block.box(component) for component in inputs.members.values()]
    if max(box[2] for box in boxes) + distance > right:
        distance = -distance
    for component in inputs.members.values():
        edit.changed_components[component.name] = lambda line, distance=distance: shift(line, distance)
    return write(folder, edit), inputs.arguments.floorplan_def, f"spare_{inputs.cluster} by {distance} DBU"


def cluster_removed(inputs, folder):
    edit = Edit(inputs.layout)
    edit.drop_components(inputs.cluster_names(inputs.cluster, inputs.layout))
    return write(folder, edit), inputs.arguments.floorplan_def, f"spare_{inputs.cluster} from the routed layout"


def input_floating(inputs, folder):
    edit = Edit(inputs.layout)
    cell = inputs.logic[0]
    pin = sorted(inputs.mix[cell.name.split("_", 2)[2]][1])[0]
    net = inputs.layout.pin_nets[(cell.name, pin)]
    edit.change_net(net, lambda text: disconnect(text, cell.name, pin))
    return write(folder, edit), inputs.arguments.floorplan_def, f"{cell.name} {pin} off {net}"


def output_connected(inputs, folder):
    edit = Edit(inputs.layout)
    cell = inputs.logic[0]
    pin = inputs.block.master(cell).outputs()[0]
    net = functional_net(inputs)
    edit.change_net(net, lambda text: connect(text, cell.name, pin))
    return write(folder, edit), inputs.arguments.floorplan_def, f"{cell.name} {pin} onto {net}"


def clock_connected(inputs, folder):
    if inputs.flop is None:
        raise ValueError("the mix holds no flop")
    edit = Edit(inputs.layout)
    cell = inputs.flop.name
    tie = inputs.layout.pin_nets[(cell, "CLK")]
    clock = clock_net(inputs)
    edit.change_net(tie, lambda text: disconnect(text, cell, "CLK"))
    edit.change_net(clock, lambda text: connect(text, cell, "CLK"))
    return write(folder, edit), inputs.arguments.floorplan_def, f"{cell} CLK onto {clock}"


def cell_placed(inputs, folder):
    edit = Edit(inputs.layout)
    cell = inputs.logic[0].name
    edit.changed_components[cell] = replace_once("+ FIXED (", "+ PLACED (")
    return write(folder, edit), inputs.arguments.floorplan_def, f"{cell} PLACED"


def cell_slvt(inputs, folder):
    edit = Edit(inputs.layout)
    cell = inputs.logic[0]
    slvt = re.sub(r"_(R|L)$", "_SL", cell.master)
    edit.changed_components[cell.name] = replace_once(f" {cell.master} ", f" {slvt} ")
    return write(folder, edit), inputs.arguments.floorplan_def, f"{cell.name} made {slvt}"


# Every cluster that reaches the worst site goes from both layouts, which
# leaves that site beyond the reach.
def site_uncovered(inputs, folder):
    x, y = (float(value) * inputs.layout.units for value in inputs.worst_site)
    gone = []
    for cluster in inputs.block.complete:
        centres = [inputs.block.centre(component) for component in inputs.block.clusters[cluster].values()]
        far = (max(abs(x - centre[0]) for centre in centres) + max(abs(y - centre[1]) for centre in centres))
        if far <= spare_cells.REACH_UM * inputs.layout.units + 1:
            gone.append(cluster)
    paths = []
    for layout, name in ((inputs.layout, "routed.def"), (inputs.plan, "floorplan.def")):
        edit = Edit(layout)
        edit.drop_components(name for cluster in gone for name in inputs.cluster_names(cluster, layout))
        paths.append(write(folder, edit, name))
    return paths[0], paths[1], f"{len(gone)} clusters round ({inputs.worst_site[0]}, {inputs.worst_site[1]}) um"


def no_clusters(inputs, folder):
    paths = []
    for layout, name in ((inputs.layout, "routed.def"), (inputs.plan, "floorplan.def")):
        edit = Edit(layout)
        edit.drop_components(component for component in layout.components if component.startswith("spare_"))
        paths.append(write(folder, edit, name))
    return paths[0], paths[1], "every spare cell from both layouts"


def cut_short(inputs, folder):
    edit = Edit(inputs.layout)
    edit.cut_at = "END NETS"
    return write(folder, edit), inputs.arguments.floorplan_def, "routed layout ends before END NETS"


def floorplan_missing(inputs, folder):
    return inputs.arguments.layout, folder / "missing.def", "no floorplan layout"


# A metal-only ECO on one cluster: two inverters in series before a load of
# a data net, the flop clocked from a functional flop's leaf and cut into
# its chain ahead of it, with D held low, and a pin of another data net held
# low by the cluster's low tie. Returns the edit and the rows of its list.
def open_cluster(inputs):
    edit = Edit(inputs.layout)
    cluster = inputs.opened
    high = inputs.layout.pin_nets[(f"spare_{cluster}_tiehi", "H")]
    low = inputs.layout.pin_nets[(f"spare_{cluster}_tielo", "L")]
    first, second, flop = (f"eco_{cluster}_{member}" for member in ("inv0", "inv1", "flop0"))
    for member, new in (("inv0", first), ("inv1", second), ("flop0", flop)):
        edit.rename_component(f"spare_{cluster}_{member}", new, inputs.masters)

    # Inverter pair
    data = functional_net(inputs)
    load = input_load(inputs, data)
    for cell in (first, second):
        edit.change_net(high, lambda text, cell=cell: disconnect(text, cell, "A"))
    edit.change_net(data, lambda text: connect(disconnect(text, *load), first, "A"))
    edit.add_net(f"eco_{cluster}_first", [(first, "Y"), (second, "A")])
    edit.add_net(f"eco_{cluster}_second", [(second, "Y"), load])

    # Flop on a leaf and a chain
    functional = functional_flop(inputs)
    nets = {pin: inputs.layout.pin_nets[(functional, pin)] for pin in ("CLK", "SE", "SI")}
    for pin in ("CLK", "SE", "SI"):
        edit.change_net(low, lambda text, pin=pin: disconnect(text, flop, pin))
    edit.change_net(nets["CLK"], lambda text: connect(text, flop, "CLK"))
    edit.change_net(nets["SE"], lambda text: connect(text, flop, "SE"))
    edit.change_net(nets["SI"], lambda text: connect(disconnect(text, functional, "SI"), flop, "SI"))
    edit.add_net(f"eco_{cluster}_chain", [(flop, "QN"), (functional, "SI")])

    # A constant from the low tie
    other = functional_net(inputs, {data})
    constant = input_load(inputs, other)
    edit.change_net(other, lambda text: disconnect(text, *constant))
    edit.change_net(low, lambda text: connect(text, *constant))

    rows = [(f"spare_{cluster}_inv0", first, f"inverter into {load[0]} {load[1]}"),
            (f"spare_{cluster}_inv1", second, f"inverter into {load[0]} {load[1]}"),
            (f"spare_{cluster}_flop0", flop, f"flop ahead of {functional} on its chain"),
            (f"spare_{cluster}_tielo", f"spare_{cluster}_tielo", f"holds {constant[0]} {constant[1]} low")]
    return edit, rows


def write_list(folder, rows):
    path = folder / "taken.txt"
    with open(path, "w") as output:
        for row in rows:
            output.write("  ".join(row) + "\n")
    return path


def opened_listed(inputs, folder):
    edit, rows = open_cluster(inputs)
    return (write(folder, edit), inputs.arguments.floorplan_def, f"spare_{inputs.opened} opened and listed",
            write_list(folder, rows))


def opened_unlisted(inputs, folder):
    edit, _ = open_cluster(inputs)
    return write(folder, edit), inputs.arguments.floorplan_def, f"spare_{inputs.opened} opened, no list"


def taken_not_listed(inputs, folder):
    edit, rows = open_cluster(inputs)
    return (write(folder, edit), inputs.arguments.floorplan_def, f"{rows[1][1]} left out of the list",
            write_list(folder, rows[:1] + rows[2:]))


def tie_not_listed(inputs, folder):
    edit, rows = open_cluster(inputs)
    return (write(folder, edit), inputs.arguments.floorplan_def, f"{rows[3][0]} left out of the list",
            write_list(folder, rows[:3]))


def listed_still_tied(inputs, folder):
    edit, rows = open_cluster(inputs)
    spare = f"spare_{inputs.opened}_nand0"
    new = f"eco_{inputs.opened}_nand0"
    edit.rename_component(spare, new, inputs.masters)
    return (write(folder, edit), inputs.arguments.floorplan_def, f"{new} listed, its inputs on the tie net",
            write_list(folder, rows + [(spare, new, "gate")]))


def unlisted_connected(inputs, folder):
    edit, rows = open_cluster(inputs)
    cell = f"spare_{inputs.opened}_buf0"
    tie = inputs.layout.pin_nets[(cell, "A")]
    net = functional_net(inputs)
    edit.change_net(tie, lambda text: disconnect(text, cell, "A"))
    edit.change_net(net, lambda text: connect(text, cell, "A"))
    return (write(folder, edit), inputs.arguments.floorplan_def, f"{cell} A onto {net}, not listed",
            write_list(folder, rows))


def taken_moved(inputs, folder):
    edit, rows = open_cluster(inputs)
    spare = inputs.layout.components[rows[0][0]]
    distance = inputs.masters[spare.master].size[0] * inputs.layout.units
    edit.change_component(spare.name, lambda line: shift(line, round(distance)))
    return (write(folder, edit), inputs.arguments.floorplan_def, f"{rows[0][1]} by {round(distance)} DBU",
            write_list(folder, rows))


def taken_resized(inputs, folder):
    edit, rows = open_cluster(inputs)
    spare = inputs.layout.components[rows[1][0]]
    larger = re.sub(r"x\d+", "x2", spare.master, count=1)
    edit.change_component(spare.name, replace_once(f" {spare.master} ", f" {larger} "))
    return (write(folder, edit), inputs.arguments.floorplan_def, f"{rows[1][1]} made {larger}",
            write_list(folder, rows))


# Every XOR gate that reaches the worst site goes from both layouts, which
# leaves that site beyond the reach of its kind.
def kind_uncovered(inputs, folder):
    x, y = (float(value) * inputs.layout.units for value in inputs.worst_site)
    gone = []
    for cluster in inputs.block.complete:
        cell = inputs.block.clusters[cluster].get("xor0")
        centre = inputs.block.centre(cell) if cell else None
        if centre and abs(x - centre[0]) + abs(y - centre[1]) <= spare_cells.KIND_REACH_UM * inputs.layout.units:
            gone.append(cell.name)
    paths = []
    for layout, name in ((inputs.layout, "routed.def"), (inputs.plan, "floorplan.def")):
        edit = Edit(layout)
        edit.drop_components(gone)
        paths.append(write(folder, edit, name))
    return paths[0], paths[1], f"{len(gone)} XOR gates round the worst site", write_list(folder, [])


# A data net between functional cells, off the clock and scan nets
def functional_net(inputs, skipped=()):
    for net in inputs.layout.nets.values():
        cells = [cell for cell, _ in net.connections]
        pins = {pin for _, pin in net.connections}
        if (net.use == "SIGNAL" and len(cells) >= 2 and "PIN" not in cells and not pins & {"SI", "SE", "CLK"}
                and not net.name.startswith("scan_") and not any(cell.startswith("spare_") for cell in cells)
                and net.name not in skipped):
            return net.name
    raise ValueError("no functional net")


def input_load(inputs, net):
    for connection in inputs.layout.nets[net].connections:
        if inputs.block.pin_use(connection)[0] == "INPUT":
            return connection
    raise ValueError(f"net {net} has no input pin")


# A functional scan flop with its clock, enable and scan input on nets
def functional_flop(inputs):
    for name, component in inputs.layout.components.items():
        if component.master.startswith("SDFH") and not name.startswith("spare_") and all(
                (name, pin) in inputs.layout.pin_nets for pin in ("CLK", "SE", "SI")):
            return name
    raise ValueError("no functional scan flop")


def clock_net(inputs):
    for net in inputs.layout.nets.values():
        if net.use == "CLOCK" and any(pin == "CLK" for _, pin in net.connections):
            return net.name
    raise ValueError("no clock net with a clock pin")


def write(folder, edit, name="routed.def"):
    path = folder / name
    edit.write(path)
    return path


# Name, how the copy is made, and the item that must fail (None for an
# input the check must refuse, "pass" for a copy that it must pass)
CASES = [
    ("cluster moved",         cluster_moved,       "placement"),
    ("cluster removed",       cluster_removed,     "placement"),
    ("input floating",        input_floating,      "tied inputs"),
    ("output on a net",       output_connected,    "open outputs"),
    ("flop clock on a clock", clock_connected,     "scan and clock"),
    ("cell PLACED",           cell_placed,         "placement"),
    ("cell made SLVT",        cell_slvt,           "placement"),
    ("site beyond reach",     site_uncovered,      "reach"),
    ("no clusters",           no_clusters,         "count"),
    ("layout cut short",      cut_short,           None),
    ("floorplan missing",     floorplan_missing,   None),
    ("opened and listed",     opened_listed,       "pass"),
    ("opened without a list", opened_unlisted,     "mix"),
    ("taken, not listed",     taken_not_listed,    "taken"),
    ("tie taken, not listed", tie_not_listed,      "taken"),
    ("listed, still tied",    listed_still_tied,   "taken"),
    ("unlisted, connected",   unlisted_connected,  "taken"),
    ("taken cell moved",      taken_moved,         "taken"),
    ("taken cell resized",    taken_resized,       "taken"),
    ("kind beyond reach",     kind_uncovered,      "reach by kind"),
]


def run_case(inputs, work, case):
    title, build, expected = case
    folder = work / re.sub(r"\W+", "_", title)
    folder.mkdir()
    try:
        layout, plan, what, *taken = build(inputs, folder)
    except (OSError, ValueError, KeyError, IndexError) as problem:
        return False, f"{title:<24} FAIL  copy not made: {problem}", ""
    code, output = inputs.check(layout, plan, *taken)
    for path in folder.iterdir():
        path.unlink()
    results = dict(ITEM.findall(output))
    refused = "SPARE CELLS FAIL" in output and code != 0
    if expected is None:
        good = refused and re.search(r"^error: ", output, re.M) is not None
        reason = "refused with an error" if good else "not refused"
    elif expected == "pass":
        good = code == 0 and "SPARE CELLS PASS" in output
        failed = [item for item, result in results.items() if result == "FAIL"]
        reason = "passes" if good else f"fails {', '.join(failed) or 'as a whole'}"
    else:
        good = refused and results.get(expected) == "FAIL"
        failed = [item for item, result in results.items() if result == "FAIL"]
        reason = f"fails {', '.join(failed) or 'nothing'}"
    line = f"{title:<24} {'pass' if good else 'FAIL'}  {what}; {reason}"
    return good, line, output


def main():
    parser = argparse.ArgumentParser(description="The spare-cell check must fail on damaged layouts.")
    parser.add_argument("--def", dest="layout", required=True, help="routed layout with spare clusters")
    parser.add_argument("--floorplan-def", required=True, help="layout of the floorplan stage")
    parser.add_argument("--mix", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--work", help="folder for the damaged copies (a temporary one by default)")
    parser.add_argument("--jobs", type=int, default=1)
    arguments = parser.parse_args()

    try:
        inputs = Inputs(arguments)
    except (OSError, ValueError, spare_cells.InputError) as problem:
        print(f"error: {problem}")
        print("SPARE CELLS TEST FAIL")
        return 1

    code, output = inputs.check(arguments.layout, arguments.floorplan_def)
    intact = code == 0 and "SPARE CELLS PASS" in output
    worst = WORST_SITE.search(output)
    print(f"{'intact':<24} {'pass' if intact else 'FAIL'}  {arguments.layout}")
    if not intact or worst is None:
        print(output)
        print("SPARE CELLS TEST FAIL")
        return 1
    inputs.worst_site = worst.groups()

    with tempfile.TemporaryDirectory(dir=arguments.work) as name:
        with ThreadPoolExecutor(max_workers=max(arguments.jobs, 1)) as pool:
            results = list(pool.map(lambda case: run_case(inputs, Path(name), case), CASES))
    good = True
    for passed, line, output in results:
        print(line)
        if not passed:
            good = False
            print("\n".join(f"    {text}" for text in output.splitlines()))
    print("SPARE CELLS TEST PASS" if good else "SPARE CELLS TEST FAIL")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
