..
   ============================================================================
   release-3.1.rst : release 3.1 of the imb block
   ============================================================================

====================
Release 3.1 of imb
====================

Release 3.1 takes back on release 3.0's base the power that the 1.6 GHz
grade cost. One layout is signed off at 1.6 GHz (``core_clk`` 625 ps,
configuration ``imb_1600``) and at 1.47 GHz (680 ps, configuration
``imb``). The lanes add their terms without the term stage of release 3.0,
with one carry into the accumulator, and the update latency stays at 60
cycles at LAGS = 2. The blockage in front of the shares macro holds cells at
its 25%. Function, register map (ID 0x494D4202), ports, pin places,
outline, macro places, the port budgets of both grades, the spare-cell
rules and the 16 scan chains are release 3.0's. The layout is step b4 of
run pnr-3.1; its routed DEF has the MD5 362abbe1e257dfa3b4b2a8226e098b33 in
the checkout and in the clean run. The release commit is f2041b9, at
which ``--release`` passed for ``imb``; it passed for ``imb_1600`` at
9643a15, and f2041b9 adds only the worst-path record at 1.47 GHz and a
sentence of the specification on the decap.

1. Runs
=======

The release rests on the runs of the following table.

==================  ============================================  ======================================================
Run                 What was run                                  Result
==================  ============================================  ======================================================
power-split-3.0     Release 3.0's routed block with the power     89.885 / 82.761 mW at full load, as run views-3.0;
                    report's class split, at both grades          term registers 10.17 mW at 1.6 GHz
                                                                  (runs/power-split-3.0.rst)
pnr-3.1-blockage    Steps b0 to b3: the partial blockage in       At 50% 86 edges of overflow, at 25% 15, holding
                    front of the shares macro kept with its rows  23.8% of its rows (runs/pnr-3.1-blockage.rst)
pnr-3.1-s1          VDD and VSS straps half a pitch apart on      16 to 11 edges of overflow, drop 1.34 / 1.18%
                    step b1's netlist                             (runs/pnr-3.1-straps.rst)
pnr-3.1             Steps b1, b4 and b5 at 625 ps, routed, with   Step b4 chosen: 80.098 mW, +21.1 ps at sign-off,
                    the sign-off's slack and the power check      15 edges of overflow (runs/pnr-3.1.rst)
tests-3.1           Select gate test, latency at LAGS 2 to 5 and  Survivor's rule caught, 60 / 61 / 61 / 62 cycles,
                    its check, function check of the new RTL      30/30 and 19/20, both netlists equivalent
                                                                  (runs/tests-3.1.rst)
signoff-clean-3.1   ``make signoff SIGNOFF_ARGS=--record`` in a   Exit 0 in 5,578 s (93 minutes); every own check
                    fresh clone of b56eb05 with an empty build    passes at both grades; SIGNOFF PASS for imb_1600
                    folder and a bare environment                 and imb, 27 checks each
                                                                  (reports/signoff-clean-3.1.txt)
views-3.1           ``make views views-check views-slow-grade``   VIEWS PASS; power reports at both grades
                    in the checkout at b56eb05, the power         (``doc/power_report.rst``,
                    reports again at 23f52af                      ``doc/power_report_1470.rst``)
release-3.1         ``signoff run --release`` of ``imb_1600`` at  SIGNOFF PASS for imb_1600 (29 checks, 1,697 s)
                    9643a15 and of ``imb`` at f2041b9, in the     and imb (29 checks, 1,741 s)
                    checkout beside the locked files              (reports/signoff-release-3.1-imb_1600.txt,
                                                                  reports/signoff-release-3.1-imb.txt)
ci-3.1              ``.ci/run`` in a fresh clone of b0e2c06,      13 of 13 steps pass in 1,468 s (24 minutes); the
                    with an empty HOME and a bare environment     routed DEF has the release's MD5
                                                                  (reports/ci-3.1.txt)
==================  ============================================  ======================================================

The first clean build, of commit 38eceb8 with step b5's layout, was stopped
once its own floorplan check failed step b5's blockage density (run
pnr-3.1, section 4). The views were first built in the checkout with
documents not yet committed, so their power reports name a dirty commit;
the same rule run again in a clean worktree of 23f52af gave the same
figures to the last digit, and those are the committed reports.

2. Figures
==========

The following table gives the figures of release 3.1 at both grades, from
run signoff-clean-3.1 unless another run is named.

