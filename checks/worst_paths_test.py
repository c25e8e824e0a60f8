#!/usr/bin/env python3
# ============================================================================
# worst_paths_test.py : worst-path record on cut and altered sessions
# ============================================================================

import argparse
import json
import subprocess
import sys
import tempfile
from pathlib import Path

RECORD = Path(__file__).resolve().parent / "worst_paths.py"


def run_record(sessions, report, folder):
    command = [sys.executable, str(RECORD), "--output", str(folder / "record.rst"),
               "--signoff-report", str(report)]
    for session in sessions:
        command += ["--session", str(session)]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description="The worst-path record must fail on bad sessions.")
    parser.add_argument("--session", type=Path, action="append", required=True)
    parser.add_argument("--signoff-report", type=Path, required=True)
    args = parser.parse_args()

    with tempfile.TemporaryDirectory() as name:
        folder = Path(name)
        code, output = run_record(args.session, args.signoff_report, folder)
        if code != 0:
            sys.exit("the record fails on its own sessions:\n" + output)
        first = args.session[0]
        lines = first.read_text().splitlines()

        # A session cut before its last line
        cut = folder / "cut.tsv"
        cut.write_text("\n".join(lines[:len(lines) // 2]) + "\n")

        # The first path ends on an instance of no unit
        renamed = folder / "renamed.tsv"
        ends = [index for index, line in enumerate(lines) if line.startswith("path\tworst\t1\t")]
        if len(ends) != 1:
            sys.exit(f"{first}: {len(ends)} first worst paths")
        fields = lines[ends[0]].split("\t")
        fields[5] = "u_unknown.stray_reg/D"
        renamed.write_text("\n".join(lines[:ends[0]] + ["\t".join(fields)] + lines[ends[0] + 1:]) + "\n")

        # A sign-off run that read 2 ps more on the first session
        session = {}
        for line in lines:
            if line.startswith("session\t"):
                _, session["mode"], session["corner"], session["check"] = line.split("\t")[:4]
        key = f"{session['check']}_slack_{session['mode']}_{ {'slow': 'SS', 'fast': 'FF'}[session['corner']] }_ns"
        report = json.loads(args.signoff_report.read_text())
        report["figures"][key] += 0.002
        shifted = folder / "shifted.json"
        shifted.write_text(json.dumps(report))

        cases = [
            ("cut session", [cut] + args.session[1:], args.signoff_report, "ends before its last line"),
            ("unit-less endpoint", [renamed] + args.session[1:], args.signoff_report, "belongs to no unit"),
            ("sign-off 2 ps apart", args.session, shifted, "more than 1 ps apart"),
        ]
        escaped = []
        for title, sessions, figures, expected in cases:
            code, output = run_record(sessions, figures, folder)
            if code != 0 and expected in output and "PATHS FAIL" in output:
                print(f"{title}: failed as expected")
            else:
                print(f"{title}: the record did not fail with '{expected}'\n{output}")
                escaped.append(title)
    if escaped:
        sys.exit(f"error: {len(escaped)} bad inputs passed")
    print("WORST PATHS TEST PASS")


if __name__ == "__main__":
    main()
