..
   ============================================================================
   releases.rst : releases of imb, their figures and weaknesses
   ============================================================================

==================================
Interference Map Builder: Releases
==================================

.. sectnum::

Releases
========

The imb block has been released eight times, and every release is signed
off. Each release is rebuilt by ``make signoff`` in a fresh clone checked out
at its commit, with an empty build folder, followed by the views target that
the following table gives. The record of each release names its runs, the
views with their sizes and the items left open.

=======  ==============  ==================  ========================  ======================================
Release  Commit          Views               Record                    Contents
=======  ==============  ==================  ========================  ======================================
1.0      2b08f52         ``make views``      ``runs/release-1.0.rst``  The block signed off at 1.6:1
1.1      9088fb2         ``make views``      ``runs/release-1.1.rst``  Corrected power measurement, split by
                                                                       unit, lane pair gates and held energy
                                                                       select, one nominal SPEF
1.2      479e7b5         ``make eco-views``  ``runs/release-1.2.rst``  Release 1.1 plus the ECO of the
                                                                       average floor: an update writes an
                                                                       average of at least 1
2.0      7f4cb61         ``make views``      ``runs/release-2.0.rst``  The average floor in the sources,
                                                                       spare-cell clusters and decap cells
                                                                       in the floorplan and placement, one
                                                                       sign-off configuration
2.1      a3f14c8         ``make eco-views``  ``runs/release-2.1.rst``  Release 2.0 plus a metal-only ECO on
                                                                       spare cells: STATUS.SAMPLE_HELD and
                                                                       function revision 2 in ID
3.0      507bed0         ``make views        ``runs/release-3.0.rst``  A new base in two speed grades, 1.6
                         views-slow-grade``                            and 1.47 GHz, on one layout: release
                                                                       2.1 folded into the sources, lanes'
                                                                       term stage, latency 60
3.1      f2041b9         ``make views        ``runs/release-3.1.rst``  Release 3.0's power recovered: the
                         views-slow-grade``                            lanes without the term stage, latency
                                                                       kept at 60, the blockage in front of
                                                                       the shares macro holding cells
3.2      3bb48e6         ``make views        ``runs/release-3.2.rst``  CONTROL.CLEAR taken at the first edge
                         views-slow-grade``                            of its request only, a new layout of
                                                                       release 3.1's floorplan
=======  ==============  ==================  ========================  ======================================

Release 1.2 is release 1.1 plus the ECO. Its ``make signoff`` rebuilds
release 1.1's layout from the frozen files first, then applies ``eco/`` and
runs the ECO stage on it. Neither ``eco/`` nor the configuration ``imb_eco``
stands in later commits, so release 1.2 is rebuilt only at its own commit::

    git clone <repository> imb-1.2
    cd imb-1.2
    git checkout 479e7b5
    make signoff
    make eco-views

Release 2.1 is built the same way, from release 2.0's frozen sources and
layout, which its ``make signoff`` rebuilds first, with ``eco/`` applied to a
copy and the ECO stage run on release 2.0's final database. Its commit
still builds release 2.0 itself (``make views`` and configuration ``imb``).

Release 3.0 leaves ``eco/``, the configuration ``imb_eco`` and the rebuild
of release 2.0 at release 2.1's commit, so releases 2.0 and 2.1 are rebuilt
only at a3f14c8 (``make signoff``, then ``make views`` for 2.0 and ``make
eco-views`` for 2.1). Release 3.0's ``make signoff`` builds one layout and
signs it off as ``imb_1600`` and as ``imb``.
Release 3.1 is built in the same way as release 3.0, and release 3.0 stays
buildable at 507bed0. Release 3.2 is built in the same way, and release 3.1
stays buildable at f2041b9, where it was rebuilt with its own routed DEF
(run rebuild-3.1).

The commits after 9088fb2 up to the ECO's first commit hold only records and
documents. Those after 479e7b5 up to release 2.0's merge add records,
documents, the README's picture rule and the order of two CI steps, and
change nothing that the build of release 1.2 reads.

Release 1.0
===========

Release 1.0 is built from the RTL frozen at commit 060ccd8 and the layout's
scripts and settings of commit a29ad17, which set the outline at 1.6:1. The
size parameter LAGS is 2. The first synthesis gave 115,036 cells at LAGS 4,
and LAGS 2 comes nearest the planned 82,000 (runs/synth-lags4.rst). The
locked limit of 164,000 cells is a ceiling at twice the planned size, so the
planned size is held by the project's own cell count.

The block was signed off in run signoff-clean and with ``--release`` in run
release-1.0. Its global route left 4 gcell edges one track over their
capacity (runs/route-fp16.rst).

Release 1.1
===========

Release 1.1 changes the RTL at commit 9af0892. It measures power with SRAM
models that hold their read data and splits the power by unit, puts a clock
gate over each lane pair, holds the energy unit's select on disabled pairs
and hands off one nominal SPEF. The layout's scripts and
settings are those of release 1.0. Synthesis gives 76,964 cells, and the
setup slack at the slow corner is +10.3 ps (run signoff-clean-1.1).

CI ran its twelve steps in lanes side by side in 25 minutes (run ci-1.1).
The goal of 32% at quarter load was missed, and the global route left 6
edges over. Both stay open (section 6).

Release 1.2
===========

Change
------

Release 1.2 is release 1.1 with one functional change, made as an ECO on
release 1.1's routed database. The average that an update writes is at least
1, so that P = 0 means "not updated since the last clear" (specification,
sections 2.5.1 and 4.5). The frozen RTL, model, testbench, cases,
constraints and layout scripts of release 1.1 stay as they are at that
commit. The change is held in patches in ``eco/``, and ``make`` still
rebuilds release 1.1's database byte for byte. The RTL changes only by
``eco/01-rtl-floor.patch``, and the ECO stage is ``flow/eco_cones.tcl``.

