#!/usr/bin/env python3
# ============================================================================
# worst_paths.py : worst paths by unit, as a run record
# ============================================================================

import argparse
import fnmatch
import json
import re
import sys
import textwrap
from pathlib import Path

SCRIPT = "checks/worst_paths.py"
SESSION_SCRIPT = "checks/worst_paths.tcl"

# Sign-off names the slow and fast corners by the kit's corners.
KIT_CORNERS = {"slow": "SS", "fast": "FF"}
AGREEMENT_PS = 1.0
CLOCK_NOTED_PS = 5.0
SRAM_STEPS = (0.05, 0.10)

PORT_UNITS = [
    ("s_axis_*", "sample stream"),
    ("upd_*", "update stream"),
    ("s_axil_*", "control port"),
    ("scan_*", "scan port"),
    ("*_rst_n", "reset pin"),
]

# First match wins, so each wrapper's macro comes before the wrapper.
INSTANCE_UNITS = [
    (r"u_update\.g_power\[\d+\]\.u_power\.u_macro$", "power SRAM"),
    (r"u_update\.g_power\[\d+\]\.u_power\.", "power bank wrapper"),
    (r"u_update\.g_sinr\[\d+\]\.u_sinr\.u_macro$", "SINR SRAM"),
    (r"u_update\.g_sinr\[\d+\]\.u_sinr\.", "SINR bank wrapper"),
    (r"u_update\.u_share\.u_macro$", "share SRAM"),
    (r"u_update\.u_share\.", "share bank wrapper"),
    (r"u_update\.u_egress\.", "egress"),
    (r"u_update\.", "update engine"),
    (r"u_energy\.", "energy"),
    (r"g_lane\[\d+\]\.", "lanes"),
    (r"u_ingress\.", "ingress"),
    (r"u_regs\.", "registers"),
    (r"u_(core|cfg)_reset\.", "reset synchronizers"),
    (r"scan_lockup_", "scan lockup latches"),
]

SRAM_KINDS = {"power SRAM": 8, "SINR SRAM": 8, "share SRAM": 1}
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")


class Failure(Exception):
    pass


# ============================================================================
# Sessions
# ============================================================================

class TimedPath:
    def __init__(self, fields, source):
        if len(fields) != 19:
            raise Failure(f"{source}: a path line has {len(fields)} fields, not 19")
        (self.kind, self.rank, slack, self.start, self.end, self.start_clock, self.end_clock, self.role,
         margin, arrival, required, launch, capture, self.constraint, input_delay, output_delay,
         uncertainty, credit) = fields[1:]
        self.slack = number(slack, source)
        self.margin = number(margin, source)
        self.arrival = number(arrival, source)
        self.required = number(required, source)
        self.launch = number(launch, source) if launch else None
        self.capture = number(capture, source)
        self.input_delay = number(input_delay, source) if input_delay else None
        self.output_delay = number(output_delay, source) if output_delay else None
        self.uncertainty = number(uncertainty, source)
        self.credit = number(credit, source)
        if self.constraint not in ("clock", "bound"):
            raise Failure(f"{source}: path constraint '{self.constraint}' is neither clock nor bound")
        self.points = []
        self.arcs = []

    @property
    def bound(self):
        return self.constraint == "bound"


def number(text, source):
    try:
        return float(text)
    except ValueError:
        raise Failure(f"{source}: '{text}' is not a number") from None


def whole(text, source):
    try:
        return int(text)
    except ValueError:
        raise Failure(f"{source}: '{text}' is not a whole number") from None


