#!/usr/bin/env python3
# ============================================================================
# views_check.py : agreement of the hand-off views
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

TIMER_SCRIPT = Path(__file__).resolve().with_name("views_timer.tcl")
TIMER_SECONDS = 600
SUPPLY_USES = {"POWER", "GROUND"}
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\\?\S+?)\s*;")
TIMER_MESSAGE = re.compile(r"\b(warning|error)\b", re.IGNORECASE)


class ViewError(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

# Die of a DEF as (x0, y0, x1, y1) in microns, from its header
def def_die(path):
    units = None
    with open(path) as source:
        for line in source:
            fields = line.split()
            if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(fields[3])
            elif fields[:1] == ["DIEAREA"]:
                if units is None:
                    raise ViewError(f"{path}: DIEAREA comes before UNITS")
                numbers = [int(field) for field in fields if re.fullmatch(r"-?\d+", field)]
                xs, ys = numbers[0::2], numbers[1::2]
                if len(xs) != 2:
                    raise ViewError(f"{path}: the die is not a rectangle ({len(xs)} points)")
                return min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units
            elif fields[:1] in (["COMPONENTS"], ["PINS"]):
                break
    raise ViewError(f"{path}: no DIEAREA in the header")


# One macro of a LEF: name, origin, size and {pin: (direction, use)}
def lef_macro(path):
    macros = []
    pin = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.replace(";", " ").split()
            if not fields or fields[0].startswith("#"):
                continue
            keyword = fields[0]
            if keyword == "MACRO":
                macros.append({"name": fields[1], "origin": (0.0, 0.0), "size": None, "pins": {}})
            elif not macros:
                continue
            elif keyword == "SIZE" and pin is None:
                macros[-1]["size"] = (float(fields[1]), float(fields[3]))
            elif keyword == "ORIGIN" and pin is None:
                macros[-1]["origin"] = (float(fields[1]), float(fields[2]))
            elif keyword == "PIN":
                pin = {"name": fields[1], "direction": None, "use": "SIGNAL"}
            elif pin and keyword == "DIRECTION":
                pin["direction"] = fields[1]
            elif pin and keyword == "USE":
                pin["use"] = fields[1]
            elif pin and keyword == "END" and fields[1:2] == [pin["name"]]:
                if pin["name"] in macros[-1]["pins"]:
                    raise ViewError(f"{path} line {number}: pin {pin['name']} twice")
                macros[-1]["pins"][pin["name"]] = (pin["direction"], pin["use"])
                pin = None
    if len(macros) != 1:
        raise ViewError(f"{path}: {len(macros)} macros, where one is expected")
    macro = macros[0]
    if macro["size"] is None:
        raise ViewError(f"{path}: macro {macro['name']} has no SIZE")
    if pin is not None:
        raise ViewError(f"{path}: pin {pin['name']} has no END")
    return macro


# Ports of the top module of a netlist as {bit: direction}, from its
# declarations, which the writer puts ahead of every wire and instance
def netlist_ports(path, top):
    ports = {}
    inside = False
    with open(path) as source:
        for line in source:
            if not inside:
                inside = re.match(rf"^\s*module\s+{re.escape(top)}\b", line) is not None
                continue
            found = DECLARATION.match(line)
            if found:
                direction, high, low, name = found.groups()
                name = name.lstrip("\\")
                if high is None:
                    ports[name] = direction
                else:
                    step = 1 if int(high) >= int(low) else -1
                    for index in range(int(low), int(high) + step, step):
                        ports[f"{name}[{index}]"] = direction
            elif re.match(r"^\s*(wire|endmodule)\b", line) or re.match(r"^\s*\S+\s+\\?\S+\s*\(", line):
                break
    if not inside:
        raise ViewError(f"{path}: no module {top}")
    if not ports:
        raise ViewError(f"{path}: module {top} declares no ports")
    return ports


# ----------------------------------------------------------------------------
# Timer
# ----------------------------------------------------------------------------

# Runs the timer on the netlist, one SDC and one timing model at a corner,
# and returns the messages of each step and the model's ports.
def timer_session(work, corner, mode, libraries, netlist, sdc, liberty):
    log = work / f"timer_{corner}_{mode}.log"
    environment = dict(os.environ,
                       VIEWS_LIBRARIES=" ".join(libraries),
                       VIEWS_NETLIST=str(netlist),
                       VIEWS_SDC=str(sdc),
                       VIEWS_LIBERTY=str(liberty))
    command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(TIMER_SCRIPT)]
    try:
        run = subprocess.run(command, env=environment, stdout=subprocess.PIPE,
                             stderr=subprocess.STDOUT, text=True, timeout=TIMER_SECONDS)
    except subprocess.TimeoutExpired:
        raise ViewError(f"timer at {corner} with the {mode} SDC ran past {TIMER_SECONDS} s")
    except OSError as problem:
        raise ViewError(f"timer did not start: {problem}")
    log.write_text(run.stdout)

    steps = {"link": [], "sdc": [], "liberty": []}
    step = None
    model_ports = {}
    netlist_count = None
    done = False
    for line in run.stdout.splitlines():
        if line.startswith("views: "):
            words = line.split()
            if words[1] in steps and words[2:] == ["begin"]:
                step = words[1]
            elif words[1] in steps and words[2:] == ["end"]:
                step = None
            elif words[1] in steps and words[2:3] == ["stopped:"]:
                steps[words[1]].append(line[len("views: "):])
            elif words[1:3] == ["liberty", "cells"] and words[3] != "1":
                steps["liberty"].append(f"{words[3]} cells named imb, where one is expected")
            elif words[1:3] == ["netlist", "ports"]:
                netlist_count = int(words[3])
            elif words[1:3] == ["liberty", "port"]:
                model_ports[words[3]] = words[4]
            elif words[1] == "done":
                done = True
        elif step and TIMER_MESSAGE.search(line):
            steps[step].append(line.strip())
    if run.returncode != 0 or not done:
        raise ViewError(f"timer at {corner} with the {mode} SDC stopped (exit {run.returncode}), see {log}")
    return steps, model_ports, netlist_count