The ECO adds 44 cells (33 of the new logic and 11 buffers), removes 2, moves
none and reroutes 163 nets (run eco-floor). It changes the next state of
three registers (bit 0 of the stage-4 lane energy, and bits 0 and 1 of the
stage-5 entry) and adds no register. Three earlier plans are recorded in
``runs/eco-floor-*.rst``. The floor in stage 6 needed 424 cells, a 32-bit
increment in stage 4 missed setup by 188 ps, and the present plan without
the buffers missed setup by 2.8 ps.

Sign-off
--------

``make signoff`` in a fresh clone of commit 479e7b5 with an empty build
folder (run signoff-clean-1.2, 102 minutes) rebuilt release 1.1's layout,
applied the patches, ran the ECO stage and passed every own check on both
layouts. It ended with **SIGNOFF PASS** for ``imb`` (release 1.1's layout,
27 checks) and for ``imb_eco`` (the ECO's layout, 28 checks, the frozen
check among them), and wrote the figures of both to ``runs/signoff.csv``.
``signoff run --release`` passed on both configurations in the project's
checkout (runs release-1.2-imb with 29 checks and release-1.2 with 30). The
console output of these runs is in ``runs/reports/``.

The layout sign-off checks judge the paths that each configuration names.
These are ``build/pnr`` and ``build/synth`` for ``imb``, and
``build/eco/pnr`` and ``build/eco/synth`` for ``imb_eco``. At that commit
``make eco`` builds the patched copy in ``build/eco/src``, its synthesis, the
cone list, the ECO stage and the final stage (``build/eco/pnr``).
``make eco-checks`` runs the own checks on the ECO's layout and proves its
netlist equal to the patched RTL, and ``make eco-views`` writes and checks
the hand-off views and power report in ``build/views-eco``.

Figures
-------

The following table gives each target against its figure on the ECO's
layout. Figures marked "(checks)" come from the project's own checks on that
layout (``make eco-checks``), the others from the sign-off run of
``imb_eco``.

=================================  ================  =========================  ==========================
Target                             Limit             Measured                   Run
=================================  ================  =========================  ==========================
Sign-off of the ECO (imb_eco)      SIGNOFF PASS      SIGNOFF PASS               signoff-clean-1.2
Sign-off of release 1.1 (imb)      SIGNOFF PASS      SIGNOFF PASS               signoff-clean-1.2
Cells added / removed by the ECO   300 / 300         44 / 2                     signoff-clean-1.2
Cells moved / nets rerouted        0 / 1,000         0 / 163                    signoff-clean-1.2
ECO netlist against patched RTL    equivalent        equivalent (equivalence    signoff-clean-1.2
                                                     checker, and the equiv
                                                     and rtl checks)
Cycles per field (workload)        at most 32        32                         signoff-clean-1.2
Updates per field (workload)       at least 32       32                         signoff-clean-1.2
Update latency, cycles             at most 64        59                         signoff-clean-1.2
Bench runs, RTL and gate level     all pass          16 RTL, 24 gate level      signoff-clean-1.2
Line / branch coverage             100% / 99.6%      100% / 99.6%               signoff-clean-1.2
Mutants caught                     100% / 100%       100% / 100%                signoff-clean-1.2
Synthesized cells, patched RTL     about 82,000      75,969                     signoff-clean-1.2
Die, width × height                1.6:1, 62%        286.416 × 179.010 um       signoff-clean-1.2
Die area (locked goal)             50,500 to 51,310  51,271.3 um²               signoff-clean-1.2
Core, width × height                                 282.096 × 174.690 um       signoff-clean-1.2
Utilization, routed                                  67.6%                      signoff-clean-1.2
Setup slack, slow corner           0                 +8.6 ps (func)             signoff-clean-1.2
Hold slack, fast corner, func      0                 +9.7 ps                    signoff-clean-1.2
Hold slack, fast corner, shift     0                 +9.7 ps                    signoff-clean-1.2
core_clk insertion / skew, slow    380 / 60 ps       361 / 42.5 ps              signoff-clean-1.2 (checks)
core_clk insertion / skew, fast    380 / 60 ps       231 / 42.8 ps              signoff-clean-1.2 (checks)
cfg_clk insertion / skew, slow     380 / 60 ps       341 / 22.4 ps              signoff-clean-1.2 (checks)
cfg_clk insertion / skew, fast     380 / 60 ps       208 / 18.6 ps              signoff-clean-1.2 (checks)
Port registers from mean arrival   30 ps             14.6 ps (core_clk, fast)   signoff-clean-1.2 (checks)
Static IR drop, VDD                2.5%              1.23%                      signoff-clean-1.2
Global-route overflow              none              6 edges (open)             signoff-clean-1.1
Router DRC violations              0                 0                          signoff-clean-1.2
DRC deck                           no violation      0                          signoff-clean-1.2
Flops behind clock gates           at least 90%      98.8%                      signoff-clean-1.2 (checks)
SLVT share of cells                at most 32%       9.7%                       signoff-clean-1.2 (checks)
Idle / full load power             at most 15%       5.26%                      signoff-clean-1.2 (checks)
Quarter load / full load power     at most 35%       34.48%                     signoff-clean-1.2 (checks)
Quarter load, release 1.1 goal     at most 32%       34.48% (open)              signoff-clean-1.2 (checks)
Scan chains, 16, within 10%        shift passes      1,378 to 1,379, pass       signoff-clean-1.2 (checks)
=================================  ================  =========================  ==========================

