..
   ============================================================================
   release-3.0.rst : release 3.0 of the imb block
   ============================================================================

====================
Release 3.0 of imb
====================

Release 3.0 is a new base in two speed grades on one layout: 1.6 GHz
(``core_clk`` 625 ps, ``cfg_clk`` 1250 ps, configuration ``imb_1600``) and
1.47 GHz (680 and 1360 ps, configuration ``imb``). Release 2.1's patches are
folded into the sources, so function and register map are release 2.1's
(ID 0x494D4202, STATUS.SAMPLE_HELD); the RTL adds the lanes' term stage, the
ingress gates' registered terms, the energy select ahead and the
``held_clear`` flip-flop (specification, revision table). The layout was
built with the 1.6 GHz constraints, with release 2.1's pin places, outline
and macro places; its routed DEF has the MD5
1fe696fefbda9d98d00034268adfe4de in every build (runs pnr-3.0-a6,
signoff-clean-3.0). The layout commit is c50a919, and the release commit
507bed0, at which ``--release`` passed for both configurations.

1. Runs
=======

The release rests on the runs of the following table.

==================  ============================================  ======================================================
Run                 What was run                                  Result
==================  ============================================  ======================================================
fold-3.0            lock, design and bench of both                Pass at both grades at 5aaf1eb, latency 59
                    configurations on the folded sources          (runs/tests-3.0.rst)
timing-2.1-625      Release 2.1's layout timed at 625 ps, the     209 endpoints in 22 classes, worst −42.8 ps
                    failing endpoints by register class           (runs/timing-2.1-625.rst)
pnr-3.0-a0 to a6    Seven layouts at 625 ps: three RTL steps and  Step a6: flow setup +17.0 ps, hold +9.5 ps, 30
                    four layout trials                            edges of overflow, 0 router violations
                                                                  (runs/pnr-3.0.rst)
signoff-3.0-a4      Whole sign-off of step a4 at 1.6 GHz          Every check but the record passes; mutants 30/30
                                                                  and 19/20 (runs/tests-3.0.rst)
tests-3.0           Bank assertions forced, the workload at       Each assertion fires; 62 cycles at LAGS 5
                    LAGS 5                                        (runs/tests-3.0.rst)
signoff-clean-3.0   ``make signoff SIGNOFF_ARGS=--record`` in a   Exit 0 in 4,083 s (68 minutes); every own check
                    fresh clone of ed151f6 with an empty build    passes at both grades; SIGNOFF PASS for imb_1600
                    folder and a bare environment                 and imb, 27 checks each
                                                                  (reports/signoff-clean-3.0.txt)
views-3.0           ``make views views-check views-slow-grade``   VIEWS PASS; power reports at both grades
                    in the checkout, at 4948645                   (``doc/power_report.rst``,
                                                                  ``doc/power_report_1470.rst``)
release-3.0         ``signoff run --release`` of both             SIGNOFF PASS for imb_1600 (29 checks, 1,542 s) and
                    configurations at 507bed0, in the checkout    imb (29 checks, 1,421 s), lock and record included
                    beside the locked files                       (reports/signoff-release-3.0-imb_1600.txt,
                                                                  reports/signoff-release-3.0-imb.txt)
ci-3.0              ``.ci/run`` in a fresh clone of 65c1899 with  13 of 13 steps pass in 1,262 s (21 minutes): the
                    an empty HOME, nothing else running           function at both grades, the layout through
                                                                  routing with its early and routed-block checks at
                                                                  1.6 GHz, both netlists equivalent, the own checks
                                                                  (reports/ci-3.0.txt)
==================  ============================================  ======================================================

Two earlier attempts at the clean run failed and were discarded. The first,
in a fresh clone of 583faee (layout step a4), was stopped when the own clock
check failed on that layout in the checkout (run pnr-3.0, step a4). Its make went on
unseen into the sign-off of imb_1600, while the second attempt, in a new
clone of c50a919 at the same path, emptied the folder under it. That
sign-off failed on the missing files and wrote step a4's figures into the
second clone's record file, and the second attempt's own sign-off of
imb_1600 then refused its output folder, which held the first one's files.
The second attempt was stopped, and run signoff-clean-3.0 used a clone at a
path of its own.

2. Figures
==========

The following table gives the figures of release 3.0 at both grades, from
run signoff-clean-3.0 unless another run is named.

