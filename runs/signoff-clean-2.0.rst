..
   ============================================================================
   signoff-clean-2.0.rst : release 2.0 rebuilt and signed off from a clone
   ============================================================================

===================================================
Run signoff-clean-2.0: make signoff from a clone
===================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit
67b68ef with an empty build folder and a bare environment (``PATH`` and
``HOME`` alone), with nothing else of the project running. It synthesized
the RTL, built the layout through the ECO stage to GDS, ran the own checks
and then the whole sign-off run. It exited 0 in 2,079 s (35 minutes). The
console output is in ``reports/signoff-clean-2.0.txt``.

1. Result
=========

The following table gives the verdicts.

==============================  ==================================================
Step                            Verdict
==============================  ==================================================
Floorplan check (placed block)  all checks passed, 16 chains of 1,378 to 1,379
Own checks (routed block)       XCHECK, SHARES, SCAN, CLOCKS, POWER and SPARE
                                CELLS PASS, and every check failed on its bad
                                inputs as it must
Sign-off                        SIGNOFF PASS, 27 checks; lock had nothing to
                                compare in the clone, and record wrote the
                                figures to ``runs/signoff.csv``
==============================  ==================================================

The routed DEF has the MD5 fac21b6799b3761beaef1c4c63e4155b, the same as
run route-2.0's at 6 and at 8 threads, so the layout is rebuilt byte for
byte from the committed files.

2. Figures
==========

The following table gives the main figures of the run.

==================================  =========================================
Figure                              Value
==================================  =========================================
Setup, func, slow / fast            +6.6 / +170.0 ps
Hold, func, slow / fast             +27.6 / +10.1 ps
Setup, shift, slow / fast           +281.1 / +471.6 ps
core_clk insertion / skew           348.4 / 46.5 ps slow, 219.8 / 35.5 ps fast
cfg_clk insertion / skew            347.3 / 21.2 ps slow, 207.1 / 17.2 ps fast
IR drop, VDD / VSS                  1.23% / 1.29%
Router and DRC violations           0 and 0
Gated flops, SLVT share             98.8% (91 spare flops left out), 13.9%
Spare cells                         1,183 of 89,202 cells (1.33%), 91 whole
                                    clusters, farthest site 23.9 um
Power at TT: idle, quarter load     4.63% and 33.54% of full load (73.997 mW)
Coverage, mutants (default draw)    100% of lines, 245 of 246 branches;
                                    30 of 30 and 20 of 20
Bench                               12 runs on the RTL, 24 at gate level
==================================  =========================================

3. Unchecked
============

The testbench, model and cases were those of commit 67b68ef. The cases
added after it (openers, and the windows and workload checks of run
mutants-2.0) were judged by the function runs of that record and by run
release-2.0, not by this run.