The ECO's limits on coverage and mutants are release 1.1's figures, which
the patched RTL and testbench had to hold. The patched RTL's synthesis
(75,969 cells) only supplies the cones of the changed registers. The block
keeps release 1.1's cells, 76,964 synthesized, and the ECO's 44. The power
figures come from the own check at the typical corner, with extracted
parasitics and the built clock trees, and leave out the SRAM macros (power
report, run views-1.2). Against release 1.1 the setup slack fell from +10.3
to +8.6 ps, on a port budget path far from the ECO, because the router
redrew one clock leaf net beside the new cells (runs/eco-floor.rst). Every
other figure in the table is release 1.1's. Timing through the SRAM macros
rests on their typical-only views and is an estimate.

The README's picture of release 1.2 showed the ECO's layout of run
signoff-clean-1.2, with the cell density over the macros and the clock
wires. ``make doc/imb_layout.png`` makes it from the picture that the layout
flow draws.

Continuous integration
----------------------

CI started from an empty build folder and ran its steps in six lanes side by
side (``.ci/steps``). The lanes were the function, the layout with its
sign-off, the early sign-off once the block was placed, the checks of the
routed block once it was routed, the patched copy's model tests and function
checks (``imb_eco``: lock, design, bench, coverage and mutants), and the ECO.
The ECO lane ran its synthesis and cone list, then, once release 1.1's
layout was routed, the ECO stage through detailed routing, the equivalence
checker on the ECO's netlist against the patched RTL and the routed-block
checks of ``imb_eco`` (constrained, sdc, macros, grid, routing, slack).

On a fresh clone of commit 5c6e380 with an empty HOME and nothing else
running, CI passed 19 of 19 steps in 2,474 s, or 41 minutes (run ci-1.2).
That is over the aim of 30 minutes, because the two routed-block sign-offs
ran one after the other to stay within the machine's memory. Release 1.1's
twelve steps had taken 25 minutes alone (run ci-1.1).

Release 2.0
===========

Changes
-------

Release 2.0 merges release 1.2's function into the sources and rebuilds the
block as one full implementation. The average floor is part of the update
engine's RTL, equal to the lock, and of the reference model, the cases and
the testbench, which runs the floor case. Spare-cell clusters are placed on
a lattice by region before global placement, fixed, with every input tied so
that each output rests low (``flow/spare_cells.tcl``,
``flow/spare_mix.txt``). Decap cells are placed after the clock tree and
before routing, beside the clock buffers and clock gates, beside the lanes'
accumulators and along the macro edges (``flow/decap_cells.tcl``). Timing is
closed again on the new placement. ``signoff/imb.toml`` is the one sign-off
configuration.

CI (``.ci/run``) starts from an empty build folder and runs its steps in
four lanes side by side (``.ci/steps``): the function, the layout with its
sign-off, the early sign-off once the block is placed, and the checks of the
routed block once it is routed.

Runs
----

The release rests on the runs of ``runs/release-2.0.rst``, of which the
following table gives the main ones.

==================  ============================================  ===================================
Run                 What was run                                  Result
==================  ============================================  ===================================
signoff-clean-2.0   ``make signoff SIGNOFF_ARGS=--record`` in a   Exit 0 in 35 minutes, every own
                    fresh clone of 67b68ef with an empty build    check passes, SIGNOFF PASS with
                    folder                                        27 checks
release-2.0         ``signoff run signoff/imb.toml -j 8           SIGNOFF PASS with 29 checks,
                    --release`` in the project's checkout at      lock and record included, in 22
                    7f4cb61                                       minutes
mutants-2.0         Seven draws of the sign-off's mutant check    Every draw passes its bars; the
                    (the default and seeds 10, 25, 96, 136, 162   default at 100%, the six others at
                    and 276)                                      28 to 30 of 30 and 17 to 20 of 20
ci-2.0              ``.ci/run`` in a fresh clone of 8c11dba with  12 of 12 steps in 1,376 s
                    an empty HOME, nothing else running           (23 minutes)
==================  ============================================  ===================================

Main figures
------------

The following table sets the main figures of release 2.0 beside those of
release 1.2. The README gives every target.

==============================  ==================  ======================  ==============================
Figure                          Limit or goal       Release 1.2             Release 2.0
==============================  ==================  ======================  ==============================
Synthesized cells               about 82,000        76,964 and 44 (ECO)     75,969
Spare cells, count / share      at least 1%         none                    1,183 / 1.33%
Decap capacitance               derived             about 127 pF from the   121.7 pF placed before routing
                                                    fill, not planned
Setup slack, func, slow         0                   +8.6 ps                 +6.6 ps
Hold slack, func, fast          0                   +9.7 ps                 +10.1 ps
core_clk insertion / skew       380 / 60 ps         361 / 42.5 ps (slow)    348 / 46.5 ps (slow)
Static IR drop, VDD / VSS       2.5%                1.23% / 1.08%           1.23% / 1.29%
Global-route overflow           none                6 edges                 5 edges
Idle / full load                at most 15%         5.26%                   4.63%
Quarter load / full load        at most 35%         34.48%                  33.54%
CI time                         about 30 minutes    41 minutes              23 minutes
==============================  ==================  ======================  ==============================

Release 3.2
===========

Changes
-------

