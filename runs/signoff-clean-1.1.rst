..
   ============================================================================
   signoff-clean-1.1.rst : make signoff of release 1.1 from a fresh clone
   ============================================================================

=================================================
Run signoff-clean-1.1: release 1.1 from nothing
=================================================

``make signoff SIGNOFF_ARGS=--record`` was run once in a fresh clone of
commit 9088fb2, with an empty build folder and a bare environment (PATH, an
empty HOME, PDK_ROOT, FLOW_HOME and PYTHON_EXE only). It synthesized the RTL
of release 1.1, ran the layout to GDS with the ECO stage, ran the own checks
and then the whole sign-off run, which wrote its figures to
``runs/signoff.csv``. The target ended with exit 0 after 2,095 s (35
minutes) on the build machine, with the sign-off run at eight cores and
nothing else running.

1. Verdict
==========

The sign-off run ended with **SIGNOFF PASS**, 27 checks passed. The record
check was not applicable, because the run wrote the figures that later runs
are compared with, and the lock check was not applicable, because the clone
stood outside the project's parent folder. The console output is in
``runs/reports/signoff-clean-1.1.txt``.

The own checks all passed, and each failed on its bad input: the floorplan
check, power ratios and the power report, gated flops and SLVT share, clock
trees at three corners, scan shift and the four-state reset run.

2. Figures
==========

The routed DEF (MD5 a7bf3d286c4a4469af86c56ee58ac2a4) is byte for byte the
one of run power-select-pairs, so its power figures hold. The following
table gives the main figures against release 1.0 (run signoff-clean).

==============================  ==================  ==============  =================
Figure                          Limit               Release 1.0     signoff-clean-1.1
==============================  ==================  ==============  =================
Synthesized cells               about 82,000        75,826          76,964
Setup slack, slow corner        0                   +14.1 ps        +10.3 ps
Hold slack, fast corner         0                   +9.7 ps         +9.7 ps
Static IR drop, VDD / VSS       2.5%                1.23% / 1.08%   1.23% / 1.08%
Routed utilization                                  67.3%           67.6%
core_clk insertion, slow        380 ps              337.3 ps        360.8 ps
core_clk skew, slow             60 ps               44.8 ps         42.5 ps
cfg_clk insertion, slow         380 ps              320.7 ps        341.4 ps
Gated flops                     at least 90%        98.8%           98.8%
SLVT share                      at most 32%         9.0%            9.7%
Idle / full load                at most 15%         5.19%           5.26%
Quarter load / full load        at most 35%         34.75%          34.48%
Full load                       72.806 mW (goal)    72.806 mW       72.728 mW
Mutants, all / control          85% / 70%           100% / 100%     100% / 100%
Line / branch coverage          90% / 90%           100% / 99.6%    100% / 99.6%
Router and DRC-deck violations  0                   0 / 0           0 / 0
==============================  ==================  ==============  =================

Release 1.0's power figures in this table are those of the corrected
measurement (run power-baseline). The pair gates add a gate level to the
lanes' clocks, which the tree absorbs within its limits, and setup slack
fell by 3.8 ps with the new placement.

3. Not covered
==============

The DRC deck ran on 105 of the die's 522 windows, one draw. No further DRC
seeds were drawn for this layout. 36 of 68,241 compare points of the RTL
check rest on 20,000 random cycles.
