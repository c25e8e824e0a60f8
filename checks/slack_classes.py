#!/usr/bin/env python3
# ============================================================================
# slack_classes.py : failing setup endpoints grouped by register class
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

INDEX = re.compile(r"\[\d+\]|\.\d+(?=\.|$)|_\d+_(?=\$|$)")


def register_class(pin):
    """Instance of a pin with bit and lane indices replaced by '*'."""
    name = pin.rsplit("/", 1)[0] if "/" in pin else pin
    name = name.replace("\\", "")
    name = re.sub(r"\$_\w+$", "", name)
    name = re.sub(r"\[\d+\]", "[*]", name)
    name = re.sub(r"_reg(_\d+)+$", "_reg", name)
    return name


def stage_lines(path):
    """Endpoint lines from the section of failing endpoints of a stage report."""
    text = path.read_text()
    head = "== failing endpoints (slow, setup)"
    if head not in text:
        raise SystemExit("error: {} has no section '{}'".format(path, head))
    section = text.split(head, 1)[1].split("\n== ", 1)[0]
    lines = []
    worst = None
    for line in section.splitlines():
        fields = line.split()
        if len(fields) < 3 or fields[0] in ("Startpoint", "No") or line.startswith("-"):
            continue
        if len(fields) != 5:
            raise SystemExit("error: line can't be read: {}".format(line))
        start, end = fields[0], fields[2]
        try:
            slack = float(fields[-1])
        except ValueError:
            raise SystemExit("error: line can't be read: {}".format(line))
        worst = slack if worst is None else min(worst, slack)
        lines.append("\t".join(["end", str(slack), start, end, "0", "-", "-", "0"]))
    return ["worst\t{}".format(worst if worst is not None else 0.0)] + lines


def main():
    parser = argparse.ArgumentParser(description="Group failing endpoints by register class.")
    parser.add_argument("--ends", type=Path, help="endpoint list of the timing session")
    parser.add_argument("--stage-report", type=Path, help="a layout stage's timing report")
    parser.add_argument("--title", required=True)
    parser.add_argument("--output", type=Path, required=True)
    arguments = parser.parse_args()

    if bool(arguments.ends) == bool(arguments.stage_report):
        parser.error("give either --ends or --stage-report")
    lines = stage_lines(arguments.stage_report) if arguments.stage_report else \
        arguments.ends.read_text().splitlines()
    worst = None
    classes = defaultdict(lambda: {"count": 0, "worst": None, "cells": 0, "starts": defaultdict(int)})
    count = 0
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] == "worst" and len(fields) == 2:
            worst = float(fields[1])
            continue
        if fields[0] != "end" or len(fields) != 8:
            print("error: line {} can't be read: {}".format(number, line))
            return 1
        slack, start, end, cells = float(fields[1]), fields[2], fields[3], int(fields[4])
        entry = classes[register_class(end)]
        entry["count"] += 1
        if entry["worst"] is None or slack < entry["worst"]:
            entry["worst"] = slack
            entry["cells"] = cells
            entry["start"] = register_class(start)
        entry["starts"][register_class(start)] += 1
        count += 1
    if worst is None:
        print("error: no worst slack in {}".format(arguments.ends))
        return 1

    rows = sorted(classes.items(), key=lambda item: item[1]["worst"])
    lines = [arguments.title, "=" * len(arguments.title), "",
             "Worst setup slack {:.1f} ps, {} endpoints in {} classes.".format(worst, count, len(rows)), "",
             ".. list-table::", "   :header-rows: 1", "",
             "   * - Endpoint class", "     - Endpoints", "     - Worst (ps)", "     - Cells",
             "     - Start of the worst path"]
    for name, entry in rows:
        lines += ["   * - ``{}``".format(name), "     - {}".format(entry["count"]),
                  "     - {:.1f}".format(entry["worst"]), "     - {}".format(entry["cells"]),
                  "     - ``{}``".format(entry["start"])]
    arguments.output.write_text("\n".join(lines) + "\n")
    print("{} endpoints in {} classes, worst {:.1f} ps".format(count, len(rows), worst))
    return 0


if __name__ == "__main__":
    sys.exit(main())