Release 3.2 mends one case of CONTROL.CLEAR on release 3.1's base. The
register unit holds the request for one ``cfg_clk`` cycle, so the update
engine sees it at two ``core_clk`` edges. A request first seen at the edge
of a running clear's last write was taken at the next edge, started a
second clear and abandoned the slot that a waiting field_start had just
opened (run tests-3.2). The changes are the following (specification,
revision table):

- The update engine takes the request only at its first edge, through a
  flip-flop that holds it one ``core_clk`` cycle. The other signals that
  cross from ``cfg_clk`` were read for the same fault and need no change.
- ``make clear-request-test`` runs a directed bench that places the
  request's first edge from 8 edges before the end of a clear to 3 after
  it, on both phases, and fails on a copy with release 3.1's guard. It runs
  in CI and in the own checks.
- The block is laid out anew with release 3.1's floorplan and settings
  (run pnr-3.2).
- The documents give the cycle of several port behaviours that they left
  open, and every AXI4-Lite budget of the 1.6 GHz grade as 690 ps
  (interface document).

Runs
----

The release rests on the runs of ``runs/release-3.2.rst``, of which the
following table gives the main ones.

==================  ============================================  ===================================
Run                 What was run                                  Result
==================  ============================================  ===================================
tests-3.2           The clear request test on the RTL and on a    36 of 36 trials; the copy fails at
                    copy with release 3.1's guard                 offset 0
pnr-3.2             ``make pnr-final`` at 625 ps                  Routed, +17.2 ps at sign-off, 30
                                                                  edges of overflow
signoff-clean-3.2   ``make signoff SIGNOFF_ARGS=--record`` in a   Exit 0 in 84 minutes, every own
                    fresh clone of fb18390 with an empty build    check passes at both grades,
                    folder                                        SIGNOFF PASS for imb_1600 and
                                                                  imb (27 checks each)
release-3.2         ``signoff run --release`` of ``imb_1600`` at  SIGNOFF PASS for imb_1600 and
                    f472c8a and of ``imb`` at 3bb48e6             imb, 29 checks each
ci-3.2              ``.ci/run`` in a fresh clone of 08a202c,      14 of 14 steps in 1,539 s (26
                    with an empty HOME                            minutes)
==================  ============================================  ===================================

Main figures
------------

The following table sets the main figures of release 3.2 at both grades
beside those of release 3.1. The README gives every target.

==============================  ==================  ===================  ===================
Figure                          Limit or goal       Release 3.1          Release 3.2
==============================  ==================  ===================  ===================
Full load, 1.6 / 1.47 GHz       85.39 / 78.62 mW    80.098 / 73.753 mW   81.447 / 74.995 mW
Quarter load, 1.6 / 1.47 GHz    release 3.0's       27.820 / 25.624 mW   28.464 / 26.219 mW
Idle / full load                at most 15%         6.60% / 6.62%        6.59% / 6.61%
Quarter load / full load        at most 35%         34.73% / 34.74%      34.95% / 34.96%
Routed cells                    97,687              89,610               89,028
Setup slack, func, slow         +10 ps (1.6 GHz)    +21.1 / +54.1 ps     +17.2 / +50.0 ps
Hold slack, func, fast          0                   +9.8 / +9.8 ps       +8.1 / +8.1 ps
core_clk latest sink / skew     380 / 60 ps         352 / 43.2 ps        345 / 41.0 ps
IR drop, VDD, 1.6 GHz           2.5%                1.78%                1.34%
Update latency                  60                  60                   60
Global-route overflow           5 edges             15 edges             30 edges
Decap                           121.7 pF            152.8 pF             150.1 pF
CI time                         30 minutes          24 minutes           26 minutes
==============================  ==================  ===================  ===================

Release 3.1
===========

Changes
-------

Release 3.1 takes back on release 3.0's base the power that the 1.6 GHz
grade cost, with function, register map, ports, pins, outline, macro
places and latency unchanged. The class split of the power report (run
power-split-3.0) put 10.17 mW of release 3.0's 89.885 mW at full load at
1.6 GHz in the lanes' term registers. The changes are the following
(specification, revision table):

- The lanes add each beat's chip-signed terms from the copy into the
  accumulators without the term stage. The opener is loaded already
  negated, so that the adder has one carry, and the energy select stays
  registered one read ahead. Reading starts three cycles after the close
  as before, so the update latency stays at 60 cycles at LAGS = 2.
- The partial blockage in front of the shares macro keeps its rows and
  holds cells at its density, now 25%, and the floorplan check reports the
  placed density of every blockage.
- The power report splits the ingress and the lanes by class, and sets
  each grade's figures beside release 3.0's.
- Each layout run reports the latest clock sink of each clock at the slow
  corner against 380 ps, the latency check holds the latency at every LAGS
  to the specification's figures, and the select gate test reads the rule
  behind release 3.0's mutant survivor.

The change of the lane path was reviewed before it landed (design review,
rows L1 to L3), and the plan of the release before the work (rows P1 to
P5).

Runs
----

The release rests on the runs of ``runs/release-3.1.rst``, of which the
following table gives the main ones.

==================  ============================================  ===================================
Run                 What was run                                  Result
==================  ============================================  ===================================
power-split-3.0     Release 3.0's block with the class split      89.885 / 82.761 mW, term registers
                                                                  10.17 mW at 1.6 GHz
pnr-3.1             Layout steps b1, b4 and b5 at 625 ps          Step b4 chosen: 80.098 mW, setup
                                                                  +21.1 ps, 15 edges of overflow
tests-3.1           Select gate test, latency at LAGS 2 to 5,     Survivor's rule caught; 60, 61, 61
                    function check of the new RTL                 and 62 cycles; 30/30 and 19/20