# ----------------------------------------------------------------------------
# Comparisons
# ----------------------------------------------------------------------------

# Differences between two port lists ({name: direction}) as error lines
def port_differences(reference_name, reference, other_name, other):
    errors = []
    for port in sorted(set(reference) - set(other)):
        errors.append(f"{other_name} lacks port {port}, which {reference_name} has")
    for port in sorted(set(other) - set(reference)):
        errors.append(f"{other_name} has port {port}, which {reference_name} lacks")
    for port in sorted(set(reference) & set(other)):
        if reference[port] != other[port]:
            errors.append(f"{other_name} gives port {port} as {other[port]}, {reference_name} as {reference[port]}")
    return errors


def verdict(errors):
    return "PASS" if not errors else "FAIL"


def pairs(values, option):
    found = {}
    for value in values:
        key, separator, path = value.partition("=")
        if not separator or not key or not path:
            raise ViewError(f"--{option} {value}: expected NAME=PATH")
        found.setdefault(key, []).append(path)
    return found


def check(arguments):
    errors = []
    models = {corner: paths[-1] for corner, paths in pairs(arguments.liberty, "liberty").items()}
    libraries = pairs(arguments.library, "library")
    modes = {mode: paths[-1] for mode, paths in pairs(arguments.sdc, "sdc").items()}
    if not models or not modes:
        raise ViewError("at least one Liberty file and one SDC are needed")
    for corner in models:
        if not libraries.get(corner):
            raise ViewError(f"no cell libraries for the {corner} corner")
    inputs = [arguments.layout, arguments.lef, arguments.netlist, arguments.lvs_netlist,
              *models.values(), *modes.values()]
    inputs += [path for paths in libraries.values() for path in paths]
    for path in inputs:
        if not Path(path).is_file():
            raise ViewError(f"{path}: missing")
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    # Outline
    die = def_die(arguments.layout)
    macro = lef_macro(arguments.lef)
    width, height = die[2] - die[0], die[3] - die[1]
    found = []
    if macro["name"] != arguments.top:
        found.append(f"LEF macro is {macro['name']}, not {arguments.top}")
    if any(abs(a - b) >= 0.0005 for a, b in zip(macro["size"], (width, height))):
        found.append(f"LEF size {macro['size'][0]} x {macro['size'][1]} differs from the die {width:.3f} x {height:.3f}")
    if any(abs(a + b) >= 0.0005 for a, b in zip(macro["origin"], die[:2])):
        found.append(f"LEF origin {macro['origin']} does not put the die corner {die[:2]} at 0 0")
    print(f"outline           LEF {macro['size'][0]:.3f} x {macro['size'][1]:.3f} um, "
          f"die {width:.3f} x {height:.3f} um  {verdict(found)}")
    errors += found

    # Ports of LEF and netlists
    lef_signals = {name: str(pin[0]).lower() for name, pin in macro["pins"].items() if pin[1] not in SUPPLY_USES}
    lef_supplies = {name: pin[1].lower() for name, pin in macro["pins"].items() if pin[1] in SUPPLY_USES}
    netlist = netlist_ports(arguments.netlist, arguments.top)
    lvs = netlist_ports(arguments.lvs_netlist, arguments.top)
    lvs_signals = {name: direction for name, direction in lvs.items() if name not in lef_supplies}
    lvs_supplies = {name: direction for name, direction in lvs.items() if name in lef_supplies}
    found = port_differences("the netlist", netlist, "LEF", lef_signals)
    found += port_differences("the netlist", netlist, "the LVS netlist", lvs_signals)
    if not lef_supplies:
        found.append("LEF has no supply pins")
    if set(lvs_supplies) != set(lef_supplies):
        found.append(f"LVS netlist supplies {sorted(lvs_supplies)} differ from LEF {sorted(lef_supplies)}")
    found += [f"LVS netlist gives supply {name} as {direction}"
              for name, direction in lvs_supplies.items() if direction != "inout"]
    print(f"ports             netlist {len(netlist)}, LEF {len(lef_signals)} and {len(lef_supplies)} supplies, "
          f"LVS netlist {len(lvs_signals)} and {len(lvs_supplies)} supplies  {verdict(found)}")
    errors += found

    # Timer: each SDC at each corner, and the corner's model
    for corner, liberty in models.items():
        for index, (mode, sdc) in enumerate(modes.items()):
            steps, model_ports, linked_ports = timer_session(work, corner, mode, libraries[corner],
                                                             arguments.netlist, sdc, liberty)
            found = [f"netlist at {corner}: {message}" for message in steps["link"]]
            if linked_ports != len(netlist):
                found.append(f"netlist at {corner}: the timer sees {linked_ports} ports, not {len(netlist)}")
            found += [f"sdc {mode} at {corner}: {message}" for message in steps["sdc"]]
            print(f"sdc {mode:<13} read on the routed netlist at {corner}  {verdict(found)}")
            errors += found
            if index:
                continue
            signals = {name: direction for name, direction in model_ports.items()
                       if direction not in ("power", "ground")}
            supplies = {name: direction for name, direction in model_ports.items()
                        if direction in ("power", "ground")}
            found = [f"Liberty {corner}: {message}" for message in steps["liberty"]]
            found += port_differences("the netlist", netlist, f"Liberty {corner}", signals)
            if supplies != lef_supplies:
                found.append(f"Liberty {corner} supplies {supplies} differ from LEF {lef_supplies}")
            print(f"liberty {corner:<9} loads, {len(signals)} ports and {len(supplies)} supplies  {verdict(found)}")
            errors += found

    # Stand-alone constraints
    for mode, sdc in modes.items():
        found = []
        with open(sdc) as source:
            for number, line in enumerate(source, 1):
                if re.match(r"^\s*source\b", line) or re.search(r"\[\s*source\b", line):
                    found.append(f"sdc {mode}: line {number} sources a file: {line.strip()}")
        print(f"sdc {mode:<13} sources no file  {verdict(found)}")
        errors += found
    return errors


def main():
    parser = argparse.ArgumentParser(description="Holds the hand-off views of the block to each other.")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF, for the die")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True, help="routed netlist without physical cells")
    parser.add_argument("--lvs-netlist", required=True, help="routed netlist with physical cells and supplies")
    parser.add_argument("--liberty", action="append", default=[], help="CORNER=FILE, once per corner")
    parser.add_argument("--library", action="append", default=[], help="CORNER=FILE of the cell libraries")
    parser.add_argument("--sdc", action="append", default=[], help="MODE=FILE, once per mode")
    parser.add_argument("--work", required=True, help="folder for the timer's logs")
    parser.add_argument("--top", default="imb")
    arguments = parser.parse_args()

    try:
        errors = check(arguments)
    except (OSError, ValueError, ViewError) as problem:
        errors = [str(problem)]
    for error in errors:
        print(f"error: {error}")
    print("VIEWS FAIL" if errors else "VIEWS PASS")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
