..
   ============================================================================
   release-3.2.rst : release 3.2 of the imb block
   ============================================================================

====================
Release 3.2 of imb
====================

Release 3.2 takes CONTROL.CLEAR only at the first ``core_clk`` edge at
which the update engine sees the request (specification, sections 2.8 and
7). In releases 1.0 to 3.1 a request first seen at the last edge of a
running clear started a second clear, which abandoned the slot that the
next field_start opened. One layout is signed off at 1.6 GHz (``core_clk``
625 ps, configuration ``imb_1600``) and at 1.47 GHz (680 ps, configuration
``imb``). Ports, register map (ID 0x494D4202), pin places, outline, macro
places, the port budgets of both grades, latency, throughput and the 16
scan chains are release 3.1's. The block was laid out anew (run pnr-3.2);
its routed DEF has the MD5 3d8d23558ed192925f00011ba2e7a447 in the checkout
and in the clean run. The release commit is 3bb48e6, at which ``--release``
passed for ``imb``; it passed for ``imb_1600`` at f472c8a, and 3bb48e6 adds
only the power reports written again at a clean commit. No ECO was made, so no ECO script or patch belongs to
this release. Those of releases 1.2 and 2.1 run at their release commits,
479e7b5 and a3f14c8.

1. Runs
=======

The release rests on the runs of the following table.

==================  ============================================  ======================================================
Run                 What was run                                  Result
==================  ============================================  ======================================================
tests-3.2           The clear request test on the mended RTL and  36 of 36 trials pass; the copy fails at offset 0, as
                    on a copy with release 3.1's guard; the       release 3.1 does; 12 of 12 bench runs
                    locked bench's 12 runs                        (runs/tests-3.2.rst)
pnr-3.2             ``make pnr-final`` at 8 threads; ``signoff    Routed, 0 violations, +17.2 / +8.1 ps at sign-off,
                    run --only slack,electrical`` at 1.6 GHz      30 edges of overflow (runs/pnr-3.2.rst)
rebuild-3.1         Release 3.1 rebuilt at f2041b9 on this        Routed DEF MD5 362abbe1..., the release's; power
                    machine, and its power check at both grades   equal to run views-3.1 (reports/power-3.1-1600.txt,
                                                                  reports/power-3.1-1470.txt)
signoff-clean-3.2   ``make signoff SIGNOFF_ARGS=--record`` in a   Exit 0 in 5,059 s (84 minutes); every own check
                    fresh clone of fb18390 with an empty build    passes at both grades, the clear request test
                    folder and a bare environment                 included; SIGNOFF PASS for imb_1600 and imb, 27
                                                                  checks each (reports/signoff-clean-3.2.txt)
views-3.2           ``make views views-check views-slow-grade``   VIEWS PASS; power reports at both grades
                    in the checkout, the power reports again in   (``doc/power_report.rst``,
                    a clean worktree of f472c8a                   ``doc/power_report_1470.rst``)
release-3.2         ``signoff run --release`` of ``imb_1600`` at  SIGNOFF PASS for imb_1600 (29 checks, 1,775 s)
                    f472c8a and of ``imb`` at 3bb48e6, in the     and imb (29 checks, 1,786 s)
                    checkout beside the locked files              (reports/signoff-release-3.2-imb_1600.txt,
                                                                  reports/signoff-release-3.2-imb.txt)
ci-3.2              ``.ci/run`` in a fresh clone of 08a202c,      14 of 14 steps pass in 1,539 s (26 minutes), the
                    with an empty HOME and a bare environment     clear request test among them; the routed DEF has
                                                                  the release's MD5 (reports/ci-3.2.txt)
==================  ============================================  ======================================================

The views were first built with documents not yet committed, so their
power reports named a dirty commit. The power report rules ran again in a
clean worktree of f472c8a on the same layout, and gave the totals of the
power check of run signoff-clean-3.2 to the last digit at both grades.
Those are the committed reports.

2. Figures
==========

The following table gives the figures of release 3.2 at both grades, from
run signoff-clean-3.2 unless another run is named.

==================================  ==============================  ==============================
Figure                              1.6 GHz (``imb_1600``)          1.47 GHz (``imb``)
==================================  ==============================  ==============================
Setup, func, slow                   +17.2 ps                        +50.0 ps
Hold, func, fast                    +8.1 ps                         +8.1 ps
Setup / hold, shift                 +240.5 / +9.9 ps                +240.5 / +9.9 ps
core_clk insertion / skew, slow     344.9 / 41.0 ps                 the same tree
core_clk insertion / skew, fast     214.8 / 35.1 ps                 the same tree
cfg_clk insertion / skew            341.6 / 14.6, 204.0 / 9.1 ps    the same tree
IR drop, VDD / VSS                  1.34% / 1.20%                   1.23% / 1.11%
Idle / quarter of full load         6.59% / 34.95% (views-3.2)      6.61% / 34.96% (views-3.2)
Full load, standard cells at TT     81.447 mW                       74.995 mW
Bench, RTL / gates                  12 / 24 runs pass               12 / 24 runs pass
Clear request test                  36 of 36 trials (625 ps)        not run at 680 ps
Coverage, lines / branches          807/807, 272/273                the same
Mutants, default draw               30/30, 19/20                    30/30, 19/20
rtl check                           pass, 43 of 68,079 points on    the same
                                    random runs