signoff-clean-3.1   ``make signoff SIGNOFF_ARGS=--record`` in a   Exit 0 in 93 minutes, every own
                    fresh clone of b56eb05 with an empty build    check passes at both grades,
                    folder                                        SIGNOFF PASS for imb_1600 and
                                                                  imb (27 checks each)
release-3.1         ``signoff run --release`` of ``imb_1600`` at  SIGNOFF PASS for imb_1600 and
                    9643a15 and of ``imb`` at f2041b9             imb, 29 checks each
ci-3.1              ``.ci/run`` in a fresh clone of b0e2c06,      13 of 13 steps in 1,468 s (24
                    with an empty HOME                            minutes)
==================  ============================================  ===================================

Main figures
------------

The following table sets the main figures of release 3.1 at both grades
beside those of release 3.0. The README gives every target.

==============================  ==================  ===================  ===================
Figure                          Limit or goal       Release 3.0          Release 3.1
==============================  ==================  ===================  ===================
Full load, 1.6 / 1.47 GHz       85.39 / 78.62 mW    89.885 / 82.761 mW   80.098 / 73.753 mW
Quarter load, 1.6 / 1.47 GHz    release 3.0's       30.424 / 28.019 mW   27.820 / 25.624 mW
Idle / full load                at most 15%         6.07% / 6.09%        6.60% / 6.62%
Quarter load / full load        at most 35%         33.85% / 33.86%      34.73% / 34.74%
Routed cells                    97,687              97,687               89,610
Setup slack, func, slow         +10 ps (1.6 GHz)    +21.8 / +51.2 ps     +21.1 / +54.1 ps
Hold slack, func, fast          0                   +9.0 / +9.0 ps       +9.8 / +9.8 ps
core_clk latest sink / skew     380 / 60 ps         372 / 43.6 ps        352 / 43.2 ps
Update latency                  60                  60                   60
Global-route overflow           5 edges             30 edges             15 edges
Decap                           121.7 pF            134.3 pF             152.8 pF
CI time                         30 minutes          21 minutes           24 minutes
==============================  ==================  ===================  ===================

Release 3.0
===========

Changes
-------

Release 3.0 is a new base. The patches of release 2.1 are folded into the
RTL, model, bench and cases, and the block is closed at 625 ps (1.6 GHz)
with one layout that is also signed off at 680 ps (1.47 GHz). Each grade
has its own functional constraints and design file; the shift constraints
are shared. The work list was release 2.1's layout timed at 625 ps (run
timing-2.1-625: 209 endpoints in 22 register classes). The RTL changes
are the following (specification, revision table):

- The ingress clock gates open on registered terms; the beat's load is a
  hold select behind them.
- ``held_clear`` leaves the register file from a flip-flop loaded with the
  write registers' next state.
- The lanes add their chip-signed terms in a stage of their own, which adds
  one cycle: the update latency is 60 at LAGS = 2 and 62 at LAGS = 5.
- The energy unit registers its pair flag and select one read ahead.
- Each bank wrapper asserts that no read falls in a write cycle.

The update engine's stages and the clear's write data met at 625 ps in a
layout built for it, so no stage was added there. The decap places were
widened to keep release 2.0's figure on the larger netlist, and a macro is
no longer clocked more than 20 ps after the registers' mean, which kept the
shares macro's clock pin under the 380 ps insertion bound (run pnr-3.0).

Runs
----

The release rests on the runs of ``runs/release-3.0.rst``, of which the
following table gives the main ones.

==================  ============================================  ===================================
Run                 What was run                                  Result
==================  ============================================  ===================================
fold-3.0            lock, design and bench of both                Pass at both grades (5aaf1eb)
                    configurations on the folded sources
timing-2.1-625      Release 2.1's layout timed at 625 ps          22 failing register classes
pnr-3.0             Layout steps a0 to a6 at 625 ps               Step a6 chosen: setup +17.0 ps in
                                                                  the flow, 30 edges of overflow
tests-3.0           Bank assertions forced, latency at LAGS 5,    Each assertion fires, 62 cycles,
                    the default mutant draw                       30/30 and 19/20
signoff-clean-3.0   ``make signoff SIGNOFF_ARGS=--record`` in a   Exit 0 in 68 minutes, every own
                    fresh clone of ed151f6 with an empty build    check passes at both grades,
                    folder                                        SIGNOFF PASS for imb_1600 and
                                                                  imb (27 checks each)
release-3.0         ``signoff run --release`` of both             SIGNOFF PASS for imb_1600 and
                    configurations at 507bed0                     imb, 29 checks each
                    configurations
ci-3.0              ``.ci/run`` in a fresh clone of 65c1899 with  13 of 13 steps in 1,262 s (21
                    an empty HOME, nothing else running           minutes)
==================  ============================================  ===================================

Main figures
------------

The following table sets the main figures of release 3.0 at both grades
beside those of release 2.1. The README gives every target.

==============================  ==================  ==================  ==============================
Figure                          Limit or goal       Release 2.1         Release 3.0, 1.6 / 1.47 GHz
==============================  ==================  ==================  ==============================
Routed cells                    164,000             89,202              97,687
Setup slack, func, slow         0                   +2.6 ps             +21.8 / +51.2 ps
Hold slack, func, fast          0                   +10.1 ps            +9.0 / +9.0 ps
core_clk insertion / skew       380 / 60 ps         348 / 46.5 ps       372 / 43.6 ps (slow)
Scan chains                     within 10%          1,378 to 1,379      1,555 to 1,556
Idle / full load                at most 15%         4.63%               6.07% / 6.09%
Quarter load / full load        at most 35%         33.55%              33.85% / 33.86%
Full load                                           74.004 mW           89.885 / 82.761 mW
Update latency                  at most 64          59                  60
Global-route overflow           5 edges             5 edges             30 edges
Decap                           121.7 pF            121.7 pF            134.3 pF
CI time                         30 minutes          33 minutes          21 minutes
==============================  ==================  ==================  ==============================

