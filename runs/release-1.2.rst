..
   ============================================================================
   release-1.2.rst : release 1.2 of the imb block
   ============================================================================

====================
Release 1.2 of imb
====================

Release 1.2 is release 1.1 plus one ECO, built from commit 479e7b5. An update
now writes an average of at least 1, so that P = 0 means exactly "not updated
since the last clear" (specification, sections 2.5.1 and 4.5, revision table
in section 13). The frozen RTL, model, testbench, cases, constraints, layout
scripts and synthesis script of release 1.1 are unchanged, and make rebuilds
release 1.1's routed database byte for byte. The change is held in patches
in ``eco/``, applied to a copy in ``build/eco/src``, and the ECO stage
(``flow/eco_cones.tcl``) takes the changed registers' cones into release
1.1's final database. Later commits add records, documents, the README's
picture and the order of two CI steps. Both configurations are signed off.

1. Runs
=======

The release rests on the runs of the following table.

=====================  =======================================  ==============================================
Run                    What was run                             Result
=====================  =======================================  ==============================================
eco-floor-stage6       First plan: a zero sum found in stage    Cones of 424 cells, over the goal of 300: not
                       6, carried into the aggregate change     built (runs/eco-floor-stage6.rst)
eco-floor-increment    Second plan: one flag and P + 1 by a     121 cells, setup −188.3 ps: rejected
                       32-bit increment in stage 4              (runs/eco-floor-increment.rst)
eco-floor-unbuffered   Third plan: the floor at two places      33 cells, setup −2.8 ps on the stage-4
                                                                difference (runs/eco-floor-unbuffered.rst)
eco-floor              Third plan with buffers on register      44 added, 2 removed, 0 moved, 163 nets
                       outputs of little slack                  rerouted; every layout, timing and logic
                                                                check of imb_eco passes (runs/eco-floor.rst)
signoff-clean-1.2      ``make signoff SIGNOFF_ARGS=--record``   SIGNOFF PASS for imb (27 checks) and imb_eco
                       in a fresh clone of 479e7b5 with an      (28), own checks and equivalence pass on
                       empty build folder                       both layouts, 102 minutes
                                                                (runs/signoff-clean-1.2.rst)
release-1.2            ``signoff run signoff/imb_eco.toml -j    SIGNOFF PASS (30 checks, lock, frozen and
                       8 --release`` in the project's           record included), 26 minutes
                       checkout at 5e153f1                      (runs/reports/signoff-release-1.2.txt)
release-1.2-imb        ``signoff run signoff/imb.toml -j 8      SIGNOFF PASS (29 checks, lock and record
                       --release`` in the project's checkout    included), 30 minutes
                       at d66298e, on release 1.1's layout      (runs/reports/signoff-release-1.2-imb.txt)
views-1.2              ``make eco-views`` (views, views-check   VIEWS PASS, and the check failed on its
                       and views-check-test from the ECO's      damaged copies as it must
                       layout) in the checkout at f3010ac
ci-1.2                 ``.ci/run`` in a fresh clone of          19 of 19 steps pass in 2,474 s (41 minutes),
                       5c6e380 with an empty HOME, nothing      over the aim of 30 minutes
                       else running                             (runs/reports/ci-1.2.txt)
=====================  =======================================  ==============================================

The ECO's layout is the same in every run: its final DEF has the MD5
9bd18116f1936364846ab902f42078fb in run eco-floor, in the checkout at the
release runs and in run signoff-clean-1.2. Run views-1.2 was made at commit
f3010ac, before the testbench patches were committed; the views and the
power report depend only on the layout, the frozen testbench and the power
scripts, which are the same at 479e7b5.

2. ECO
======

The following table gives the ECO's figures from the frozen check against
release 1.1's routed DEF, against the goals of ``signoff/imb_eco.toml``.

=============  ====================  ======
Figure         Goal                  Value
=============  ====================  ======
cells_added    at most 300           44
cells_removed  at most 300           2
cells_moved    0                     0
nets_rerouted  at most 1,000         163
=============  ====================  ======

The 44 cells are the 33 cells of the three changed registers' cones and 11
buffers that feed them from register outputs whose paths had under 60 ps of
setup slack. The two removed cells are a gate and a hold buffer that drove
only the old next state; they are the frozen table's ``except`` names. No
register was added, so the clock tree and the scan chains are those of
release 1.1, as the frozen check's clock_tree item and the own clock and scan
checks confirm.

3. Views
========

``make eco-views`` writes the hand-off views from the ECO's layout into
``build/views-eco``, with the following sizes in bytes.

======================  ===========
File                    Size
======================  ===========
imb.gds                 149,892,744
imb.lef                 73,052
imb.v                   11,941,524
imb_lvs.v               28,224,388
imb_slow.lib            1,187,428
imb_fast.lib            1,177,017
imb_nominal.spef        150,697,212
imb_func.sdc            225,452
imb_shift.sdc           119,119
power_report.rst        9,687
======================  ===========

The LEF and SDC files are the same size as release 1.1's, since ports, pins
and outline are unchanged. ``doc/power_report.rst`` is the power report of
run views-1.2: idle 3.828 mW, quarter load 25.087 mW and full load 72.761 mW
at TT, so idle is 5.26% and quarter load 34.48% of full load.

4. Left open
============

``signoff/pending`` holds three rows of the project's own, and no sign-off
check.

- ``quarter-target``: quarter load is 34.48% of full load against release
  1.1's goal of 32%, after three attempts and a dropped fourth. For the
  sample broadcast, only a copy of the sample registers for each lane pair
  was tried; holding the broadcast still into disabled pairs without copies
  was not.
- ``grt-overflow``: the global route of release 1.1's layout leaves 6 gcell
  edges one track over; the ECO keeps it and reroutes incrementally.
- ``rtl-random-points`` (tool): the sign-off's rtl check leaves 40 of 68,241
  compare points of the ECO netlist, in the energy unit's squares, to random
  runs; the equivalence checker proves the whole netlist equal to the
  patched RTL and stands in.

The weaknesses found in this release are listed in the README of the release
(from release 2.0 on, in doc/releases.rst): floor mutants
that no sample of the pool can reach, seed 96's draw of the mutant check with
five survivors in release 1.1's logic, the search that found the floor case's
codes, the generated cases' size, and the two review cases that no run
covers.
