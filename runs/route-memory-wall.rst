..
   ============================================================================
   route-memory-wall.rst : share macro, supply straps and global routing
   ============================================================================

===============================================
Share macro, supply straps and global routing
===============================================

At LAGS 2 the core is 173.88 um tall, and the bank rows leave a gap of
47.88 um for the 46.8 um share macro. The macro and the banks above and
below it therefore form one wall over M1 to M4 from the south edge to the
north edge, and every signal between the two sides crosses it on M6, the
only horizontal layer left there. This record covers where that wall
stands, the supply straps on M6 and the global-routing reserves.

1. Placement of the share macro
===============================

On an eight-row step the macro no longer fitted between the rows (floorplan
error FLW-0904), so it now snaps to the M4 tracks. The first routes then
left 8 spacing markers on M4 between neighbouring macros, whose
obstructions stood 0.020 to 0.024 um apart::

    Violations left: 8 Metal Spacing on M4.
      1 at ( 139.89 2.16 ) - ( 139.91 44.16 ): pins or wires hemmed in by obstructions

Macros that do not abut now keep the wide-metal spacing of M4 (0.072 um),
and the router ends with no violation.

Under the backs of pairs 1 and 2, the wall split the update engine from
pairs 2 and 3 and the egress: 887 nets crossed it. Under pairs 2 and 3 only
pair 3 and the egress lie beyond it (763 nets), and the global-route
overflow fell from 117 to 45 tracks.

2. Supply straps
================

The drop on a strap layer grows with its own pitch and with the square of
the pitch of the layer above, where it is fed. The dense grid of the power
grid record doubled the M6 tracks taken by straps, for a drop that denser M8
and M9 straps, which take no signal track, remove as well. M6 went back to a 10.8 um pitch,
and M8 and M9 went from 21.6 to 10.8 um. The SRAMs, which are fed through
their own M5 straps to M6, then lost half their M5 to M6 vias and became the
worst points, so the macro grid's M5 straps went from 5.4 to 2.7 um.

The following table gives the worst static drop on the same placement, read
by the flow's analysis at the slow corner with default activity (124 mW).

================================  ===========  ===========  ==================
Grid                              VDD          VSS          Worst point
================================  ===========  ===========  ==================
Dense M6 (5.4 um), M8/M9 21.6     1.05%        1.21%        SRAM supply pins
Sparse M6, M8/M9 10.8             1.87%        2.35%        SRAM supply pins
As above, macro M5 at 2.7 um      1.22%        1.27%        SRAM supply pins
================================  ===========  ===========  ==================

The final stage of the flow reads 1.28% (VDD) and 1.26% (VSS) on the routed
layout; the limit is 2.5%.

3. Global-routing reserves
==========================

The reserve on a layer stands for what detailed routing loses to pin access,
vias and spacing rules: most on M2 and M3, where the cells' pins are
reached, least on M5 to M7. The flow now reserves 30% on M2, 25% on M3, 20%
on M4 and 15% on M5 to M7, in place of 25% everywhere.

The following table gives the overflow (tracks over the reserved capacity)
of the global route after the tree, and the router's own measure of the
tightest spot.

===================================  =========  ============  =====================
Run                                  Overflow   Tightest      Die over 100%
===================================  =========  ============  =====================
Dense M6, 25% reserve, pairs 1/2     3,499      108%          1.2%
Sparse M6, new reserves, pairs 1/2   164        112%          3.8%
Sparse M6, new reserves, pairs 2/3   42         113%          4.5%
Sparse M6, 25% reserve, pairs 2/3    276        109%          0.5%
===================================  =========  ============  =====================

After the repairs of the routing stage the flow's global route ends at 36
tracks. The overflow that remains lies in the gcells just inside the faces
of the wall, where the macro pins of pairs 2 and 3 meet the crossing wires
on M6. Every such edge still has free tracks ("0 edges short of tracks"), and
detailed routing ends with no violation in 10 s.

4. Not checked
==============

Global routing does not end at zero overflow against the reserves. A lower
reserve on M6 (10%) cut it to 1 to 5 tracks, but the router's measure of the
tightest spot rose to 119%, so the reserves were left at what their reasons
give. The drops use default activity and a feed along every M9 strap.
