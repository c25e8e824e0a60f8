#!/usr/bin/env python3
# ============================================================================
# decap_capacitance.py : supply capacitance of the decap cells
# ============================================================================

import argparse
import math
import os
import re
import subprocess
import sys

NGSPICE = "/usr/local/bin/ngspice"
OSDI    = "/opt/pdk/asap7/models/osdi/bsimcmg.osdi"
MODELS  = "/opt/pdk/asap7/models/ngspice/7nm_TT.pm"
NETLIST = "/opt/pdk/asap7/netlist/asap7sc7p5t_28_{}.sp"
LEF     = "/opt/orfs/flow/platforms/asap7/lef/asap7sc7p5t_28_{}_1x_220121a.lef"

SUPPLY         = 0.7
STEP           = 0.02
TEMPERATURE    = 25
LOW_FREQ       = 100e6
HIGH_FREQ      = 1e9
TOLERANCE      = 0.03
MIN_RESISTANCE = 1e-3

SIZES = ("1", "2", "4", "6", "10")
CELLS = [f"DECAPx{size}_ASAP7_75t_{vt}" for vt in ("R", "L") for size in SIZES]


def fail(message):
    sys.exit(f"decap_capacitance: {message}")


# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------

def cell_width(cell, vt):
    with open(LEF.format(vt)) as lef:
        text = lef.read()
    macro = re.search(rf"^MACRO {re.escape(cell)}\s*$(.*?)^END {re.escape(cell)}\s*$",
                      text, re.M | re.S)
    if not macro:
        fail(f"{cell} not found in {LEF.format(vt)}")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", macro.group(1), re.M)
    if not size:
        fail(f"no SIZE for {cell} in {LEF.format(vt)}")
    return float(size.group(1))


# The extracted netlist keeps its parasitics in PM_<cell>%<net> subcircuits,
# which are copied along with the cell. BSIM-CMG is loaded through OSDI, so
# every transistor becomes an N instance and drops W, which the model rejects.
# Extraction shorts of 10 uOhm stall the operating point (DECAPx2), so
# resistors are raised to at least 1 mOhm, still a short beside the wiring.
def extract_cell(cell, vt, folder):
    wanted = re.compile(rf"^\.subckt\s+(PM_)?{re.escape(cell)}(%\S*)?\s", re.I)
    blocks = []
    keep = False
    with open(NETLIST.format(vt)) as netlist:
        for line in netlist:
            if wanted.match(line):
                keep = True
            if keep:
                if re.match(r"^M\w*\s", line):
                    line = "N" + re.sub(r"\s[Ww]=\S+", "", line)
                resistor = re.match(r"^(r\w*\s+\S+\s+\S+\s+)(\S+)(.*)$", line, re.I | re.S)
                if resistor and not re.fullmatch(r"[\d.]+(e[-+]?\d+)?", resistor.group(2), re.I):
                    fail(f"cannot parse resistor value in {cell}: {line.strip()}")
                if resistor and float(resistor.group(2)) < MIN_RESISTANCE:
                    line = f"{resistor.group(1)}{MIN_RESISTANCE}{resistor.group(3)}"
                blocks.append(line)
            if keep and re.match(r"^\.ends", line, re.I):
                keep = False
    if not any(re.match(rf"^\.subckt\s+{re.escape(cell)}\s", line, re.I) for line in blocks):
        fail(f"{cell} not found in {NETLIST.format(vt)}")
    if not any(line.startswith("N") for line in blocks):
        fail(f"no transistors in {cell}")

    path = os.path.join(folder, f"{cell}.sp")
    with open(path, "w") as out:
        out.writelines(blocks)
    return path


# ----------------------------------------------------------------------------
# Deck
# ----------------------------------------------------------------------------

