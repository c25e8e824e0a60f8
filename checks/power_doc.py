#!/usr/bin/env python3
# ============================================================================
# power_doc.py : power report of the routed block
# ============================================================================

import argparse
import gzip
import re
import subprocess
import sys
import textwrap
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import netlist as verilog  # noqa: E402
import power_units  # noqa: E402
from power_ratios import FULL, RUNS, Failure, read_report, read_window  # noqa: E402

SCRIPT = "checks/power_doc.py"
RUN_TITLES = {"idle": "Idle", "quarter": "Quarter load", "workload": "Full load"}
MEMORIES = {"fakeram_256x128": "Power matrix", "fakeram_256x64": "SINR matrix", "fakeram7_64x256": "Shares"}
STANDARD_CELL_LIB = re.compile(r"asap7sc7p5t_\w+_(TT|SS|FF)_")

# Lines of the power check and of the share check
CHECK_RUN = re.compile(r"^(idle|quarter|workload)\s+\S+\s+(\d+)\s+(\d+)\s+([\d.]+)\s+[\d.]+\s+[\d.]+\s+[\d.]+"
                       r"\s+[\d.]+%\s+[\d.]+%\s+([\d.]+)%\s+([\d.]+)%\s*$", re.M)
CHECK_RATIO = re.compile(r"^(idle|quarter) / full\s+([\d.]+)%\s+([\d.]+)%\s+limit\s+(pass|FAIL)\s*$", re.M)
CHECK_CORNER = re.compile(r"^libraries\s+.*standard cells at (\S+)\s*$", re.M)
CHECK_VERDICT = re.compile(r"^POWER (PASS|FAIL)\s*$", re.M)
SHARES_GATED = re.compile(r"^gated flops\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+>=\s*([\d.]+)%\s+(pass|FAIL)\s*$", re.M)
SHARES_VERDICT = re.compile(r"^SHARES (PASS|FAIL)\s*$", re.M)


# ============================================================================
# Inputs
# ============================================================================

# The check's own table and verdicts. The report is written for a routed
# block only, and from a check that ran to its end without an error.
def read_check(path):
    if not path.exists():
        raise Failure(f"{path}: missing")
    text = path.read_text()
    errors = re.findall(r"^error: .*$", text, re.M)
    if errors:
        raise Failure(f"{path}: the power check stopped with '{errors[0]}'")
    if CHECK_VERDICT.search(text) is None:
        raise Failure(f"{path}: no verdict of the power check")
    if not re.search(r"^parasitics\s+extracted", text, re.M) or not re.search(r"^clocks\s+propagated", text, re.M):
        raise Failure(f"{path}: not a routed block with extracted parasitics and propagated clocks")
    corner = CHECK_CORNER.search(text)
    runs = {found.group(1): {"fields": int(found.group(2)), "updates": int(found.group(3)),
                             "cells_mw": float(found.group(4)), "unknown_nets": float(found.group(5)),
                             "unknown_time": float(found.group(6))}
            for found in CHECK_RUN.finditer(text)}
    ratios = {found.group(1): (float(found.group(2)), float(found.group(3)), found.group(4) == "pass")
              for found in CHECK_RATIO.finditer(text)}
    missing = [name for name in RUNS if name not in runs] + [name for name in ("idle", "quarter") if name not in ratios]
    if corner is None or missing:
        raise Failure(f"{path}: no line for {', '.join(missing) or 'the corner'}")
    units = read_units(path, text, runs)
    return {"corner": corner.group(1), "runs": runs, "ratios": ratios, "units": units,
            "classes": read_classes(path, text, units)}


# The check's split by unit: one line per unit with a figure for each run and
# the cell count, adding up to each run's standard-cell total
def read_units(path, text, runs):
    units = {}
    for unit in power_units.UNITS:
        found = re.search(rf"^{re.escape(unit)}\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+(\d+)\s*$", text, re.M)
        if found is None:
            raise Failure(f"{path}: no split line for unit '{unit}'")
        units[unit] = {"power": dict(zip(RUNS, map(float, found.group(1, 2, 3)))), "cells": int(found.group(4))}
    for name in RUNS:
        total = sum(row["power"][name] for row in units.values())
        if abs(total - runs[name]["cells_mw"]) > 0.002 * runs[name]["cells_mw"] + 0.002:
            raise Failure(f"{path}: the units add up to {total:.3f} mW in {name}, not {runs[name]['cells_mw']:.3f} mW")
    return units