Release 2.1
===========

Changes
-------

Release 2.1 adds STATUS.SAMPLE_HELD and function revision 2 in ID
(interface document, sections 5.3 and 11). The sources of release 2.0 are
frozen. The change is the patch ``eco/01-rtl-sample-held.patch``, with the
model, cases and testbench patched beside it (case held), and it is made on
release 2.0's routed database as ``make`` rebuilds it, byte for byte equal
to release 2.0's. The ECO stage (``flow/eco_spares.tcl``) takes 22 spare
cells and 4 tie cells, which ``eco/spares_taken.txt`` lists, reconnects
pins and routes 71 nets again. No cell is added, removed, moved or resized,
the fill stays, and only the masks of M2 to M7 and V1 to V6 change. The
configuration ``imb_eco`` signs off the ECO's layout with a frozen start at
release 2.0's routed DEF, and ``imb`` still signs off release 2.0's.

The change takes two spare flip-flops where one was planned. The clear of
STATUS comes from ``cfg_clk`` and lasts two ``core_clk`` cycles, and a set in
the first must win, so the core keeps the clear's previous value. The
spare-cell check reads the list of taken spares and holds a reach rule by
kind, 45 um, which replaces the whole-cluster rule of 25 um once clusters
are opened. CI gains the patched copy's function and the ECO with its
routed-block sign-off and equivalence.

Runs
----

The release rests on the runs of ``runs/release-2.1.rst``, of which the
following table gives the main ones.

==================  ============================================  ===================================
Run                 What was run                                  Result
==================  ============================================  ===================================
eco-2.1             Four routings of the ECO stage, the           22 spares and 4 ties taken, 0
                    sign-off's frozen, routing, equiv, slack and  router violations, equivalent,
                    structure checks, the ECO checks              setup +2.6 ps
tests-2.1           Patched bench in both simulators, function    12 of 12 runs, 778/778 lines,
                    checks of imb_eco, 23 hand faults             mutants 100%, every fault caught
signoff-clean-2.1   ``make signoff SIGNOFF_ARGS=--record`` in a   Exit 0 in 58 minutes, every own
                    fresh clone of ab7c043 with an empty build    check passes on both layouts,
                    folder                                        SIGNOFF PASS for imb (27 checks)
                                                                  and imb_eco (28)
release-2.1         ``signoff run --release`` of both             SIGNOFF PASS for imb_eco (30
                    configurations, at a3f14c8 and 23df9fc        checks) and imb (29), lock and
                                                                  record included
ci-2.1              ``.ci/run`` in a fresh clone of cd9850a with  19 of 19 steps in 1,952 s (33
                    an empty HOME, nothing else running           minutes)
==================  ============================================  ===================================

Main figures
------------

The following table sets the main figures of release 2.1 beside those of
release 2.0. The README gives every target.

==============================  ==================  ======================  ==============================
Figure                          Limit or goal       Release 2.0             Release 2.1
==============================  ==================  ======================  ==============================
Routed cells                    unchanged by ECO    89,202                  89,202, 22 renamed
Spare cells, count / reach      1%, 25 / 45 um      1,183 / 23.9 um         1,161 / 42.7 um by kind
Setup slack, func, slow         0                   +6.6 ps                 +2.6 ps
Hold slack, func, fast          0                   +10.1 ps                +10.1 ps
core_clk insertion / skew       380 / 60 ps         348 / 46.5 ps (slow)    348 / 46.5 ps (slow)
Scan chains                     within 10%          1,378 to 1,379          1,378 to 1,379
Idle / full load                at most 15%         4.63%                   4.63%
Quarter load / full load        at most 35%         33.54%                  33.55%
Full load                                           73.997 mW               74.004 mW
CI time                         about 30 minutes    23 minutes              33 minutes
==============================  ==================  ======================  ==============================

Open items
==========

Each open item stands in the pending list ``tb/pending`` with its figure,
and none is a sign-off check. The figures below are those of release 3.0.

- Detailed routing was started with 30 gcell edges over capacity after
  the global route's repair, against release 3.0's gate of release 2.0's
  5 edges (pending item grt-overflow). They lie on the columns of the M5
  straps below the shares macro and at the centre band's west mouth, where
  release 2.0's five were. Detailed routing ends with no violation. Three
  trials (blockages, wider decap, half rows kept under blockages) did not
  bring it down (run pnr-3.0), nor did half the core's M5 straps, tried
  after the release: 26 edges, with the drop up to 1.78% (run pnr-3.0-a7).
- Quarter load is 33.85% of full load at 1.6 GHz and 33.86% at 1.47 GHz,
  under the limit of 35% but over release 1.1's goal of 32% (33.55% in
  release 2.1). For the broadcast of the sample registers only one
  grouping was tried (run power-feed-pairs).
- The sign-off's rtl check leaves some compare points of the routed netlist
  to random runs, in the energy unit's squares (a ``tool:`` row, tried
  again for release 3.0, runs signoff-clean-3.0 and rtl-retry-3.0). The equivalence checker proves the whole routed
  netlist equal to the RTL and stands in.
- The droop at the clock edges is bounded to 10% of VDD, and the 134.3 pF
  of decap placed would alone not hold it. The rest rests on capacitance
  that no analysis of the block covers (pending item decap-droop).