# One session file of worst_paths.tcl, which must have run to its last line
def read_session(path):
    if not path.exists():
        raise Failure(f"{path}: missing")
    session = {"file": path, "paths": [], "done": False}
    current = None
    for number_of_line, line in enumerate(path.read_text().splitlines(), 1):
        source = f"{path}:{number_of_line}"
        fields = line.split("\t")
        record = fields[0]
        if session["done"]:
            raise Failure(f"{source}: a line after the last one")
        if record == "session":
            if len(fields) != 8:
                raise Failure(f"{source}: the session line has {len(fields)} fields, not 8")
            session.update(mode=fields[1], corner=fields[2], check=fields[3], count=whole(fields[4], source),
                           libraries=whole(fields[5], source), gate_copies=whole(fields[6], source),
                           unannotated=whole(fields[7], source))
        elif record == "inputs":
            if len(fields) != 4:
                raise Failure(f"{source}: the inputs line has {len(fields)} fields, not 4")
            session.update(netlist=fields[1], spef=fields[2], sdc=fields[3])
        elif record == "worst":
            if len(fields) != 2:
                raise Failure(f"{source}: the worst line has {len(fields)} fields, not 2")
            session["worst"] = number(fields[1], source)
        elif record == "path":
            current = TimedPath(fields, source)
            session["paths"].append(current)
        elif record == "point":
            if current is None or len(fields) != 7:
                raise Failure(f"{source}: a point line outside a path or without 7 fields")
            current.points.append({"pin": fields[1], "what": fields[2], "cell": fields[3], "edge": fields[4],
                                   "arrival": number(fields[5], source), "direction": fields[6]})
        elif record == "arc":
            if current is None or len(fields) != 6:
                raise Failure(f"{source}: an arc line outside a path or without 6 fields")
            current.arcs.append({"kind": fields[1], "from": fields[2], "to": fields[3],
                                 "library": number(fields[4], source), "path": number(fields[5], source)})
        elif record == "done":
            session["done"] = True
        else:
            raise Failure(f"{source}: unknown line '{line[:60]}'")

    missing = [name for name in ("mode", "corner", "check", "netlist", "worst") if name not in session]
    if missing:
        raise Failure(f"{path}: no {', '.join(missing)} line")
    if not session["done"]:
        raise Failure(f"{path}: the session ends before its last line")
    if session["corner"] not in KIT_CORNERS or session["check"] not in ("setup", "hold"):
        raise Failure(f"{path}: {session['check']} at the {session['corner']} corner is not a known session")

    worst = [timed for timed in session["paths"] if timed.kind == "worst"]
    if not worst:
        raise Failure(f"{path}: no worst path")
    if [timed.rank for timed in worst] != [str(rank) for rank in range(1, len(worst) + 1)]:
        raise Failure(f"{path}: the worst paths are not ranked 1 to {len(worst)}")
    if abs(worst[0].slack - session["worst"]) > 0.001:
        raise Failure(f"{path}: the first path has {worst[0].slack} ps, the session's worst slack is {session['worst']} ps")
    for timed in session["paths"]:
        if not timed.points:
            raise Failure(f"{path}: the path to {timed.end} has no points")
        if timed.kind not in ("worst", "from_macro", "to_macro"):
            raise Failure(f"{path}: unknown path kind {timed.kind}")
    session["worst_paths"] = worst
    return session


# ============================================================================
# Units and limits
# ============================================================================

def unit_of(pin):
    if "/" not in pin:
        for pattern, unit in PORT_UNITS:
            if fnmatch.fnmatchcase(pin, pattern):
                return unit
        raise Failure(f"port {pin} belongs to no unit")
    return instance_unit(pin.rsplit("/", 1)[0])


def instance_unit(instance):
    for pattern, unit in INSTANCE_UNITS:
        if re.match(pattern, instance):
            return unit
    raise Failure(f"instance {instance} belongs to no unit")


def instance_of(pin):
    return pin.rsplit("/", 1)[0]


# Cells between the start and the end, each with its own delay
def path_cells(timed):
    cells = []
    for before, point in zip(timed.points[1:], timed.points[2:]):
        if point["direction"] == "output" and instance_of(point["pin"]) == instance_of(before["pin"]):
            cells.append((point["cell"], point["arrival"] - before["arrival"]))
    return cells


def end_kind(timed):
    last = timed.points[-1]
    if last["what"] == "port":
        return "port"
    if last["what"] == "macro":
        return "macro"
    if CLOCK_GATE.match(last["cell"]):
        return "gate"
    if timed.end.endswith("/SI"):
        return "scan"
    return "register"


def start_kind(timed):
    return {"port": "port", "macro": "macro"}.get(timed.points[0]["what"], "register")


def read_arc(timed):
    return next((arc for arc in timed.arcs if arc["kind"] == "read"), None)


def counted(count, word, plural=None):
    return f"{count} {word if count == 1 else plural or word + 's'}"


# Register, macro or port name without the pin and the cell suffix
def short_name(pin):
    if "/" not in pin:
        return pin
    return re.sub(r"\$_\w+$", "", instance_of(pin))


# A path as its start and, after the levels that the two share, its end
def path_name(start, end):
    start, end = short_name(start), short_name(end)
    start_levels, end_levels = start.split("."), end.split(".")
    shared = 0
    while shared < min(len(start_levels), len(end_levels)) - 1 and start_levels[shared] == end_levels[shared]:
        shared += 1
    return f"{start} to {'.'.join(end_levels[shared:])}"