==================================  ==============================  ==============================
Figure                              1.6 GHz (``imb_1600``)          1.47 GHz (``imb``)
==================================  ==============================  ==============================
Setup, func, slow                   +21.8 ps                        +51.2 ps
Hold, func, fast                    +9.0 ps                         +9.0 ps
Setup / hold, shift                 +210.9 / +9.6 ps                +210.9 / +9.6 ps
core_clk insertion / skew, slow     372.3 / 43.6 ps                 the same tree
core_clk insertion / skew, fast     230.7 / 32.7 ps                 the same tree
cfg_clk insertion / skew            360.3 / 16.3, 216.0 / 15.5 ps   the same tree
IR drop, VDD / VSS                  1.34% / 1.18%                   1.23% / 1.08%
Idle / quarter of full load         6.07% / 33.85% (views-3.0)      6.09% / 33.86% (views-3.0)
Full load, standard cells at TT     89.885 mW                       82.761 mW
Bench, RTL / gates                  12 / 24 runs pass               12 / 24 runs pass
Coverage, lines / branches          831/831, 276/277                the same
Mutants, default draw               30/30, 19/20                    30/30, 19/20
rtl check                           pass, 33 of 76,716 points on    the same
                                    random runs
Equivalence checker, synthesized    EQUIVALENT                      the same netlists
and routed netlists
Cells: synthesized, routed          81,863; 97,687                  the same
SLVT, gated flops                   10.5%, 99.0%                    the same
Scan                                16 chains of 1,555 to 1,556,    the same
                                    shift passes
Spare cells, reach                  1,183 in 91 clusters, 23.87 um  the same
Decap                               49,623 cells, 134.3 pF          the same
                                    (pnr-3.0-a6)
Pins                                439 of 439 at release 2.1's     the same
                                    places, none moved
Field cycles, updates, latency      32, 32, 60                      32, 32, 60
Global-route overflow               30 edges (pnr-3.0-a6)           the same layout
==================================  ==============================  ==============================

The own pin check reads ``flow/pin_places.tcl``, which ``flow/pin_places.py``
generated from release 2.1's routed DEF, and found the 439 pins of the
routed DEF at those places, layers and orders: 0 missing, 0 not fixed, 0
moved.

3. Views
========

``make views views-check views-slow-grade`` built the views from the
routed database with the 1.6 GHz constraints and wrote the 1.47 GHz
constraints, Liberty models and power report beside them (VIEWS PASS). The
integration notes give the files and their sizes (section Hand-off views).
The Liberty models are the same at both grades, byte for byte.

4. Left open
============

The following rows of the pending list ``tb/pending`` stay open, none of
them a sign-off check:

- grt-overflow: detailed routing started with 30 edges over capacity,
  against the gate of release 2.0's 5 edges (run pnr-3.0); a grid with half
  the core's M5 straps gave 26 and was not adopted (run pnr-3.0-a7),
- quarter-target: 33.85% and 33.86% of full load, against the goal of 32%,
- rtl-random-points (``tool:``): 33 of 76,716 compare points on random runs,
  the same when tried again (run rtl-retry-3.0); the equivalence checker
  stands in,
- decap-droop: the 10% droop bound is not shown at the block,
- mutant-draws: six draws of release 2.0 below 100%, and release 3.0's
  survivor of the default control draw, reasoned equivalent.

5. After the release
====================

Three runs followed the release, on a replaced machine, and changed none
of its files or figures.

==============  ==============================================  ==============================================
Run             What was run                                    Result
==============  ==============================================  ==============================================
pnr-3.0-a7      ``make pnr-final`` at d4d2703 with an empty     The rebuilt routed DEF has the MD5
                build folder, and again with the core's M5      1fe696fe... again; step a7 gives 26 edges of
                straps at 5.40 um (one line of                  overflow and a drop of 1.78% and 1.68%, and
                ``flow/pdn.tcl``), then ``signoff run --only    was not adopted (runs/pnr-3.0.rst, section 4;
                ir`` on step a7's routed block                  reports/ir-3.0-a7.txt)
rtl-retry-3.0   ``signoff run signoff/imb_1600.toml --only      PASS, 7 of 7 items, with the same 33 of 76,716
                rtl`` on the rebuilt layout                     compare points on random cycles
                                                                (reports/rtl-retry-3.0.txt)
ci-3.0-recheck  ``.ci/run`` in a fresh clone of 6b265d1 with    13 of 13 steps pass in 1,525 s (25 minutes),
                an empty HOME and a bare environment            the routed-block sign-off taking 1,156 s against
                                                                964 s in run ci-3.0; the routed DEF has the
                                                                release's MD5 (reports/ci-3.0-recheck.txt)
==============  ==============================================  ==============================================
