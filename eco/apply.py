#!/usr/bin/env python3
# ============================================================================
# apply.py : patched copy of the frozen sources for the ECO
# ============================================================================

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
COPIED = ["rtl", "model", "tb", "tests", "design.json"]


def fail(text):
    print("error: {}".format(text))
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Copy the frozen sources and apply the ECO patches.")
    parser.add_argument("--out", type=Path, required=True, help="folder of the copy, under the project")
    arguments = parser.parse_args()

    out = arguments.out
    if out.is_absolute():
        fail("give the copy's folder relative to the project's root")
    target = ROOT / out

    # Frozen sources
    if target.exists():
        shutil.rmtree(target)
    target.mkdir(parents=True)
    for name in COPIED:
        source = ROOT / name
        if source.is_dir():
            shutil.copytree(source, target / name)
        else:
            shutil.copy2(source, target / name)

    # Patches in name order; each must apply exactly
    patches = sorted((ROOT / "eco").glob("*.patch"))
    if not patches:
        fail("no patch in eco/")
    for patch in patches:
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-s",
                                 "-d", str(target), "-i", str(patch)],
                                capture_output=True, text=True)
        if result.returncode != 0 or "offset" in result.stdout or "fuzz" in result.stdout:
            fail("{} does not apply cleanly: {}".format(patch.name, result.stdout + result.stderr))
        print("applied {}".format(patch.name))

    # Cases from the patched model, in the copy only
    result = subprocess.run([sys.executable, str(target / "model" / "gen_cases.py")],
                            capture_output=True, text=True)
    if result.returncode != 0:
        fail("case generation failed: {}".format(result.stdout + result.stderr))
    print(result.stdout, end="")

    # The design file names the copy's files, from the project's root
    design_path = target / "design.json"
    design = json.loads(design_path.read_text())
    prefix = out.as_posix().rstrip("/") + "/"
    design["files"] = [prefix + name for name in design["files"]]
    design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
    design["bench"]["data"] = [prefix + name for name in design["bench"]["data"]]
    design["model"] = prefix + design["model"]
    design_path.write_text(json.dumps(design, indent=2) + "\n")
    print("copy written to {}".format(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
