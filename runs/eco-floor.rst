..
   ============================================================================
   eco-floor.rst : the ECO of release 1.2 on release 1.1's layout
   ============================================================================

====================================================
Run eco-floor: the average floor as an ECO
====================================================

Release 1.2 floors the average at two places (specification, section
2.5.1): the k = 0 case on bit 0 of the stage-4 lane energy, and the P ≤ 1
case on bits 0 and 1 of the stage-5 entry. The ECO stage
(``flow/eco_cones.tcl``) took the fan-in cones of these three registers
from the resynthesized copy into release 1.1's final database. The register
outputs whose paths had under 60 ps of setup slack reach the cones through
a buffer placed beside the register, which run eco-floor-unbuffered showed
to be needed. The layout was then judged by ``signoff run
signoff/imb_eco.toml --only logic,timing,layout,decks`` and by the own
checks of the routed block (``make eco-checks``), both on commit 47e5773
with the buffers added.

1. ECO
======

The following table gives the ECO's size, from the stage's log and from
the sign-off's frozen check against release 1.1's routed DEF.

===============================  ==========================================
Figure                           Value
===============================  ==========================================
Cone cells                       33 (zero tests of x and P[31:1], the
                                 floor terms)
Buffers on register outputs      11 (``s4_power`` bits 0 to 3, 9, 10 and
                                 12; stage-4 energy bits 0, 1, 3 and 6)
cells_added                      44
cells_removed                    2 (``_098698_`` and ``hold25606``)
cells_resized, cells_moved       0, 0
nets_rerouted                    163 (138 touched by the ECO)
Fill and decap cells             76 taken out, 78 fill cells put back
Detailed route                   0 violations after 6 passes
===============================  ==========================================

The picture shows the ECO's cells in red over the cells of the area, with
the SRAM macros at the top and right. The cones lie along the update
engine's column between the macros, near the stage-4 and stage-5
registers.

.. image:: eco-floor-area.png
   :width: 350

2. Timing and checks
====================

The following table gives the figures before the ECO (run
signoff-clean-1.1) and after it.

=================================  ==============  ==============
Figure                             Release 1.1     ECO
=================================  ==============  ==============
Setup, func, slow                  +10.3 ps        +8.6 ps
Hold, func, fast                   +9.7 ps         +9.7 ps
Setup, shift, slow                 +297.3 ps       +296.2 ps
core_clk insertion / skew, slow    360.8 / 42.5    360.8 / 42.5
core_clk insertion / skew, fast    231.3 / 42.8    231.3 / 42.8
cfg_clk insertion / skew, slow     341.4 / 22.4    341.4 / 22.4
IR drop                            1.23%           1.23%
Router and DRC violations          0 and 0         0 and 0
Quarter / full load (TT)           34.48%          34.48%
Gated flops, SLVT share            98.8%, 9.7%     98.8%, 9.7%
=================================  ==============  ==============

The worst setup path is the same in both, the stream valid into the
ingress context gate's enable, a port budget path far from the ECO. It lost
1.7 ps because the router redrew one clock leaf net near the new cells
(``clknet_leaf_1__024288_``, one of the 163 rerouted nets), which moved the
clock reference of the port budgets. The tree's cells and sinks are those of
the start (frozen check, clock_tree). The stage-4 difference path that
failed in run eco-floor-unbuffered has more than 17.0 ps here, since the 20
worst setup paths have 8.6 to 17.0 ps and none of them ends in stage 5.

The sign-off run passed all 22 checks that it ran (frozen, equiv, rtl,
structure, crossings, slack, clocks, electrical, sdc, constrained,
exceptions, corners, parasitics, placement, macros, grid, routing, power,
ir, drc, lvs and size; antenna has nothing to judge on this kit). The
equivalence checker proved the ECO netlist equal to the copy's RTL (EQUIVALENT, exit 0). The own
checks passed: gated flops and SLVT share, clock trees at three corners,
scan shift through all 16 chains, the four-state reset run and the power
ratios (idle 3.828 mW, quarter 25.087 mW, full 72.761 mW).

3. Not run here
===============

The function checks of imb_eco (bench, gate simulation, coverage and
mutants) need the patched testbench and ran in the full sign-off runs of
release 1.2, which runs/release-1.2.rst gives.
