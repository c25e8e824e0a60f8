#!/usr/bin/env python3
# ============================================================================
# power_ratios.py : idle and quarter-load power against full load
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import netlist as verilog  # noqa: E402
import power_units  # noqa: E402
import saif_pins  # noqa: E402

RUNS = ("idle", "quarter", "workload")
FULL = "workload"

IDLE_LIMIT = 0.15
QUARTER_LIMIT = 0.35
IDLE_BUDGET = 0.13

# Quarter load is I + N + 0.25 (1 - I - N) with I idle and N the slot power
# that does not scale with lanes, so the quarter limit caps I + N at
# (0.35 - 0.25) / 0.75. The split below is the budget, not a limit.
SHARED_LIMIT = (QUARTER_LIMIT - 0.25) / 0.75
IDLE_SHARE_BUDGET = 0.10
LANE_FREE_BUDGET = 0.03

# Release 1.1 takes quarter load down to 32% of full load. It is a goal of
# the release and not a limit of the specification, so a miss is shown but
# does not fail the check.
QUARTER_TARGET = 0.32

ANNOTATED_LEAST = 0.95
PARASITICS_LEAST = 0.99

# A net counts no toggles while it is unknown. A run that is unknown for a
# quarter of its net-time has lost its reset or its inputs, and measures
# nothing.
UNKNOWN_TIME_MOST = 0.25
REPORT_SCRIPT = Path(__file__).resolve().parent / "power_report.tcl"
CORNER = re.compile(r"_(TT|SS|FF)_")
GROUP = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)")


class Failure(Exception):
    pass


# ============================================================================
# Simulation records
# ============================================================================

# A run that fails its own checks still gives activity, so its figures are
# printed, but the verdict fails.
def read_window(log_path, problems):
    if not log_path.exists():
        raise Failure(f"{log_path}: missing")
    text = log_path.read_text()
    status = re.search(r"^SIMULATOR exit (\d+)", text, re.M)
    if status is None:
        raise Failure(f"{log_path}: the simulation did not end")
    if status.group(1) != "0" or not re.search(r"^BENCH PASS\s*$", text, re.M):
        problems.append(f"{log_path}: the testbench run does not pass on this netlist")
    opened = re.search(r"^WINDOW open_ns (\S+)", text, re.M)
    closed = re.search(r"^WINDOW close_ns (\S+) cycles (\d+) field_starts (\d+) updates (\d+)", text, re.M)
    if opened is None or closed is None:
        if status.group(1) != "0":
            raise Failure(f"{log_path}: the simulation failed")
        raise Failure(f"{log_path}: the measurement window was not covered by the run")
    return {
        "open_ns": float(opened.group(1)),
        "close_ns": float(closed.group(1)),
        "cycles": int(closed.group(2)),
        "field_starts": int(closed.group(3)),
        "updates": int(closed.group(4)),
        "lines": (opened.group(0), closed.group(0)),
    }


# The activity comes from a second run, which must meet the same window.
def check_activity_run(log_path, window):
    if not log_path.exists():
        raise Failure(f"{log_path}: missing")
    text = log_path.read_text()
    for line in window["lines"]:
        if not re.search(rf"^{re.escape(line)}\s*$", text, re.M):
            raise Failure(f"{log_path}: the activity run did not meet the window '{line}'")


def unknown_share(nets, duration):
    if not nets:
        return 0.0, 0.0
    partly = sum(1 for value in nets.values() if value[3] > 0)
    time = sum(value[3] for value in nets.values())
    return partly / len(nets), time / (len(nets) * duration)


# ============================================================================
# Power of one run
# ============================================================================