# The ramp runs from 10 mV below to 10 mV above the supply, so the charge
# gives the small-signal figure. Leakage over the window is taken out using
# the DC current before and after the ramp.
DECK = """\
{cell} capacitance from VDD to VSS, TT {supply} V {temperature} C
.control
pre_osdi {osdi}
.endc

.include {models}
.include {subckt}
.temp {temperature}
.option noinit

VDD vdd 0 DC {supply} AC 1 PWL(0 {low} 0.1n {low} 1.1n {high})
VSS vss 0 DC 0
X1 vss vdd {cell}

.control
ac lin 1 {low_freq} {low_freq}
let cap_low = -imag(i(VDD)) / (2 * pi * real(frequency))
echo "result ac_low $&cap_low"
ac lin 1 {high_freq} {high_freq}
let cap_high = -imag(i(VDD)) / (2 * pi * real(frequency))
echo "result ac_high $&cap_high"

tran 1p 3n 0 5p
meas tran charge integ i(VDD) from=0 to=3n
meas tran leak_start find i(VDD) at=0
meas tran leak_end find i(VDD) at=3n
let cap_tran = -(charge - 1.5n * (leak_start + leak_end)) / {step}
echo "result tran $&cap_tran"
.endc
.end
"""


def run_cell(cell, folder):
    vt = cell.rsplit("_", 1)[-1]
    if vt not in ("R", "L") or not cell.startswith("DECAP"):
        fail(f"{cell} is not an RVT or LVT decap cell")
    width = cell_width(cell, vt)
    subckt = extract_cell(cell, vt, folder)

    deck = os.path.join(folder, f"{cell}.cir")
    with open(deck, "w") as out:
        out.write(DECK.format(cell=cell, supply=SUPPLY, temperature=TEMPERATURE,
                             osdi=OSDI, models=MODELS, subckt=os.path.basename(subckt),
                             low=SUPPLY - STEP / 2, high=SUPPLY + STEP / 2, step=STEP,
                             low_freq=LOW_FREQ, high_freq=HIGH_FREQ))

    log = os.path.join(folder, f"{cell}.log")
    try:
        result = subprocess.run([NGSPICE, "-b", os.path.basename(deck)], cwd=folder,
                                capture_output=True, text=True, timeout=120,
                                env=dict(os.environ, OMP_NUM_THREADS="1"))
    except subprocess.TimeoutExpired:
        fail(f"ngspice timed out on {deck}")
    with open(log, "w") as out:
        out.write(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"ngspice exited with {result.returncode} on {deck}, see {log}")

    # ngspice can report an error and still exit 0, so every figure must be present
    for line in (result.stdout + result.stderr).splitlines():
        if re.match(r"^\s*Error\b", line):
            fail(f"ngspice error on {deck}: {line.strip()} (see {log})")
    figures = {}
    for key in ("ac_low", "ac_high", "tran"):
        match = re.search(rf"^result {key} (\S+)\s*$", result.stdout, re.M)
        if not match:
            fail(f"no {key} figure in {log}")
        try:
            value = float(match.group(1)) * 1e15
        except ValueError:
            fail(f"cannot parse {key} figure '{match.group(1)}' in {log}")
        if not math.isfinite(value) or value <= 0:
            fail(f"{key} figure {value} fF for {cell} is not a capacitance")
        figures[key] = value

    for key in ("ac_high", "tran"):
        spread = abs(figures[key] - figures["ac_low"]) / figures["ac_low"]
        if spread > TOLERANCE:
            fail(f"{cell}: {key} {figures[key]:.3f} fF differs from "
                 f"{figures['ac_low']:.3f} fF by {100 * spread:.1f}%")
    return width, figures


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--cells", nargs="+", default=CELLS)
    args = parser.parse_args()

    if not os.access(NGSPICE, os.X_OK):
        fail(f"{NGSPICE} not found or not executable")
    for path in (OSDI, MODELS):
        if not os.path.isfile(path):
            fail(f"{path} not found")
    os.makedirs(args.folder, exist_ok=True)

    rows = [(cell, *run_cell(cell, args.folder)) for cell in args.cells]

    print(f"Capacitance from VDD to VSS at TT, {SUPPLY} V, {TEMPERATURE} C "
          f"(small-signal at {LOW_FREQ / 1e6:.0f} MHz)")
    print(f"{'cell':<22} {'width_um':>9} {'c_ff':>8} {'ff_per_um':>10} "
          f"{'c_1ghz_ff':>10} {'c_tran_ff':>10}")
    for cell, width, figures in rows:
        print(f"{cell:<22} {width:>9.3f} {figures['ac_low']:>8.3f} "
              f"{figures['ac_low'] / width:>10.3f} {figures['ac_high']:>10.3f} "
              f"{figures['tran']:>10.3f}")


if __name__ == "__main__":
    main()
