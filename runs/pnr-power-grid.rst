========================
Power grid strap density
========================

The first grid had M1 and M2 rails, M5 straps every 5.4 um, M6 every
10.8 um, M7 every 21.6 um, and the M8 and M9 mesh every 21.6 um. On the
placed lane band layout, the static drop at the slow corner was read with
the flow's own analysis, with the tools' default activity (143 mW, of which
70 mW in the macros) and the block's M9 pins as the feed.

1. Cause
========

The worst drop lay in the free strip east of the lane bands and in the
energy unit beside it (97.7, 142.3 um), on the M1 rails, where the cells are
densest and most active. The M8 and M9 mesh, fed over its whole length, adds
little. The drop builds up on the way from the rails to M7, where one strap
pair served two rows of M5 straps and four of M6 in each direction.

2. Fix
======

Each of M5, M6 and M7 now has twice the straps (pitches 2.7, 5.4 and
10.8 um), with widths unchanged. The following table compares the two grids
on the same floorplan.

==========================  ==========  ==========
Figure                      First       Denser
==========================  ==========  ==========
VDD drop, worst             4.51%       1.60%
VSS drop, worst             4.91%       1.73%
Overflow (tracks, M2-M7)    1,702       3,414
Die over capacity           0.6%        0.9%
Worst setup slack (ps)      +0.7        +5.4
==========================  ==========  ==========

The limit is 2.5% on each rail. The denser grid takes about 5% of the
tracks of M5 to M7 and doubles the estimated overflow, which stays under
1% of the die.

3. Not checked
==============

The drop rests on default activity and on a feed along every M9 strap. The
sign-off figure uses the workload's activity and the feed points that the
sign-off configuration names, which can read higher. Both supplies pass the
connectivity check (every shape connected).