# A short statement of what sets the slack of one path
def limit_of(timed, check):
    cells = path_cells(timed)
    logic = sum(delay for _, delay in cells)
    buffers = sum(1 for cell, _ in cells if BUFFER.match(cell))
    depth = f"{counted(len(cells), 'cell')} ({logic:.0f} ps"
    depth += f", {counted(buffers, 'buffer or inverter', 'buffers or inverters')})" if buffers else ")"
    starts, ends = start_kind(timed), end_kind(timed)

    # Capture clock against launch, after the reconvergence credit
    skew = None
    if not timed.bound and timed.launch is not None:
        skew = timed.capture - timed.launch + (timed.credit if check == "setup" else -timed.credit)
    reference = "the port's reference clock" if starts == "port" else "launch"

    parts = []
    if check == "setup":
        if timed.bound:
            category = "Bound on a port held in test"
            parts.append(f"{timed.required + timed.margin:.0f} ps without clock latency")
        elif ends == "gate":
            category = "Clock-gate enable"
        elif starts == "port" or ends == "port":
            category = "Port budget"
        elif starts == "macro":
            category = "SRAM read"
        elif ends == "macro":
            category = "SRAM input setup"
        else:
            category = "Logic depth"
        if timed.input_delay is not None and not timed.bound:
            parts.append(f"{timed.input_delay:.0f} ps input delay")
        if timed.output_delay is not None and not timed.bound:
            parts.append(f"{timed.output_delay:.0f} ps output delay")
        arc = read_arc(timed)
        if arc:
            parts.append(f"{arc['path']:.0f} ps from clock to read data")
        parts.append(depth)
        if ends in ("gate", "macro"):
            parts.append(f"{timed.margin:.0f} ps setup")
        if skew is not None and skew < -CLOCK_NOTED_PS:
            parts.append(f"capture clock {-skew:.0f} ps before {reference}")
    else:
        if ends == "scan":
            category = "Scan shift hold"
        elif starts == "port" or ends == "port":
            category = "Port hold"
        elif ends == "macro":
            category = "SRAM input hold"
        elif starts == "macro":
            category = "SRAM read hold"
        else:
            category = "Short path"
        if timed.input_delay is not None:
            parts.append(f"{timed.input_delay:.0f} ps input delay")
        parts.append(depth if cells else "no cell between")
        parts.append(f"{timed.margin:.0f} ps hold")
        if skew is not None and skew > CLOCK_NOTED_PS:
            parts.append(f"capture clock {skew:.0f} ps after {reference}")
    return f"{category}: {', '.join(parts)}"


# ============================================================================
# SRAM margins
# ============================================================================

# The arc that the macro's typical-only view times on a path, as (what,
# library delay, delay on the path). A read is derated on the path; a check
# is not.
def sram_arc(timed, check):
    arc = read_arc(timed)
    if arc:
        return (f"read ({arc['to'].rsplit('/', 1)[1]})", arc["library"], arc["path"])
    checked = next((arc for arc in timed.arcs if arc["kind"] == check), None)
    if checked:
        return (f"{check} time ({checked['from'].rsplit('/', 1)[1]})", checked["library"], checked["path"])
    return None


# Slack lost and slack left with the macro a step off its view
def off_view(timed, check):
    _, _, delay = sram_arc(timed, check)
    losses = [step * delay for step in SRAM_STEPS]
    return [f"{loss:.1f}" for loss in losses] + [f"{timed.slack - losses[-1]:.1f}"]


# ============================================================================
# Record
# ============================================================================

def table(headers, rows):
    cells = [headers] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def heading(text, mark):
    return f"{text}\n{mark * len(text)}"


def paragraph(text):
    return textwrap.fill(text, width=78, break_long_words=False, break_on_hyphens=False)


def session_title(session):
    return f"{session['mode']} mode, {session['check']} at the {session['corner']} corner"


def signoff_figure(figures, session):
    key = f"{session['check']}_slack_{session['mode']}_{KIT_CORNERS[session['corner']]}_ns"
    if key not in figures:
        raise Failure(f"the sign-off report has no figure {key}")
    return figures[key] * 1000.0


def group_rows(session):
    groups = {}
    for timed in session["worst_paths"]:
        key = (unit_of(timed.start), unit_of(timed.end))
        groups.setdefault(key, []).append(timed)
    rows = []
    for (start, end), members in sorted(groups.items(), key=lambda item: item[1][0].slack):
        worst = members[0]
        rows.append([start, end, len(members), f"{worst.slack:.1f}",
                     path_name(worst.start, worst.end), limit_of(worst, session["check"])])
    return rows