def start_report(name, arguments, work):
    pins_saif = work / f"{name}.pins.saif"
    environment = dict(os.environ)
    environment.update({
        "POWER_LIBS": " ".join(arguments.lib),
        "POWER_LEFS": " ".join(arguments.lef),
        "POWER_NETLIST": "" if arguments.design_def else arguments.netlist,
        "POWER_DEF": arguments.design_def or "",
        "POWER_SPEF": arguments.spef or "",
        "POWER_RC": arguments.rc or "",
        "POWER_SDC": arguments.sdc,
        "POWER_SAIF": str(pins_saif),
        "POWER_SCOPE": "design",
        "POWER_CLOCKS": "propagated" if arguments.spef else "ideal",
        "POWER_INSTANCES": str(work / f"{name}.instances.tsv"),
    })
    report = open(work / f"{name}.power.rpt", "w")
    command = [arguments.openroad, "-exit", "-no_init", "-threads", "1", str(REPORT_SCRIPT)]
    return subprocess.Popen(command, stdout=report, stderr=subprocess.STDOUT, env=environment), report


def read_report(path):
    text = path.read_text()
    if "Error" in text or "ERROR" in text:
        error = next(line for line in text.splitlines() if "rror" in line)
        raise Failure(f"{path}: {error.strip()}")
    annotated = re.search(r"^saif\s+(\d+)", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)", text, re.M)
    rows = [found for found in map(GROUP.match, text.splitlines()) if found]
    groups = {found.group(1): float(found.group(5)) for found in rows}
    if annotated is None or unannotated is None or "Total" not in groups:
        raise Failure(f"{path}: no power report")

    # Internal, switching, leakage and total of each group, and the nets by
    # the origin of their activity, for the hand-off report
    groups["split"] = {found.group(1): tuple(float(found.group(column)) for column in range(2, 6))
                       for found in rows}
    groups["net_activity"] = {origin: int(count)
                              for origin, count in re.findall(r"^net_activity (\S+) (\d+)\s*$", text, re.M)}
    undriven = re.search(r"^net_undriven(.*)$", text, re.M)
    groups["undriven"] = undriven.group(1).split() if undriven else None
    annotated, unannotated = int(annotated.group(1)), int(unannotated.group(1))
    groups["annotated"] = annotated / max(annotated + unannotated, 1)
    groups["parasitics"] = re.search(r"^parasitics (.*)$", text, re.M).group(1)
    groups["clocks"] = re.search(r"^clocks (.*)$", text, re.M).group(1)
    nets = re.search(r"^nets (\d+) unannotated_drivers (\d+) spare_outputs (\d+)$", text, re.M)
    if groups["parasitics"].startswith("extracted"):
        if nets is None:
            raise Failure(f"{path}: no count of the nets with parasitics")
        total, unannotated, spare_outputs = (int(value) for value in nets.groups())
        if spare_outputs > unannotated:
            raise Failure(f"{path}: {spare_outputs} spare outputs, but {unannotated} unannotated drivers")
        groups["nets"] = total
        groups["nets_annotated"] = total - (unannotated - spare_outputs)
        groups["spare_outputs"] = spare_outputs
    return groups


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Idle and quarter-load power against full load.")
    parser.add_argument("--work", required=True, help="folder with RUN.log and RUN.saif of each run")
    parser.add_argument("--netlist", required=True, help="the simulated netlist")
    parser.add_argument("--def", dest="design_def", help="placed or routed layout of that netlist")
    parser.add_argument("--spef")
    parser.add_argument("--rc", help="wire resistance and capacitance script for a layout without SPEF")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--scope", required=True, help="instance path of the design in the activity files")
    parser.add_argument("--openroad", default="openroad")
    arguments = parser.parse_args()
    work = Path(arguments.work)

    problems = []
    windows = {}
    activity = {}
    powers = {}
    try:
        for path in [arguments.netlist, arguments.sdc, arguments.design_def, arguments.spef, arguments.rc] + arguments.lib + arguments.lef:
            if path and not Path(path).exists():
                raise Failure(f"{path}: missing")

        # Windows and activity
        design = verilog.read(arguments.netlist, "imb")
        for name in RUNS:
            windows[name] = read_window(work / f"{name}.log", problems)
            check_activity_run(work / f"{name}.activity.log", windows[name])
            saif = work / f"{name}.saif"
            if not saif.exists():
                raise Failure(f"{saif}: missing")
            timescale, duration, nets = saif_pins.read_saif(saif, arguments.scope.split("/"))
            window_ps = (windows[name]["close_ns"] - windows[name]["open_ns"]) * 1000.0
            if abs(duration * saif_pins.TIMESCALE_PS[timescale] - window_ps) > 0.01 * window_ps:
                raise Failure(f"{saif}: covers {duration} x {timescale}, not the window of {window_ps:.0f} ps")
            matched, pins, toggles = saif_pins.write_pin_saif(design, timescale, duration, nets,
                                                              work / f"{name}.pins.saif")
            if toggles == 0:
                raise Failure(f"{saif}: no activity under {arguments.scope}")
            if matched < ANNOTATED_LEAST * pins:
                raise Failure(f"{saif}: activity for {matched} of {pins} pins")
            partly, unknown_time = unknown_share(nets, duration)
            if unknown_time > UNKNOWN_TIME_MOST:
                raise Failure(f"{saif}: unknown for {unknown_time:.1%} of its net-time")
            activity[name] = {"pins": matched / pins, "partly": partly, "time": unknown_time}
        if windows[FULL]["updates"] == 0 or windows["quarter"]["updates"] == 0:
            raise Failure("a loaded run sent no update in its window")
        if windows["idle"]["field_starts"] != 0:
            problems.append("the idle run starts fields in its window, so it is no idle run")

        # Power, one session per run
        sessions = {name: start_report(name, arguments, work) for name in RUNS}
        for name, (process, report) in sessions.items():
            process.wait()
            report.close()
        for name in RUNS:
            if sessions[name][0].returncode != 0:
                raise Failure(f"{work / (name + '.power.rpt')}: the power session failed")
            powers[name] = read_report(work / f"{name}.power.rpt")
            if powers[name]["annotated"] < ANNOTATED_LEAST:
                raise Failure(f"{name}: {powers[name]['annotated']:.1%} of pins annotated")
            if "nets" in powers[name] and powers[name]["nets_annotated"] < PARASITICS_LEAST * powers[name]["nets"]:
                raise Failure(f"{name}: parasitics on {powers[name]['nets_annotated']} of {powers[name]['nets']} nets")

        # Split by unit, which must add up to the session's total, and by
        # class, which must add up to each split unit
        units = power_units.run_deep(power_units.classify, arguments.netlist)
        for name in RUNS:
            instances = power_units.read_instance_power(work / f"{name}.instances.tsv")
            cells_only = {cell: values for cell, values in instances.items() if cell not in units.macros}
            table, missing = power_units.unit_power(units.units, cells_only)
            if missing:
                raise Failure(f"{name}: {missing} cells of the power session have no unit")
            total = (powers[name]["Total"] - powers[name]["Macro"] - powers[name]["Pad"]) * 1e3
            split = sum(row[3] for row in table.values())
            if abs(split - total) > 0.001 * total + 1e-6:
                raise Failure(f"{name}: the units add up to {split:.3f} mW, not {total:.3f} mW")
            classes, missing = power_units.class_power(units.labels, units.moved, cells_only)
            if missing:
                raise Failure(f"{name}: {missing} cells of the power session have no class")
            power_units.check_classes(table, classes)
            powers[name]["units"] = table
            powers[name]["classes"] = classes
    except (Failure, OSError, ValueError, KeyError) as problem:
        print(f"error: {problem}")
        print("POWER FAIL")
        return 1

    # Standard cells alone: macros and pads are left out
    cells = {name: (powers[name]["Total"] - powers[name]["Macro"] - powers[name]["Pad"]) * 1e3 for name in RUNS}
    if cells[FULL] <= 0.0:
        print("error: no full-load power")
        print("POWER FAIL")
        return 1

    full = powers[FULL]
    corners = sorted({found.group(1) for found in map(CORNER.search, arguments.lib) if found})
    parasitics = full["parasitics"]
    if "nets" in full:
        parasitics += f", {full['nets_annotated']} of {full['nets']} nets annotated"
    print(f"netlist      {arguments.netlist}")
    print(f"layout       {arguments.design_def or 'none, the netlist is read alone'}")
    print(f"parasitics   {parasitics}")
    print(f"clocks       {full['clocks']}")
    print(f"libraries    {len(arguments.lib)} files, standard cells at {', '.join(corners) or 'unknown corner'}")
    print(f"activity     {arguments.scope}, one window a run")
    print()
    print(f"{'run':<10} {'window ns':>15} {'fields':>7} {'updates':>8} {'cells mW':>9} {'seq mW':>8} "
          f"{'comb mW':>8} {'clock mW':>9} {'pins':>7} {'annotated':>10} {'X nets':>7} {'X time':>7}")
    for name in RUNS:
        window, power, seen = windows[name], powers[name], activity[name]
        span = f"{window['open_ns']:.1f}-{window['close_ns']:.1f}"
        print(f"{name:<10} {span:>15} {window['field_starts']:>7} {window['updates']:>8} {cells[name]:>9.3f} "
              f"{power['Sequential'] * 1e3:>8.3f} {power['Combinational'] * 1e3:>8.3f} {power['Clock'] * 1e3:>9.3f} "
              f"{seen['pins']:>7.1%} {power['annotated']:>10.1%} {seen['partly']:>7.1%} {seen['time']:>7.1%}")
    print("pins is the share of cell pins given activity, and annotated the share that the power session took.")
    print("X nets are the nets unknown for part of the window, and X time is the unknown share of net-time,")
    print("in which no toggles are counted.")

    print()
    print("Standard-cell power by unit (mW)")
    print(f"{'unit':<28}" + "".join(f"{name:>10}" for name in RUNS) + f"{'cells':>8}")
    for unit in power_units.UNITS:
        print(f"{unit:<28}" + "".join(f"{powers[name]['units'][unit][3]:>10.3f}" for name in RUNS)
              + f"{units.counts[unit]:>8}")
    print(f"{'total':<28}" + "".join(f"{cells[name]:>10.3f}" for name in RUNS))

    # Classes of the split units, each unit's classes adding up to its line.
    # A class that the netlist lacks shows 0 cells.
    print()
    print("Standard-cell power by class (mW)")
    print(f"{'class':<28}" + "".join(f"{name:>10}" for name in RUNS) + f"{'cells':>8}")
    for label in power_units.CLASSES:
        print(f"{label:<28}" + "".join(f"{powers[name]['classes'][label][3]:>10.3f}" for name in RUNS)
              + f"{units.class_counts[label]:>8}")

    idle = cells["idle"] / cells[FULL]
    quarter = cells["quarter"] / cells[FULL]
    lane_free = (quarter - 0.25 - 0.75 * idle) / 0.75
    rows = [
        ("idle / full", idle, IDLE_LIMIT, "limit"),
        ("quarter / full", quarter, QUARTER_LIMIT, "limit"),
        ("quarter, target", quarter, QUARTER_TARGET, "target"),
        ("idle + N", idle + lane_free, SHARED_LIMIT, "limit"),
        ("idle, plan", idle, IDLE_BUDGET, "budget"),
        ("idle, split", idle, IDLE_SHARE_BUDGET, "budget"),
        ("N, split", lane_free, LANE_FREE_BUDGET, "budget"),
    ]
    print()
    print(f"N = (quarter - 0.25 - 0.75 idle) / 0.75, the slot power that does not scale with lanes")
    print(f"{'figure':<20} {'value':>8} {'bound':>8}  kind    result")
    failed = False
    for label, value, bound, kind in rows:
        good = value <= bound + 1e-9
        result = "pass" if good else ("FAIL" if kind == "limit" else "over")
        failed |= kind == "limit" and not good
        print(f"{label:<20} {value:>8.2%} {bound:>8.2%}  {kind:<7} {result}")
    print()
    for problem in problems:
        print(f"error: {problem}")
    failed |= bool(problems)
    print("POWER FAIL" if failed else "POWER PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
