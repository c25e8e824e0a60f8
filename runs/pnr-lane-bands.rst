===========================
Lane bands in the placement
===========================

The floorplan puts the 32 lanes west of the memories in four horizontal
bands, one per receive chain, with chain 0 north beside the sample pins of
its chain. Left free, the placer grouped the lanes otherwise. Lane 0 of
chain 0, for example, settled at y = 37 um, in the south quarter, and the
even and odd lanes formed separate groups, following the two lane selects of
the energy unit rather than the sample pins. The floorplan check then failed
with no lane having more than a few percent of its registers in its band.

1. Runs
=======

The bands are placement regions (``flow/lane_bands.tcl``), each 46.71 um
high and as wide as the lane region. The placer treats a region as a fence:
its members stay inside, and every other cell stays out. The attempts below
differ in what joins a band.

1. Lane registers alone. Detailed placement failed (``DPL-0036``, 88,118
   sites short), because the combinational logic of the lanes could enter
   no band and the rest of the die was full.
2. Registers and every cell that feeds the lanes of one chain alone. The
   lanes held to their bands, but the energy unit's lane select, which reads
   all 32 lanes, could sit only outside. All 3,328 snapshot bits crossed the
   east edge of the bands at one place.
3. Cells that read the lanes of one chain alone as well, which brings the
   first stages of the lane select into the bands.
4. As 3, with the bands ending 12 um short of the memories. The strip left
   free takes the logic that the chains share (the later select stages, the
   sample and configuration distribution).

2. Results
==========

The following table gives the placed figures of each attempt at the slow
corner, with the free placement for comparison. Overflow is that of a
global route estimate on M2 to M7.

=====================  ===========  ==========  =========  =========  ==========
Figure                 Free         2           3          4          Limit
=====================  ===========  ==========  =========  =========  ==========
Worst slack (ps)       +8.1         -72.1       -79.5      +0.7       -34
TNS (ps)               0            -10,939.5   -865.9     0
Overflow (tracks)      206          73,438      12,449     1,702
Die over capacity      0.1%         8.2%        3.6%       0.6%
Lanes in their band    0% (least)   98%         98%        98%
=====================  ===========  ==========  =========  =========  ==========

Attempt 4 is the flow. With the denser power grid of the power grid
record, the same flow gives +5.4 ps and 3,414 tracks. Its tightest spot (111% of the tracks) lies in the
free strip at (97, 60) um (113% with the denser grid), and the congestion map shows the strip as one
hot column, with the east ends of the band borders the warmest points.

3. Worst paths
==============

The repair leaves every group at about zero slack, so the following groups
are where the RTL can buy margin before the clock tree takes its share.

=========================================  =======  ============================================
Path                                       Slack    Cause
=========================================  =======  ============================================
``u_energy.select_snapshot`` to            +0.7     13-bit squarer in one cycle after the
``u_energy.square``                                 lane select
``u_energy.square`` to                     +3.7     Sum of eight squares in one cycle
``u_energy.lane_energy``
``u_ingress.copy_valid`` to                +3.0     Broadcast valid, window decision and the
``g_lane[*].u_lane.g_lag[*].u_lag.acc_*``           three-term 19-bit add in one cycle
``u_update.u_share.held_word`` to          met      Eight-entry sum of the share word
``u_update.aggregate``                              (-208 ps before repair)
=========================================  =======  ============================================

4. Not checked
==============

Routing has not been run, so the overflow is an estimate. The bands are
lifted once the placement is legal, since the clock tree and later repairs
add cells that belong to no band.