==================================  ==============================  ==============================
Figure                              1.6 GHz (``imb_1600``)          1.47 GHz (``imb``)
==================================  ==============================  ==============================
Setup, func, slow                   +21.1 ps                        +54.1 ps
Hold, func, fast                    +9.8 ps                         +9.8 ps
Setup / hold, shift                 +230.0 / +10.0 ps               +230.0 / +10.0 ps
core_clk insertion / skew, slow     351.9 / 43.2 ps                 the same tree
core_clk insertion / skew, fast     223.1 / 38.3 ps                 the same tree
cfg_clk insertion / skew            346.4 / 24.4, 210.8 / 23.9 ps   the same tree
IR drop, VDD / VSS                  1.78% / 1.69%                   1.64% / 1.55%
Idle / quarter of full load         6.60% / 34.73% (views-3.1)      6.62% / 34.74% (views-3.1)
Full load, standard cells at TT     80.098 mW                       73.753 mW
Bench, RTL / gates                  12 / 24 runs pass               12 / 24 runs pass
Coverage, lines / branches          805/805, 272/273                the same
Mutants, default draw               30/30, 19/20                    30/30, 19/20
rtl check                           pass, 37 of 68,076 points on    the same
                                    random runs
Equivalence checker, synthesized    EQUIVALENT                      the same netlists
and routed netlists
Cells: synthesized, routed          74,885; 89,610                  the same
SLVT, gated flops                   14.3%, 98.8%                    the same
Scan                                16 chains of 1,375 to 1,376,    the same
                                    shift passes
Spare cells, reach                  1,183 in 91 clusters, 23.87 um  the same
Decap                               152.8 pF (pnr-3.1-b4)           the same
Pins                                439 of 439 at release 2.1's     the same
                                    places, none moved
Field cycles, updates, latency      32, 32, 60                      32, 32, 60
Global-route overflow               15 edges (pnr-3.1-b4)           the same layout
==================================  ==============================  ==============================

The own clock check measures insertion as the latest arrival at any sink,
macros included, and the skew over the flip-flops. The worst static drop
lies in the rows kept under the blockage in front of the shares macro
(83.1 um, 87.8 um), where release 3.0 had no cells; it is within the 2.5%
limit, and its cause was not analysed further.

3. Power against release 3.0
============================

The following table gives the power of the standard cells at TT in the
three workload runs, at both grades (runs views-3.0 and views-3.1).

==============================  ===============  ===============  ===============  ===============
Figure                          3.0, 1.6 GHz     3.1, 1.6 GHz     3.0, 1.47 GHz    3.1, 1.47 GHz
==============================  ===============  ===============  ===============  ===============
Full load                       89.885 mW        80.098 mW        82.761 mW        73.753 mW
Target                                           85.39 mW                          78.62 mW
Quarter load                    30.424 mW        27.820 mW        28.019 mW        25.624 mW
Idle                            5.460 mW         5.286 mW         5.040 mW         4.882 mW
Idle / full load                6.07%            6.60%            6.09%            6.62%
Quarter load / full load        33.85%           34.73%           33.86%           34.74%
Routed cells                    97,687           89,610           the same         the same
==============================  ===============  ===============  ===============  ===============

At 1.6 GHz the saving of 9.79 mW comes from the lanes' term registers
(10.17 mW) and the lanes' clock subtrees (2.94 mW), less 2.89 mW that the
select and adder logic of the lanes now adds to the accumulators and 0.72
mW to the copies, and 0.94 mW from the ingress, mostly in the sizing of
the port registers' paths (run pnr-3.1, section 3). The power reports give
the same split at 1.47 GHz.

4. Views
========

``make views views-check views-slow-grade`` built the views from the routed
database with the 1.6 GHz constraints and wrote the 1.47 GHz constraints,
Liberty models and power report beside them (VIEWS PASS). The Liberty
models are the same at both grades, byte for byte. The integration notes
give the files and their sizes (section Hand-off views).

5. Left open
============

The following rows of the pending list ``tb/pending`` stay open, none of
them a sign-off check:

- grt-overflow: detailed routing started with 15 edges over capacity,
  against the gate of release 2.0's 5 edges; the one attempt at the cause,
  the straps half a pitch apart, was not adopted (run pnr-3.1),
- quarter-target: 34.73% and 34.74% of full load, against the goal of 32%,
  0.27 and 0.26 points under the specification's 35%,
- rtl-random-points (``tool:``): 37 of 68,076 compare points on random runs at both grades, tried again in run signoff-clean-3.1; the equivalence checker
  stands in,
- decap-droop: the 10% droop bound is not shown at the block,
- mutant-draws: six draws of release 2.0 below 100%, and the survivor of
  the default control draw, whose rule the select gate test holds.
