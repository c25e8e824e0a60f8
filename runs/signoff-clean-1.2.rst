..
   ============================================================================
   signoff-clean-1.2.rst : make signoff of release 1.2 from a fresh clone
   ============================================================================

=================================================
Run signoff-clean-1.2: release 1.2 from nothing
=================================================

``make signoff SIGNOFF_ARGS=--record`` was run once in a fresh clone of
commit 479e7b5, with an empty build folder and a bare environment (PATH, an
empty HOME, PDK_ROOT, FLOW_HOME and PYTHON_EXE only). It synthesized the
frozen RTL and ran release 1.1's layout to GDS, applied the patches of
``eco/`` to a copy, synthesized the copy's RTL, ran the ECO stage and its
final stage, ran the own checks on both layouts, and then the whole sign-off
runs of ``imb`` and ``imb_eco``, which wrote their figures to
``runs/signoff.csv``. The target ended with exit 0 after 6,144 s (102
minutes). A CI run of the same commit ran beside it for its first hour, and
both were slowed by it.

1. Verdict
==========

Both sign-off runs ended with **SIGNOFF PASS**: ``imb`` with 27 checks passed
and ``imb_eco`` with 28, its frozen check and its ECO goals among them. The
record check was not applicable, because the runs wrote the figures that
later runs are compared with, and the lock check was not applicable, because
the clone stood outside the project's parent folder (run release-1.2 has
both). The console output is in ``runs/reports/signoff-clean-1.2.txt``.

The own checks passed on both layouts, and each failed on its bad input:
the floorplan check, power ratios and the power report, gated flops and SLVT
share, clock trees at three corners, scan shift and the four-state reset
run. The equivalence checker proved the ECO's routed netlist equal to the
patched RTL (EQUIVALENT).

2. Reproduction
===============

The routed DEF of release 1.1 (MD5 a7bf3d286c4a4469af86c56ee58ac2a4) is byte
for byte that of run signoff-clean-1.1, so the frozen design rebuilds
exactly. The ECO's final DEF (MD5 9bd18116f1936364846ab902f42078fb) is byte
for byte that of run eco-floor.

3. Figures
==========

The following table gives the main figures of the ECO's layout against
release 1.1.

==============================  ==================  =================  =================
Figure                          Limit or goal       signoff-clean-1.1  signoff-clean-1.2
==============================  ==================  =================  =================
cells_added / cells_removed     300 / 300           (none)             44 / 2
cells_moved / nets_rerouted     0 / 1,000           (none)             0 / 163
Synthesized cells               about 82,000        76,964             75,969 (patched)
Setup slack, slow corner        0                   +10.3 ps           +8.6 ps
Hold slack, fast corner         0                   +9.7 ps            +9.7 ps
Static IR drop, VDD / VSS       2.5%                1.23% / 1.08%      1.23% / 1.08%
Routed utilization                                  67.6%              67.6%
core_clk insertion, slow        380 ps              360.8 ps           360.8 ps
core_clk skew, slow             60 ps               42.5 ps            42.5 ps
Gated flops                     at least 90%        98.8%              98.8%
SLVT share                      at most 32%         9.7%               9.7%
Idle / full load                at most 15%         5.26%              5.26%
Quarter load / full load        at most 35%         34.48%             34.48%
Mutants, all / control          100% / 100%         100% / 100%        100% / 100%
Line / branch coverage          100% / 99.6%        100% / 99.6%       100% / 99.6%
Router and DRC-deck violations  0                   0 / 0              0 / 0
==============================  ==================  =================  =================

The synthesized count of release 1.2 is that of the patched RTL, whose
netlist supplies only the cones of the three changed registers; the ECO's
layout keeps release 1.1's cells. Coverage and mutants are those of the
patched RTL under the patched testbench (245 of 246 branches, the same one
uncovered as in release 1.1). The setup slack fell by 1.7 ps on a port
budget path far from the ECO, as runs/eco-floor.rst explains. The rtl check
left 40 of 68,241 compare points of the ECO netlist to its random runs, in
the energy unit's squares, which the ECO does not touch (36 in release 1.1);
that is listed as ``rtl-random-points`` in ``signoff/pending``, with the
equivalence checker standing in.
