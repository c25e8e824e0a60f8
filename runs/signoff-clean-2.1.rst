..
   ============================================================================
   signoff-clean-2.1.rst : release 2.1 rebuilt and signed off from a clone
   ============================================================================

===================================================
Run signoff-clean-2.1: make signoff from a clone
===================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit
ab7c043 with an empty build folder and a bare environment (``PATH`` and
``HOME`` alone), with nothing else of the project running. It synthesized
release 2.0's RTL and built its layout to GDS, applied ``eco/`` to a copy,
synthesized the copy, ran the ECO stage on release 2.0's final database,
ran the own checks on both layouts and then the whole sign-off run of each
configuration. It exited 0 in 3,499 s (58 minutes). The console output is
in ``reports/signoff-clean-2.1.txt``.

1. Result
=========

The following table gives the verdicts.

==============================  ==================================================
Step                            Verdict
==============================  ==================================================
Own checks, release 2.0         floorplan check, XCHECK, SHARES, SCAN, CLOCKS,
                                POWER and SPARE CELLS PASS, and every check failed
                                on its bad inputs as it must
Own checks, ECO                 XCHECK and POWER on the patched copy, SHARES, SCAN,
                                CLOCKS, SPARE CELLS with the taken list, GDS
                                LAYERS and its test PASS; the ECO's netlist is
                                equivalent to the patched RTL
Sign-off, imb                   SIGNOFF PASS, 27 checks
Sign-off, imb_eco               SIGNOFF PASS, 28 checks, frozen among them; goals
                                cells_added 22, cells_removed 22, cells_moved 0,
                                cells_resized 0, nets_rerouted 71
Record                          lock had nothing to compare in the clone, and
                                record wrote each configuration's figures to
                                ``runs/signoff.csv``
==============================  ==================================================

Release 2.0's routed DEF has the MD5 fac21b6799b3761beaef1c4c63e4155b, the
same as release 2.0's, and the ECO's routed DEF has the MD5
2ec1994fc692e1357657f5410221c3e5, the same as that of run eco-2.1, so both layouts are
rebuilt byte for byte from the committed files. The imb figures in
``runs/signoff.csv`` are unchanged from release 2.0.

2. Figures
==========

The following table gives the main figures of the ECO's layout, beside
release 2.0's, which this run gave again.

==================================  ======================  ======================
Figure                              Release 2.0             Release 2.1 (ECO)
==================================  ======================  ======================
Setup, func, slow                   +6.6 ps                 +2.6 ps
Hold, func, fast                    +10.1 ps                +10.1 ps
Setup / hold, shift, slow / fast    +281.1 / +10.3 ps       +277.5 / +10.3 ps
core_clk insertion / skew, slow     348.4 / 46.5 ps         348.4 / 46.5 ps
cfg_clk insertion / skew, slow      347.3 / 21.2 ps         347.3 / 21.2 ps
IR drop, VDD / VSS                  1.23% / 1.29%           1.23% / 1.29%
Gated flops, SLVT share             98.8%, 13.9%            98.8%, 13.9%
Scan chains                         1,378 to 1,379          1,378 to 1,379
Spare cells, reach                  1,183, 23.9 um whole    1,161, 42.7 um by kind
Power at TT: idle, quarter load     4.63%, 33.54%           4.63%, 33.55%
Coverage, lines / branches          771/771, 245/246        778/778, 247/248
Mutants, default draw               30/30, 20/20            30/30, 20/20
Bench, RTL / gates                  12 / 24 runs            12 / 24 runs
rtl check, random compare points    38 of 68,241            36 of 68,247
Synthesized cells                   75,969                  76,156 (patched copy)
==================================  ======================  ======================

3. Unchecked
============

The run does not write the hand-off views. Those of release 2.1 come from
``make eco-views`` in the same clone after it (run views-2.1).