- Six of the seven mutant draws of release 2.0 stay below 100%, and release
  3.0's default draw leaves one survivor of the control draw, reasoned
  equivalent at the ports (pending item mutant-draws).

Known weaknesses
================

The following table lists the known weaknesses, each with the run that
shows it. Release 3.1 answers three of release 3.0's: the blockage in front
of the shares macro holds cells (31), the select gate test reads the rule
behind survivor 107 (34), and the latency is run at every LAGS (36). In
release 3.2 the worst static drop no longer lies under that blockage
(44).

===  ======================  =============================================================
No.  Run                     Weakness
===  ======================  =============================================================
1    views-1.2               Power leaves out glitches and the SRAM macros, which the
                             power report gives apart as estimates.
2    power-baseline          The power runs take their own SRAM models, which hold the
                             read data where the testbench's models drive it unknown.
3    power-select-pairs      The quarter-load goal of 32% is missed, and the quarter-load
                             limit of 35% is met by 0.52 points (34.48% in run views-1.2)
                             and by 1.46 points in release 2.0 (33.54%, run views-2.0).
4    signoff-clean-1.1       Each sign-off DRC run checks 105 of the die's 522 windows.
                             Ten further seeds brought the windows covered on release
                             1.0's layout to 349 (run drc-seeds).
5    signoff-clean-1.2       Some compare points of the rtl check rest on random
                             simulation (40 of 68,241 on the ECO's netlist, 38 in
                             release 2.0, run signoff-clean-2.0).
6    release-1.2             ASAP7 has no LVS deck, so the layout was traced to the
                             cells' pins and no device was extracted.
7    release-1.2             The SRAM macros are black boxes in the GDS.
8    signoff-clean-1.2       The scan check shifts only, with no capture cycle and no
                             delays.
9    views-1.1               The hand-off SPEF holds the platform's one nominal
                             extraction, which both corners read.
10   signoff-clean-1.2       Timing through the SRAM macros rests on their typical-only
                             views and is an estimate.
11   release-1.2             The floor case runs in the clear run's simulation after the
                             clear case, because the bench may hold twelve runs and each
                             of the locked ones stays.
12   release-1.2             Some single-bit faults of the floor's zero tests show only
                             for an average or an energy of 2^23 or more, which the
                             case's sample pool cannot make. Such a mutant would survive
                             if a draw picked it. Release 2.0's case top drives lane
                             energies to 2^24 and catches them (run mutants-2.0).
13   release-1.2             Draws of the mutant check with seeds 276, 136, 162, 10, 25
                             and 96 each took a floor mutant, and all of those were
                             caught. Seed 96's draw leaves five survivors in release
                             1.1's logic (lane gating, read-back, reset paths and the
                             logarithm's top bit) and fails the bar of 85% with 25 of 30.
                             Release 2.0 passes it with 28 of 30 (run mutants-2.0).
14   release-1.2             The codes that give the floor case its exact single-bit
                             energies were found by a search that is not part of the
                             project. The case generator checks each energy that they
                             give.
15   release-1.2             The generated cases take 448,848 of the 450,000 bytes that
                             the model's test allows. Release 2.0 raised the allowance to
                             500,000 bytes, of which its cases take 499,568.
16   release-1.2             No testbench run aims a clear into a share rebuild, or reads
                             a share window between a write of SCHEDULED_BEAM and the
                             next slot start (design review, cases 3 and 4 of the average
                             floor). Release 2.0's cases rebuild and windows do.
17   mutants-2.0             Six of the seven mutant draws stay below 100%: 11 survivors
                             are reasoned equivalent, not proved by a tool, and three are
                             not caught (seeds 25 and 276: a read-back answered one cycle
                             early, which the bench cannot tell from the RTL's own early
                             answer to the working share word; seed 136: a fault seen only
                             from a random power-up state).
18   mutants-2.0             To fit the case allowance, case openers checks the opener of
                             lag 0 in 17 lanes with one sample level, so bit 0 of that
                             opener is checked in one of I and Q for most lanes.
19   route-2.0               Setup closes at +6.6 ps against release 1.2's +8.6 ps, on the
                             port paths from s_axis_tvalid into the ingress clock gates.
20   route-2.0               The worst site lies 23.9 um from a whole spare cluster,
                             against the 25 um limit, so one cluster opened by an ECO puts
                             nearby sites out of reach (run eco-spare-trial). Release 2.1
                             holds a rule by kind instead (weakness 28).
21   route-2.0               The decap's capacitance is the cells' own, from the kit's
                             transistor netlists at TT, without the rails' metal; its
                             effect on the droop at the clock edges was not analysed.
22   eco-spare-trial         The trial ECO did not stitch its spare flip-flop into a
                             chain, and was judged by the flow's timing and the frozen and
                             equivalence checks only.
23   signoff-clean-2.0       The scan check's netlist reader does not take tie outputs as
                             drivers, so a spare flip-flop whose scan enable were moved to
                             scan_en with its scan input still tied would pass it. The
                             floorplan check's tied-inputs rule covers that case.
24   views-2.0               The power report was made in a checkout with testbench edits
                             that were not yet committed. Its ratios equal those of the
                             power check of run signoff-clean-2.0, made at a clean commit.