def sram_rows_among_worst(session):
    rows = []
    for timed in session["worst_paths"]:
        arc = sram_arc(timed, session["check"])
        if arc is None:
            continue
        what, library, delay = arc
        rows.append([timed.rank, short_name(timed.end), what, f"{library:.1f}", f"{delay:.1f}", f"{timed.slack:.1f}"]
                    + off_view(timed, session["check"]))
    return rows


def sram_rows_by_kind(session):
    check = session["check"]
    rows = []
    for kind, count in SRAM_KINDS.items():
        for side, label in (("from_macro", "read"), ("to_macro", "inputs")):
            found = [timed for timed in session["paths"]
                     if timed.kind == side and instance_unit(timed.rank) == kind]
            if len(found) != count:
                raise Failure(f"{session['file']}: {len(found)} {kind} macros with a {label} path, not {count}")
            if any(sram_arc(each, check) is None for each in found):
                raise Failure(f"{session['file']}: a {kind} {label} path has no macro arc")
            timed = min(found, key=lambda each: each.slack - SRAM_STEPS[-1] * sram_arc(each, check)[2])
            arc = sram_arc(timed, check)
            what, library, delay = arc
            other = timed.end if side == "from_macro" else timed.start
            rows.append([kind, timed.rank, what, short_name(other), f"{library:.1f}",
                         f"{delay:.1f}", f"{timed.slack:.1f}"] + off_view(timed, check))
    return rows


def write_record(sessions, figures, title, layout, output):
    lines = [
        "..",
        "   " + "=" * 76,
        f"   {output.name} : worst setup and hold paths by unit",
        "   " + "=" * 76,
        "",
        "=" * len(title),
        title,
        "=" * len(title),
        "",
    ]
    count = max(session["count"] for session in sessions)
    modes = sorted({session["mode"] for session in sessions})
    lines += [
        paragraph(f"The imb block is timed here on {layout}. In each mode ({' and '.join(modes)}) the "
                  f"{count} worst setup paths at the slow corner and the {count} worst hold paths at the "
                  "fast corner are grouped by the unit at each end, with one path to an endpoint. This "
                  f"record is generated by ``{SCRIPT}`` from one timing session of ``{SESSION_SCRIPT}`` "
                  "for each mode and corner, and is written again for each new layout."),
        "",
    ]

    # Worst slack
    lines += [heading("1. Worst slack", "="), ""]
    compared = figures is not None
    lines += [paragraph("The following table gives the worst slack of each session"
                        + (", against the figure of the sign-off run on the same layout." if compared else ".")),
              ""]
    rows = []
    disagreements = []
    for session in sessions:
        row = [session["mode"], session["check"], session["corner"], f"{session['worst']:.3f}"]
        if compared:
            figure = signoff_figure(figures, session)
            difference = session["worst"] - figure
            if abs(difference) > AGREEMENT_PS:
                disagreements.append(f"{session_title(session)}: {session['worst']:.3f} ps against "
                                     f"sign-off's {figure:.3f} ps")
            row += [f"{figure:.3f}", f"{round(difference, 3) + 0.0:+.3f}"]
        rows.append(row)
    headers = ["Mode", "Check", "Corner", "Worst slack (ps)"]
    if compared:
        headers += ["Sign-off (ps)", "Difference (ps)"]
    lines += [table(headers, rows), ""]

    inputs = sorted({(session["netlist"], session["spef"], session["sdc"]) for session in sessions})
    gate_copies = max(session["gate_copies"] for session in sessions)
    unannotated = max(session["unannotated"] for session in sessions)
    lines += [
        "The sessions read the following netlists, parasitics and constraints.",
        "",
        table(["Netlist", "Parasitics", "Constraints"], [list(each) for each in inputs]),
        "",
        paragraph(f"The {gate_copies} Liberty files with clock gates are read from copies whose open-gate "
                  "arcs have no condition, because OpenSTA passes no clock through a gate whose enable "
                  f"or test enable is held at 1. Up to {unannotated} drivers have no parasitics, and none "
                  "of them lies on a listed path."),
        "",
    ]

    # One section for each session
    sram_headers = [f"Loss at {step:.0%} (ps)" for step in SRAM_STEPS] + [f"Slack at {SRAM_STEPS[-1]:.0%} (ps)"]
    for number_of_section, session in enumerate(sessions, 2):
        check = session["check"]
        worst = session["worst_paths"]
        lines += [
            heading(f"{number_of_section}. {session_title(session).capitalize()}", "="),
            "",
            paragraph(f"The {len(worst)} worst {check} paths have {worst[0].slack:.1f} to "
                      f"{worst[-1].slack:.1f} ps of slack. The following table groups them by the unit "
                      "of their start and end, and gives the figures of the worst path of each group."),
            "",
            table(["Start", "End", "Paths", "Worst slack (ps)", "Worst path", "Limit"], group_rows(session)),
            "",
        ]

        among = sram_rows_among_worst(session)
        lines += [heading(f"{number_of_section}.1 SRAM arcs among them", "-"), ""]
        if among:
            lines += [
                paragraph("The following paths pass through an arc of a macro's typical-only view. Their "
                          "loss is counted as in the next table."),
                "",
                table(["Rank", "End", "Arc", "Typical (ps)", "On the path (ps)", "Slack (ps)"] + sram_headers,
                      among),
                "",
            ]
        else:
            lines += [paragraph(f"None of the {len(worst)} paths passes through an arc of an SRAM macro."), ""]

        by_kind = sram_rows_by_kind(session)
        least = min(by_kind, key=lambda row: float(row[-1]))
        direction = "later" if check == "setup" else "earlier"
        lines += [
            heading(f"{number_of_section}.2 Worst path at each kind of SRAM", "-"),
            "",
            paragraph("The following table gives, for each kind of macro, the worst path from its read "
                      "data and the worst path into its inputs. The loss columns give the slack that such "
                      "a path loses when the macro is 5% or 10% off its typical view beyond the derate "
                      f"already applied: a read arrives {direction} by that share of its derated delay, "
                      f"and the {check} time grows by that share."),
            "",
            table(["Macros", "Instance", "Arc", "Other end", "Typical (ps)", "On the path (ps)", "Slack (ps)"]
                  + sram_headers, by_kind),
            "",
            paragraph(f"The tightest of these is the {least[2].split(' (')[0]} of ``{least[1]}`` with "
                      f"{least[6]} ps, which leaves {least[-1]} ps with the macro {SRAM_STEPS[-1]:.0%} off "
                      "its view."),
            "",
        ]

    # What the record leaves out
    lines += [
        heading(f"{len(sessions) + 2}. Not covered", "="),
        "",
        paragraph("Setup is read at the slow corner only and hold at the fast corner only, with one path "
                  "to each endpoint. Every figure on a path through an SRAM macro rests on the macros' "
                  "typical-only views and is an estimate. The loss columns move only the macro's own arc "
                  "and leave the slews of the cells that it drives as they are."),
        "",
    ]
    output.write_text("\n".join(lines))
    return disagreements