# The check's split of the ingress, the lanes and the gated clock network
# by class: one line per class, each split unit's classes adding up to its
# unit line. A class that the netlist lacks has a line with 0 cells.
CLASS_HEADING = re.compile(r"^Standard-cell power by class", re.M)


def read_classes(path, text, units):
    classes = {}
    for label in power_units.CLASSES:
        found = re.search(rf"^{re.escape(label)}\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+(\d+)\s*$", text, re.M)
        if found is None:
            raise Failure(f"{path}: no split line for class '{label}'")
        classes[label] = {"power": dict(zip(RUNS, map(float, found.group(1, 2, 3)))), "cells": int(found.group(4))}
    for unit in power_units.SPLIT_UNITS:
        members = [label for label in power_units.CLASSES if power_units.unit_of(label) == unit]
        cells = sum(classes[label]["cells"] for label in members)
        if cells != units[unit]["cells"]:
            raise Failure(f"{path}: the classes of the {unit} hold {cells} cells, not {units[unit]['cells']}")
        for name in RUNS:
            total = sum(classes[label]["power"][name] for label in members)
            if abs(total - units[unit]["power"][name]) > 0.0005 * (len(members) + 1) + 0.0001:
                raise Failure(f"{path}: the classes of the {unit} add up to {total:.3f} mW in {name}, "
                              f"not {units[unit]['power'][name]:.3f} mW")
    return classes


# A baseline is the power check's report of an earlier build, kept as a run
# report: its three totals and its unknown share of net-time, and its split
# by unit and class where the report has the class split
def read_baseline(item):
    if "=" not in item:
        raise Failure(f"baseline '{item}': not TITLE=PATH")
    title, path = item.split("=", 1)
    path = Path(path)
    if not path.exists():
        raise Failure(f"{path}: missing")
    text = path.read_text()
    runs = {found.group(1): {"cells_mw": float(found.group(4)), "unknown_time": float(found.group(6))}
            for found in CHECK_RUN.finditer(text)}
    missing = [name for name in RUNS if name not in runs]
    if missing:
        raise Failure(f"{path}: no line for {', '.join(missing)}")
    split = None
    if CLASS_HEADING.search(text):
        units = read_units(path, text, runs)
        split = {"units": units, "classes": read_classes(path, text, units)}
    return title, runs, split


def read_shares(path):
    if not path.exists():
        raise Failure(f"{path}: missing")
    text = path.read_text()
    errors = re.findall(r"^error: .*$", text, re.M)
    if errors:
        raise Failure(f"{path}: the share check stopped with '{errors[0]}'")
    gated = SHARES_GATED.search(text)
    if gated is None or SHARES_VERDICT.search(text) is None:
        raise Failure(f"{path}: no gated flop line or no verdict")
    return {"gated": int(gated.group(1)), "flops": int(gated.group(2)), "share": float(gated.group(3)),
            "least": float(gated.group(4)), "good": gated.group(5) == "pass"}


# Voltage and temperature of the standard-cell libraries, which must agree
def read_conditions(libraries):
    found = set()
    for library in libraries:
        if not STANDARD_CELL_LIB.search(Path(library).name):
            continue
        opener = gzip.open if library.endswith(".gz") else open
        with opener(library, "rt") as source:
            header = source.read(8000)
        voltage = re.search(r"^\s*nom_voltage\s*:\s*([\d.]+)", header, re.M)
        temperature = re.search(r"^\s*nom_temperature\s*:\s*(-?[\d.]+)", header, re.M)
        if voltage is None or temperature is None:
            raise Failure(f"{library}: no nominal voltage or temperature")
        found.add((float(voltage.group(1)), float(temperature.group(1))))
    if len(found) != 1:
        raise Failure(f"the standard-cell libraries give {len(found)} sets of conditions, not one")
    return found.pop()


