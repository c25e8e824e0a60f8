..
   ============================================================================
   release-2.1.rst : release 2.1 of the imb block
   ============================================================================

====================
Release 2.1 of imb
====================

Release 2.1 is release 2.0 plus one metal-only ECO: STATUS.SAMPLE_HELD and
function revision 2 in ID (interface document, sections 5.3 and 11;
specification, sections 2.2, 2.8, 8.4, 11.5 and 12, revision table in
section 13). Release 2.0's sources are frozen, and ``make`` rebuilds its
routed database byte for byte (routed DEF MD5 fac21b67...). The change is
the patch ``eco/01-rtl-sample-held.patch`` with its model, case and bench
patches, and the ECO stage ``flow/eco_spares.tcl`` maps it onto spare cells
of that database (routed DEF MD5 2ec1994fc692e1357657f5410221c3e5). The
layout commit is ab7c043, and the release commit a3f14c8, at which ``--release`` passed. The later
commits add records and documents, and change only the order of CI's
routed-block sign-offs and the name of the ECO equivalence's work folder.
``signoff/imb_eco.toml`` signs off the ECO's layout, and ``signoff/imb.toml``
release 2.0's.

1. Runs
=======

The release rests on the runs of the following table.

==================  ============================================  ======================================================
Run                 What was run                                  Result
==================  ============================================  ======================================================
eco-2.1             Four routings of the ECO stage; the           22 spares and 4 ties taken, 71 nets rerouted, 0
                    sign-off's frozen, routing, equiv, slack and  router violations, equivalent, masks of M2 to M7 and
                    structure checks; ``make eco-checks``         V1 to V6 alone (runs/eco-2.1.rst)
tests-2.1           Patched bench in both simulators, function    12 of 12 runs, 778/778 lines, 247/248 branches,
                    checks of imb_eco, 23 hand faults             default-draw mutants 100%, every fault caught
                                                                  (runs/tests-2.1.rst)
ci-2.1-first        ``.ci/run`` in a fresh clone of 609692d       19 of 19 steps in 2,314 s (39 minutes), with the two
                                                                  routed-block sign-offs one after the other
signoff-clean-2.1   ``make signoff SIGNOFF_ARGS=--record`` in a   exit 0 in 58 minutes, every own check passes on both
                    fresh clone of ab7c043 with an empty build    layouts, SIGNOFF PASS for imb (27) and imb_eco (28)
                    folder                                        (runs/signoff-clean-2.1.rst)
views-2.1           ``make eco-views`` in that clone after it     VIEWS PASS, the check failed on its damaged copies;
                                                                  power report in doc/power_report.rst
release-2.1         ``signoff run signoff/imb_eco.toml -j 8       SIGNOFF PASS with 30 checks, lock, frozen and record
                    --release`` in the checkout at a3f14c8        included, in 23 minutes
                                                                  (runs/reports/signoff-release-2.1.txt)
release-2.1-imb     ``signoff run signoff/imb.toml -j 8           SIGNOFF PASS with 29 checks, lock and record included,
                    --release`` in the checkout at 23df9fc        in 22 minutes
                                                                  (runs/reports/signoff-release-2.1-imb.txt)
ci-2.1-parallel     ``.ci/run`` in a fresh clone of 41a66e0,      18 of 19 steps pass; the ECO's routed-block
                    with the two routed-block sign-offs side by   sign-off was killed for want of memory after
                    side                                          209 s (runs/reports/ci-2.1-parallel.txt), so
                                                                  they run one after the other again
ci-2.1              ``.ci/run`` in a fresh clone of cd9850a with  19 of 19 steps pass in 1,952 s (33 minutes), the
                    an empty HOME, nothing else running           two routed-block sign-offs one after the other
                                                                  (runs/reports/ci-2.1.txt)
==================  ============================================  ======================================================

The checkout of views-2.1 held the figures that ``--record`` had just
written to ``runs/signoff.csv``, so the power report names commit
ab7c043-dirty. Nothing else differed from ab7c043.

2. ECO
======

The following table gives the ECO's figures (runs eco-2.1 and
signoff-clean-2.1).

==================================  ==========================================
Figure                              Value
==================================  ==========================================
Spares taken                        22: 2 flip-flops, 17 gates, 1 buffer and 2
                                    inverters of clusters c17, c21, c24, c27,
                                    c32, c44 and c79, listed with their new
                                    names in ``eco/spares_taken.txt``
Ties taken                          4 TIEHI (c21, c24, c27, c79), which still
                                    tie the untaken cells of their clusters
cells_added / removed               22 / 22, renamed spares
cells_moved / resized               0 / 0
nets_rerouted                       71
Masks that differ                   M2 to M7, V1 to V6
Spares left                         1,161 (1.30%), every site within 45 um of
                                    an untaken cell of each kind (42.7 um)
New flip-flops                      ``u_ingress.sample_held`` and
                                    ``u_ingress.held_clear_seen``, on ungated
                                    ``core_clk`` leaves 61 and 57, in chains 9
                                    and 11
==================================  ==========================================

.. image:: eco-2.1-area.png
   :width: 500

3. Views
========

``make eco-views`` built the hand-off views from the ECO's layout in the
clone of run signoff-clean-2.1 (run views-2.1), with VIEWS PASS, and the
check failed on its damaged copies as it must. Their sizes are in the
integration notes, section Hand-off views. ``doc/power_report.rst`` is the
power report of that run: idle 4.63% and quarter load 33.55% of a full load
of 74.004 mW. ``make views`` still builds release 2.0's views.

4. Left open
============

The following rows of ``signoff/pending`` stay open, none of them a
sign-off check:

- ``quarter-target``: quarter load is 33.55% of full load, under the 35%
  limit but over release 1.1's goal of 32%.
- ``grt-overflow``: 5 gcell edges one track over at global route, to which
  the ECO's incremental route adds none. Detailed routing ends with no
  violation.
- ``rtl-random-points`` (``tool:``): the sign-off's rtl check leaves 36 of
  68,247 compare points of the ECO's netlist to random runs. The
  equivalence checker proves the whole netlist against the patched RTL and
  stands in.
- ``decap-droop``: the 10% droop bound at the clock edges rests on more than
  the 121.7 pF placed, and no analysis of the block covers it.
- ``mutant-draws``: six of release 2.0's seven mutant draws stay below 100%
  (run mutants-2.0). Release 2.1 drew only the default.

The row ``spare-taken`` is closed: the spare-cell check reads the list of
taken spares and holds the reach rule by kind. The weaknesses of this
release are rows 26 to 30 of the known weaknesses in ``doc/releases.rst``:
setup 4.0 ps below release 2.0's, a mapping found by hand, the north edge
near the 45 um rule, no mutant draw in the changed lines, and the held
case's timing confirmed in one simulator.

The ECO took two spare flip-flops where one was planned, because the clear
from ``cfg_clk`` spans two ``core_clk`` cycles and a set in the first must
win. Both are listed under the frozen check's ``except``, with the reason.