def main():
    parser = argparse.ArgumentParser(description="Worst setup and hold paths grouped by unit, as a record.")
    parser.add_argument("--session", type=Path, action="append", required=True,
                        help="output of worst_paths.tcl, one for each mode and corner")
    parser.add_argument("--output", type=Path, required=True, help="record to write (.rst)")
    parser.add_argument("--title", default="Worst paths of the routed block")
    parser.add_argument("--layout", default="the routed layout", help="the layout, in words, for the record")
    parser.add_argument("--signoff-report", type=Path, help="report.json of a sign-off run on the same layout")
    args = parser.parse_args()

    try:
        sessions = [read_session(path) for path in args.session]
        keys = [(session["mode"], session["corner"], session["check"]) for session in sessions]
        if len(set(keys)) != len(keys):
            raise Failure("two sessions of the same mode, corner and check")
        sessions.sort(key=lambda session: (session["mode"], session["corner"] != "slow"))
        figures = None
        if args.signoff_report:
            if not args.signoff_report.exists():
                raise Failure(f"{args.signoff_report}: missing")
            figures = json.loads(args.signoff_report.read_text()).get("figures")
            if not figures:
                raise Failure(f"{args.signoff_report}: no figures")
        disagreements = write_record(sessions, figures, args.title, args.layout, args.output)
    except Failure as failure:
        print(f"error: {failure}")
        print("PATHS FAIL")
        return 1

    for session in sessions:
        print(f"{session['mode']:6} {session['check']:5} {session['corner']:5} worst {session['worst']:8.1f} ps")
    if disagreements:
        for text in disagreements:
            print(f"error: {text}, more than {AGREEMENT_PS:.0f} ps apart")
        print("PATHS FAIL")
        return 1
    print(f"wrote {args.output}")
    print("PATHS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