# Instances of each budgeted macro, and the nets that their outputs drive
def read_macros(netlist_path, limits_path):
    with open(limits_path, "rb") as source:
        budgets = tomllib.load(source).get("power", {}).get("macro_mw", {})
    if not budgets:
        raise Failure(f"{limits_path}: no macro budgets under [power]")
    design = verilog.read(netlist_path, "imb")
    counts = dict.fromkeys(budgets, 0)
    outputs = set()
    for cell, name, pins in design.instances:
        if re.search(r"_ASAP7_75t_(R|L|SL)$", cell):
            continue
        if cell not in budgets:
            raise Failure(f"{limits_path}: no budget for macro {cell} ({name})")
        counts[cell] += 1
        for pin in pins:
            if pin in verilog.OUTPUT_PINS:
                outputs.update(net for net in verilog.pin_bits(pins, pin).values() if not net.startswith("'"))
    unused = [cell for cell, count in counts.items() if count == 0]
    if unused:
        raise Failure(f"{netlist_path}: no instance of the budgeted macro {unused[0]}")
    return [(cell, counts[cell], float(budgets[cell])) for cell in budgets], len(outputs)


def describe_checkout():
    try:
        result = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True, text=True,
                                cwd=Path(__file__).resolve().parent)
    except OSError as problem:
        raise Failure(f"git: {problem}")
    if result.returncode != 0 or not result.stdout.strip():
        raise Failure(f"git describe: {result.stderr.strip() or 'no answer'}")
    return result.stdout.strip()


# ============================================================================
# Figures
# ============================================================================

# Standard cells alone, as the check counts them: macros and pads are
# taken off each column.
def cell_split(power):
    split = power["split"]
    for group in ("Macro", "Pad", "Total"):
        if group not in split:
            raise Failure(f"no {group} line in the power report")
    return [(split["Total"][column] - split["Macro"][column] - split["Pad"][column]) * 1e3 for column in range(4)]


def net_origins(name, power):
    origins = dict(power["net_activity"])
    if not origins:
        raise Failure(f"{name}: the power report has no count of nets by activity origin")
    simulated = origins.pop("saif", 0)
    clock = origins.pop("clock", 0)
    undriven = origins.pop("undriven", 0)
    other = sum(origins.values())
    return {"simulated": simulated, "clock": clock, "other": other, "undriven": undriven,
            "total": simulated + clock + other + undriven}


# ============================================================================
# Document
# ============================================================================

# A column named in wrap is broken into lines of at most that width, each
# further line a row with the other columns blank, which continues the row
# above it.
def table(header, rows, right=(), wrap=None):
    if wrap:
        lines = []
        for row in rows:
            parts = [textwrap.wrap(cell, wrap[index]) or [""] if index in wrap else [cell]
                     for index, cell in enumerate(row)]
            for line in range(max(len(part) for part in parts)):
                lines.append([part[line] if line < len(part) else "" for part in parts])
        rows = lines
    columns = list(zip(header, *rows))
    widths = [max(len(cell) for cell in column) for column in columns]

    def line(cells):
        return "  ".join(cell.rjust(width) if index in right else cell.ljust(width)
                         for index, (cell, width) in enumerate(zip(cells, widths))).rstrip()

    rule = "  ".join("=" * width for width in widths)
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


def section(title):
    return [title, "=" * len(title), ""]


def paragraph(text):
    words, lines, current = text.split(), [], ""
    for word in words:
        if current and len(current) + 1 + len(word) > 78:
            lines.append(current)
            current = word
        else:
            current = f"{current} {word}" if current else word
    return lines + [current, ""]


def milliwatts(value):
    return f"{value:.3f}"


def verdict(good):
    return "met" if good else "NOT MET"


# Rows of the class split: the classes of the ingress and lanes, each unit's
# row below its classes, then the lanes' clock subtrees and the lanes with
# them. Each row is a class, a unit or a sum of classes.
LANE_CLOCK = ("clock gates: lanes", "gated clock subtrees: lanes")
CLASS_ROWS = [(label, power_units.CLASS_HOLDS[label]) for label in power_units.CLASSES
              if power_units.unit_of(label) in ("ingress", "lanes")] + [
    ("lanes: clock subtrees", "the lane gates, every clock gate and clock buffer below them and the logic of "
                              "their enables")]


def class_title(label):
    unit, _, part = label.partition(": ")
    return f"{unit[0].upper() + unit[1:]}, {part}"


