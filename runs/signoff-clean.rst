..
   ============================================================================
   signoff-clean.rst : make signoff from a fresh clone
   ============================================================================

=========================================
Run signoff-clean: the block from nothing
=========================================

``make signoff`` was run once in a fresh clone of commit 2b08f52, with an
empty build folder and a bare environment (PATH, an empty HOME, PDK_ROOT,
FLOW_HOME and PYTHON_EXE only). It synthesized the frozen RTL, ran the layout
to GDS with the ECO stage, ran the own checks and then the whole sign-off
run. The target ended with exit 0 after 1,659 s (28 minutes) on the build
machine, with the sign-off run at eight cores and nothing else running.

1. Verdict
==========

The sign-off run ended with **SIGNOFF PASS**, 28 checks passed, and its
record check found all 18 figures equal to ``runs/signoff.csv`` within 2%.
The lock check was not applicable there, because the clone stood outside
the project's parent folder; in the project's own checkout it passes (runs
route-fp16 and release-1.0). The console output is in
``runs/reports/signoff-clean.txt``.

The own checks all passed, and each failed on its bad input: the floorplan
check, power ratios, gated flops and SLVT share, clock trees at three
corners, scan shift and the four-state reset run.

2. Figures
==========

The routed DEF is byte for byte the one of run route-fp16 (MD5
d7748663cf157e43b893ba41d1e0c5c7), so every figure of that run holds. The
following table repeats the main ones as this run printed them.

==============================  ==================  ==================
Figure                          Limit               signoff-clean
==============================  ==================  ==================
Synthesized cells               about 82,000        75,826
Die, 1.6000:1                   50,500 - 51,310     51,271.3 um²
Setup slack, slow corner        0                   +14.1 ps
Hold slack, fast corner         0                   +9.7 ps
Static IR drop, VDD / VSS       2.5%                1.23% / 1.08%
Router and DRC violations       0                   0 / 0
core_clk insertion, skew, slow  380, 60 ps          337.3, 44.8 ps
cfg_clk insertion, skew, slow   380, 60 ps          320.7, 19.5 ps
core_clk insertion, skew, fast  380, 60 ps          211.4, 32.1 ps
cfg_clk insertion, skew, fast   380, 60 ps          192.2, 17.8 ps
Idle / quarter load             15% / 35%           5.20% / 34.71%
Flops behind clock gates        90%                 98.8%
SLVT cells                      32%                 9.0%
==============================  ==================  ==================

3. Not covered
==============

The global route leaves 4 gcell edges one track over, which stays listed as
grt-overflow. The DRC deck ran on a sample of 105 of the die's 522 windows;
further draws are in ``runs/drc-seeds.rst``.