25   views-2.0               The kit gives the decap cells no Liberty view, so the power
                             figures leave out their leakage (the spare cells' is in).
26   eco-2.1                 Setup closes at +2.6 ps, 4.0 ps below release 2.0, on the same
                             port paths from s_axis_tvalid: 2.2 ps for the flag's tap on
                             that input's wire, and 1.8 ps because a different register
                             is nearest the mean clock arrival that the input budgets
                             count from.
27   eco-2.1                 The ECO's mapping was found by hand, by evaluating the routed
                             netlist's decode nets over all word addresses, and is written
                             out pin by pin in the ECO script. The equivalence checker and
                             the sign-off's equiv and rtl checks prove it, but a later ECO
                             needs the same work.
28   eco-2.1                 Sites at the north edge above cluster c24 lie 42.0 to 42.7 um
                             from an untaken NAND2, AO21, OA21 and TIEHI, near the 45 um
                             rule, so a later fix by the write registers must take those
                             kinds from c23 or c36.
29   tests-2.1               The default mutant draw put no mutant in the changed lines,
                             so 23 hand faults stand in for them there, and no other
                             draw was made for release 2.1.
30   tests-2.1               The held case times its beats and writes by the bench's
                             command timing, which a probe confirmed in Verilator only;
                             the bench's own account of the flag comes from the observed
                             handshakes, so a shift fails rather than passes.
31   pnr-3.0                 The floorplan's tapcell step cuts the rows under every
                             blockage that is not soft, so the blockage of 50% east of
                             the shares macro, meant to thin logic to half since release
                             2.0, holds no cells. Half rows kept under such blockages
                             raised the overflow to 74 edges (step a5).
32   pnr-3.0                 Step a0 was routed with its placed setup at −56.9 ps, 9.1%
                             of the period, above the gate of about 5%; steps a1 to a6
                             were judged by the flow's figures of every stage and the
                             routed block, not stopped at placement.
33   pnr-3.0                 The ingress clock gates open on registered terms, so the 384
                             port flip-flops, the field context and the beat counter are
                             clocked in every idle cycle while ready is high: idle rose
                             from 4.63% to 6.07% of full load. No other grouping of the
                             idle gates was tried.
34   tests-3.0               Survivor 107 of the default control draw (``select_on`` held
                             at 1) changes only the clock activity of the energy unit's
                             square and lag registers. It is reasoned equivalent at the
                             ports, not proved, and no test catches it, since the bench
                             sees ports only and also runs on the flat netlist.
35   pnr-3.0                 The cap on a macro's clock level, 20 ps after the registers'
                             mean, is taken on the placement estimate; the routed offsets
                             ran about 4 ps over it, and the bound itself is on the
                             routed tree.
36   tests-3.0               The update latency at LAGS = 3 and 4 (61 cycles) is derived
                             from CLOSE_BEAT, not run; LAGS = 2 and 5 are run.
37   pnr-3.0                 The clock cells' wider decap places are filled first and take
                             sites beside the lane accumulators, which get 235 um² of decap
                             against 389 um² in release 2.0.
38   pnr-3.1                 Quarter load is 34.73% of full load at 1.6 GHz, 0.27 points
                             under the specification's 35%, since the term stage's removal
                             took power that scales with the lanes and left the fixed part
                             (design review, row L1). A later saving in the lanes alone
                             would break the ratio.
39   pnr-3.1                 The blockage in front of the shares macro is at 25% because
                             50% overflowed on 40 edges beside it, on one run at one seed.
                             The global placer sees it at 100 − 66 + d percent, a figure
                             found on this placer, and the straps half a pitch apart gave
                             a placement that filled it to 38.2%. Its restored rows have
                             no taps of their own, only the endcaps beside them.
40   pnr-3.1                 The M5 straps half a pitch apart took 11 to 14 edges of
                             overflow off on a held placement, but were not kept, because
                             no way was tried to keep the blockage's density with them.
41   tests-3.1               The select gate test runs outside the sign-off's mutant
                             check, which runs the locked bench only, so the survivor
                             still survives there. Its checker follows pairs by the energy
                             unit's own read and valid signals.
42   tests-3.1               The flow's latest clock sink is taken midway between the early
                             and late arrivals, with parasitics of its own extraction, and
                             its 380 ps bound is written into the script; the own clock
                             check on the routed SPEF stays the measure.
43   power-split-3.0         The power report's classes are found by register name, so a
                             renamed lane or ingress register stops the split until its
                             class table is updated.
44   signoff-clean-3.1       The worst static drop, 1.78% on VDD at 1.6 GHz (release 3.0:
                             1.34%), lies in the rows kept under the blockage in front of
                             the shares macro (83.1, 87.8 um). It is within the 2.5%
                             limit, and its cause was not analysed. Release 3.2's layout
                             drops 1.34%, at an SINR macro.
45   pnr-3.2                 A one-gate change laid out anew moved quarter load from
                             34.73% to 34.95% of full load and overflow from 15 to 30
                             edges, from placement alone. The ratio is 0.05 points under
                             the specification's 35%, and the power check's idle + N
                             bound of 13.33% is met at 13.26%, so the next layout may
                             miss either.
46   tests-3.2               ID stays 0x494D4202, because the locked bench reads it, so
                             software cannot tell release 3.2 from 3.1 and must keep
                             clear writes away from a running clear to be safe on both.
47   tests-3.2               The clear request bench probes four signals inside the
                             core to place and measure each request, compares no P' or
                             SINR value with the model, and runs at 625 ps and LAGS = 2
                             only. The outcome at 2 and 3 edges after the clear follows
                             from meeting cases 13 and 8, which give no cycle.
48   signoff-clean-3.2       The sign-off's mutant check runs the locked bench, which
                             never writes CONTROL.CLEAR in the last cycles of a clear, so
                             a mutant of the new flip-flop would survive there; the
                             default draws did not pick one.
===  ======================  =============================================================