def split_rows():
    rows = []
    for unit in ("ingress", "lanes"):
        rows += [(label, class_title(label)) for label in power_units.CLASSES if power_units.unit_of(label) == unit]
        rows.append((unit, f"{unit[0].upper() + unit[1:]}, total"))
    rows.append(("lanes: clock subtrees", "Lanes, clock subtrees"))
    rows.append(("lanes with clock subtrees", "Lanes with their clock subtrees"))
    return rows


def split_entry(label, units, classes):
    if label in classes:
        return classes[label]
    if label in units:
        return units[label]
    parts = [classes[name] for name in LANE_CLOCK]
    if label == "lanes with clock subtrees":
        parts.append(units["lanes"])
    return {"cells": sum(part["cells"] for part in parts),
            "power": {name: sum(part["power"][name] for part in parts) for name in RUNS}}


def write_document(output, figures):
    check, shares, powers, windows = figures["check"], figures["shares"], figures["powers"], figures["windows"]
    cells = {name: cell_split(powers[name]) for name in RUNS}
    origins = {name: net_origins(name, powers[name]) for name in RUNS}
    full_window = windows[FULL]
    voltage, temperature = figures["conditions"]
    title = "Interference Map Builder: Power Report"
    lines = ["..", "   " + "=" * 76, f"   {output.name} : standard-cell power of the three workload runs",
             "   " + "=" * 76, "", "=" * len(title), title, "=" * len(title), "", ".. sectnum::", ""]

    lines += paragraph(
        "The imb block is measured on its routed netlist, with extracted parasitics and the built clock "
        "trees, in the idle, quarter-load and full-load runs of its testbench. Each figure covers the "
        f"standard cells over one window of {full_window['cycles']:,} core_clk cycles. The SRAM macros are "
        f"given apart, as estimates. This report is generated by ``{SCRIPT}`` (``make power-report``) "
        "from the outputs of the power check and the share check, and is not edited by hand.")

    # Conditions
    simulated = sorted({(origins[name]["simulated"], origins[name]["total"]) for name in RUNS})
    if len(simulated) == 1:
        count, total = simulated[0]
        activity = f"{count:,} of {total:,} nets ({count / total:.1%}) in each run"
    else:
        shares_text = [f"{count / total:.1%}" for count, total in simulated]
        activity = f"{min(shares_text)} to {max(shares_text)} of the nets"
    lines += section("Conditions")
    lines += paragraph("The figures were taken under the conditions of the following table.")
    layout = ", ".join(Path(path).name for path in figures["layout"])
    lines += table(["Item", "Value"], [
        ["Run", figures["run_name"]],
        ["Commit", figures["commit"]],
        ["Netlist and layout", layout],
        ["Corner", f"{check['corner']}, {voltage:g} V, {temperature:g} C (standard cells)"],
        ["SRAM views", "Typical only"],
        ["Parasitics", f"Extracted, {powers[FULL]['nets_annotated']:,} of {powers[FULL]['nets']:,} nets"],
        ["Clocks", "Propagated through the built trees"],
        ["Window", f"{full_window['cycles']:,} core_clk cycles, from {full_window['open_ns']:,.1f} to "
                   f"{full_window['close_ns']:,.1f} ns in each run"],
        ["Activity from simulation", activity],
    ])

    # Standard cells
    lines += section("Standard-cell power")
    lines += paragraph("The following table gives the power of the standard cells in each run, with the "
                       "fields started and the updates sent within the window.")
    rows = []
    for name in RUNS:
        internal, switching, leakage, total = cells[name]
        rows.append([RUN_TITLES[name], str(windows[name]["field_starts"]), f"{windows[name]['updates']:,}",
                     milliwatts(internal), milliwatts(switching), milliwatts(leakage), milliwatts(total)])
    lines += table(["Run", "Fields", "Updates", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)"],
                   rows, right=range(1, 7))

    # Clock network
    lines += section("Clock network")
    lines += paragraph(
        "The clock network holds the buffers and clock gates of both clock trees with the wires that they "
        "drive. The clock pins of the flip-flops are counted with the registers. The following table gives "
        "each part and the clock network's share of the standard-cell power.")
    rows = []
    for name in RUNS:
        split = powers[name]["split"]
        clock, registers, logic = (split[group][3] * 1e3 for group in ("Clock", "Sequential", "Combinational"))
        rows.append([RUN_TITLES[name], milliwatts(clock), milliwatts(registers), milliwatts(logic),
                     f"{clock / cells[name][3]:.1%}"])
    lines += table(["Run", "Clock network (mW)", "Registers (mW)", "Logic (mW)", "Clock share"], rows,
                   right=range(1, 5))

    # Units
    units = check["units"]
    lines += section("Power by unit")
    lines += paragraph(
        "The following table splits the standard-cell power of each run by unit. A register belongs to its "
        "unit by name, a logic cell to the unit of the registers that it feeds, and a buffer or inverter to "
        "the unit of the cell that drives it, so that the broadcast of the sample registers counts with the "
        "ingress. The clock network is split into the ungated trunk ahead of the lane gates, the rest of the "
        "ungated trunk, the clock gates and the gated subtrees below them. The last column is the part that "
        "does not scale with the lanes, (quarter - full / 4) / 0.75, as the budget of the specification counts "
        "I + N.")
    rows = []
    for unit in power_units.UNITS:
        power = units[unit]["power"]
        fixed = (power["quarter"] - power[FULL] / 4) / 0.75
        rows.append([unit[0].upper() + unit[1:], f"{units[unit]['cells']:,}"]
                    + [milliwatts(power[name]) for name in RUNS] + [milliwatts(fixed)])
    totals = [sum(units[unit]["power"][name] for unit in power_units.UNITS) for name in RUNS]
    rows.append(["Total", f"{sum(units[unit]['cells'] for unit in power_units.UNITS):,}"]
                + [milliwatts(value) for value in totals] + [milliwatts((totals[1] - totals[2] / 4) / 0.75)])
    lines += table(["Unit", "Cells", "Idle (mW)", "Quarter (mW)", "Full (mW)", "I + N (mW)"], rows,
                   right=range(1, 6))

    # Classes of the ingress and the lanes
    classes = check["classes"]
    lines += section("Ingress and lanes by class")
    lines += paragraph(
        "The ingress and the lanes are split further by class. A register belongs to its class by name, a "
        "logic cell to the class of the registers that it feeds and a buffer or inverter to the class of "
        "the cell that drives it, as for the units. The buffers that the feed registers drive form the "
        "broadcast, which also takes the feed registers' switching power, since that is the power of their "
        "wires to the lanes. The lanes' clock subtrees are the lane gates with every clock gate and clock "
        "buffer below them and the logic of their enables, which section Power by unit counts in the rows "
        "Clock gates and Gated clock subtrees. The pair gates above the lane gates and the buffers between "
        "them stay in those rows. The following table gives the registers of each class.")
    lines += table(["Class", "Holds"], [[class_title(label), holds] for label, holds in CLASS_ROWS], wrap={1: 72})
    lines += paragraph(
        "The following table gives the power of each class. The classes of each unit add up to the unit's "
        "row in section Power by unit, which is repeated below them. A class that the netlist does not "
        "have shows a dash.")
    rows = []
    for label, title in split_rows():
        entry = split_entry(label, units, classes)
        if entry["cells"] == 0:
            figures_text = ["-"] * 4
        else:
            power = entry["power"]
            figures_text = [milliwatts(power[name]) for name in RUNS] + [
                milliwatts((power["quarter"] - power[FULL] / 4) / 0.75)]
        rows.append([title, f"{entry['cells']:,}"] + figures_text)
    lines += table(["Class", "Cells", "Idle (mW)", "Quarter (mW)", "Full (mW)", "I + N (mW)"], rows,
                   right=range(1, 6))

    # Baselines
    if figures["baselines"]:
        lines += section("Baseline")
        lines += paragraph(
            "The following table sets these figures beside the earlier builds named in its first column, "
            "each measured by the power check of its time.")
        rows = []
        for title, runs, split in figures["baselines"] + [(f"This build ({figures['run_name']})", check["runs"],
                                                           None)]:
            full = runs[FULL]["cells_mw"]
            rows.append([title] + [milliwatts(runs[name]["cells_mw"]) for name in RUNS]
                        + [f"{runs['idle']['cells_mw'] / full:.2%}", f"{runs['quarter']['cells_mw'] / full:.2%}",
                           f"{max(runs[name]['unknown_time'] for name in RUNS):.1f}%"])
        lines += table(["Build", "Idle (mW)", "Quarter (mW)", "Full (mW)", "Idle / full", "Quarter / full",
                        "Unknown, most"], rows, right=range(1, 7))

        # Class split beside the baselines that have one
        split_builds = [(title, split) for title, runs, split in figures["baselines"] if split]
        if split_builds:
            lines += paragraph(
                "The following table sets the split of section Ingress and lanes by class beside that of the "
                "earlier builds whose reports have it. A dash marks a class that a build does not have.")
            split_builds.append((f"This build ({figures['run_name']})", {"units": units, "classes": classes}))
            rows = []
            for label, title in split_rows():
                for build, split in split_builds:
                    entry = split_entry(label, split["units"], split["classes"])
                    power = ["-"] * 3 if entry["cells"] == 0 else [milliwatts(entry["power"][name]) for name in RUNS]
                    rows.append([title, build, f"{entry['cells']:,}"] + power)
            lines += table(["Class", "Build", "Cells", "Idle (mW)", "Quarter (mW)", "Full (mW)"], rows,
                           right=range(2, 6))

    # Targets
    idle, quarter = check["ratios"]["idle"], check["ratios"]["quarter"]
    lines += section("Targets")
    lines += paragraph(
        "The following table holds the figures against their limits in the specification (Interference "
        "Map Builder: Specification, sections Power and Power budget). The ratios are those of the "
        "standard-cell totals above.")
    lines += table(["Figure", "Measured", "Limit", "Result"], [
        ["Idle / full load", f"{idle[0]:.2f}%", f"at most {idle[1]:g}%", verdict(idle[2])],
        ["Quarter load / full load", f"{quarter[0]:.2f}%", f"at most {quarter[1]:g}%", verdict(quarter[2])],
        ["Flip-flops behind clock gates", f"{shares['share']:.1f}% ({shares['gated']:,} of {shares['flops']:,})",
         f"at least {shares['least']:g}%", verdict(shares["good"])],
    ])

    # SRAM macros
    macros, macro_outputs = figures["macros"]
    macro_view = [powers[name]["split"]["Macro"][3] * 1e3 for name in RUNS]
    rows = [[MEMORIES.get(cell, cell), f"``{cell}``", str(count), f"{budget:g}", f"{count * budget:g}"]
            for cell, count, budget in macros]
    rows.append(["Total", "", str(sum(count for cell, count, budget in macros)), "",
                 f"{sum(count * budget for cell, count, budget in macros):g}"])
    lines += section("SRAM macros")
    lines += paragraph("The SRAM macros are left out of the figures above. Their power is estimated from "
                       "their IR budgets in the following table.")
    lines += table(["Memory", "Macro", "Count", "Each (mW)", "Budget (mW)"], rows, right=(2, 3, 4))
    view_text = (f"The power session gives {min(macro_view):.1f} to {max(macro_view):.1f} mW for the macros "
                 f"from their typical-only Liberty views.")
    if max(macro_view) - min(macro_view) < 0.05 * max(macro_view):
        view_text += (" That figure hardly follows the load, because the views charge the clock pin on every "
                      "edge whether or not the macro is enabled, so it is not used.")
    else:
        view_text += " That figure is not used."
    lines += paragraph(view_text)

    # Activity
    lines += section("Activity")
    lines += paragraph(
        "The activity of each run is taken from the simulator's activity file of the routed netlist and "
        "mapped onto the cell pins. The following table counts the nets of the power session by the origin "
        "of their driver's activity, and gives the share of the activity file's nets that were unknown (X) "
        "for part or all of the window.")
    rows = []
    for name in RUNS:
        origin = origins[name]
        rows.append([RUN_TITLES[name], f"{origin['simulated']:,}", f"{origin['clock']:,}", f"{origin['other']:,}",
                     f"{origin['undriven']:,}", f"{origin['total']:,}",
                     f"{origin['simulated'] / origin['total']:.1%}", f"{check['runs'][name]['unknown_nets']:.1f}%"])
    lines += table(["Run", "Simulation", "Clock", "No activity", "No driver", "Total", "Simulated",
                    "Unknown (X)"], rows, right=range(1, 8))
    others = {origins[name]["other"] for name in RUNS}
    if others == {macro_outputs}:
        none_text = (f"The {macro_outputs:,} nets without activity are exactly the read outputs of the SRAM "
                     "macros. The switching power of a net is booked to its driver, so the standard cells lose "
                     "none of it.")
    else:
        none_text = (f"The nets without activity hold the {macro_outputs:,} read outputs of the SRAM macros and "
                     "others, whose power is missing from the figures.")
    undriven = powers[FULL]["undriven"]
    if undriven and len(undriven) == origins[FULL]["undriven"]:
        names = ", ".join(undriven[:-1]) + " and " + undriven[-1] if len(undriven) > 1 else undriven[0]
        none_text += f" The nets without a driver are {names}."
    unknown = max(check["runs"][name]["unknown_time"] for name in RUNS)
    if unknown == 0.0:
        unknown_text = "No net was unknown at any time of a window."
    else:
        unknown_text = (f"Nets were unknown for up to {unknown:.1f}% of the net-time of a run, and no toggle is "
                        "counted while a net is unknown, so their power is understated.")
    lines += paragraph(
        "The power session takes the activity of the clock trunks ahead of the clock gates from the clock "
        "definitions, since they toggle in every cycle (column Clock). "
        f"{none_text} {unknown_text} Glitches are not counted.")
    lines += paragraph(
        "The power runs simulate the SRAM macros with models of their own, which hold the read data while a "
        "macro is not enabled and start every word at zero. The testbench's models drive the read data "
        "unknown instead. With them, in run signoff-clean, the read data, the bank wrappers' held words and "
        "the logic behind them were unknown for 2.3% to 6.6% of the net-time, and their toggles went "
        "uncounted.")

    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(lines).rstrip() + "\n")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Power report of the routed block in reStructuredText.")
    parser.add_argument("--work", required=True, help="folder of the power check on the routed netlist")
    parser.add_argument("--shares", required=True, help="report of the share check on the same netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="design_def", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--limits", required=True, help="limits file with the macro budgets")
    parser.add_argument("--run-name", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--baseline", action="append", default=[],
                        help="TITLE=PATH of an earlier build's power check report")
    arguments = parser.parse_args()
    work = Path(arguments.work)
    output = Path(arguments.output)

    try:
        if not arguments.run_name.strip():
            raise Failure("no run name")
        check = read_check(work / "power.rpt")
        shares = read_shares(Path(arguments.shares))
        windows, powers = {}, {}
        for name in RUNS:
            windows[name] = read_window(work / f"{name}.log", [])
            powers[name] = read_report(work / f"{name}.power.rpt")
            if abs(cell_split(powers[name])[3] - check["runs"][name]["cells_mw"]) > 0.0015:
                raise Failure(f"{work / (name + '.power.rpt')}: does not match the check's {name} line")
            net_origins(work / f"{name}.power.rpt", powers[name])
        figures = {
            "check": check, "shares": shares, "powers": powers, "windows": windows,
            "conditions": read_conditions(arguments.lib),
            "macros": read_macros(arguments.netlist, arguments.limits),
            "commit": describe_checkout(),
            "run_name": arguments.run_name.strip(),
            "layout": [arguments.netlist, arguments.design_def, arguments.spef],
            "baselines": [read_baseline(item) for item in arguments.baseline],
        }
    except (Failure, OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as problem:
        output.unlink(missing_ok=True)
        print(f"error: {problem}")
        print("POWER REPORT FAIL")
        return 1

    write_document(output, figures)

    # Summary
    rows = [(f"{name} / full", f"{value:.2f}%", f"at most {limit:g}%", good)
            for name, (value, limit, good) in check["ratios"].items()]
    rows.append(("gated flops", f"{shares['share']:.1f}%", f"at least {shares['least']:g}%", shares["good"]))
    print(f"report          {output}")
    print(f"run             {figures['run_name']}, commit {figures['commit']}")
    for label, value, limit, good in rows:
        print(f"{label:<15} {value:>7}  {limit:<13} {'pass' if good else 'FAIL'}")
    good = all(row[3] for row in rows)
    print("POWER REPORT PASS" if good else "POWER REPORT FAIL")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