Equivalence checker, synthesized    EQUIVALENT (``make equiv``,     the same netlists
and routed netlists                 ``make equiv-routed`` at
                                    f472c8a)
Cells: synthesized, routed          74,475; 89,028                  the same
SLVT, gated flops                   17.1%, 98.8%                    the same
Scan                                16 chains of 1,375 to 1,376,    the same
                                    shift passes
Spare cells, reach                  1,183 in 91 clusters, 23.87 um  the same
Decap                               150.1 pF (pnr-3.2)              the same
Pins                                439 of 439 at release 2.1's     the same
                                    places, none moved
Field cycles, updates, latency      32, 32, 60 (61, 61, 62 at       the same
                                    LAGS 3 to 5)
Global-route overflow               30 edges (pnr-3.2)              the same layout
==================================  ==============================  ==============================

The worst static drop now lies at the SINR macro in the south-east corner
on VDD and at the root of the ``core_clk`` tree on VSS, no longer in the
rows under the blockage in front of the shares macro (release 3.1: 1.78%
and 1.69% at 1.6 GHz). The worst setup path at 1.6 GHz runs from
``s_axis_tuser[0]`` into the ingress's port registers on the 248 ps budget,
and at 1.47 GHz from ``upd_ready`` into the egress count on the 340 ps
budget (``runs/worst-paths-3.2-1600.rst``,
``runs/worst-paths-3.2-1470.rst``).

3. Against release 3.1
======================

The following table gives the power of the standard cells at TT in the
three workload runs, at both grades (runs views-3.1 and views-3.2).

==============================  ===============  ===============  ===============  ===============
Figure                          3.1, 1.6 GHz     3.2, 1.6 GHz     3.1, 1.47 GHz    3.2, 1.47 GHz
==============================  ===============  ===============  ===============  ===============
Full load                       80.098 mW        81.447 mW        73.753 mW        74.995 mW
Target                          85.39 mW         85.39 mW         78.62 mW         78.62 mW
Quarter load                    27.820 mW        28.464 mW        25.624 mW        26.219 mW
Idle                            5.286 mW         5.366 mW         4.882 mW         4.958 mW
Idle / full load                6.60%            6.59%            6.62%            6.61%
Quarter load / full load        34.73%           34.95%           34.74%           34.96%
Routed cells                    89,610           89,028           the same         the same
Setup, func                     +21.1 ps         +17.2 ps         +54.1 ps         +50.0 ps
Hold, func                      +9.8 ps          +8.1 ps          +9.8 ps          +8.1 ps
==============================  ===============  ===============  ===============  ===============

The change itself adds one flip-flop and one gate. The differences come
from the new placement (run pnr-3.2, section 2): repair buffers on the
sample port's paths and its broadcast, the lanes' clock subtrees and 5.5%
more wire. The quarter-load ratio is now 0.05 points under the
specification's 35% at 1.6 GHz.

4. Views
========

``make views views-check views-slow-grade`` built the views from the routed
database with the 1.6 GHz constraints and wrote the 1.47 GHz constraints,
Liberty models and power report beside them (VIEWS PASS, 737 s). The
integration notes give the files (section Hand-off views).

5. Left open
============

The following rows of the pending list ``tb/pending`` stay open, none of
them a sign-off check:

- grt-overflow: detailed routing started with 30 edges over capacity,
  against the gate of release 2.0's 5 edges, and ended with no violation
  (run pnr-3.2),
- quarter-target: 34.95% and 34.96% of full load, against the goal of
  32%, 0.05 and 0.04 points under the specification's 35%,
- rtl-random-points (``tool:``): 43 of 68,079 compare points on random runs
  at both grades, tried again in run signoff-clean-3.2; the equivalence
  checker stands in,
- decap-droop: the 10% droop bound is not shown at the block,
- mutant-draws: six draws of release 2.0 below 100%, and the survivor of
  the default control draw, whose rule the select gate test holds.

The clear request test is one of the own checks and runs in CI; the
sign-off's mutant check runs the locked bench only, which never writes
CONTROL.CLEAR in the last cycles of a clear.
