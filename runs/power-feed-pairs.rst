..
   ============================================================================
   power-feed-pairs.rst : first power attempt, feed groups of two lanes
   ============================================================================

===============================================
Run power-feed-pairs: feed groups of two lanes
===============================================

The corrected power check on release 1.0's layout (run power-baseline) puts
9.46 mW of the standard-cell power in the part that does not scale with the
lanes (I + N), against 72.81 mW at full load. The ingress holds the largest
share, 3.65 mW. Each of its eight feed groups serves four lanes of one chain,
so the quarter-load run, which enables codes 0 and 1 on every chain
(``LANE_ENABLE`` = 0x03030303), opens four of the eight groups, half of the
sample registers and broadcast wires, for a quarter of the lanes.

1. Change
=========

``GROUPS_PER_CHAIN`` went from 2 to 4, so that each chain has four port and
four feed registers, each serving two lanes, and the quarter-load run opens
four of sixteen groups. Nothing else changed. The block was built through
routing and the power check was run on the routed netlist with extracted
parasitics (typical corner, SRAM macros left out).

2. Result
=========

The following table gives the split by unit before and after, in mW.

=========================  ============  ==============  =========  ===========  ==========  ============
Unit                       Quarter, 1.0  Quarter, pairs  Full, 1.0  Full, pairs  I + N, 1.0  I + N, pairs
=========================  ============  ==============  =========  ===========  ==========  ============
Ingress                           4.852           5.387      8.451       16.108       3.652         1.813
Lanes                             9.693           9.538     37.893       38.633       0.293        -0.160
Energy                            1.153           1.193      2.376        2.448       0.745         0.775
Update engine                     2.060           2.017      5.011        4.905       1.076         1.054
Bank wrappers                     0.867           0.902      1.917        1.981       0.517         0.542
Egress                            0.280           0.276      0.823        0.811       0.099         0.098
Registers                         0.014           0.016      0.014        0.016       0.014         0.016
Other                             0.008           0.008      0.008        0.008       0.008         0.008
Clock trunk to lane gates         0.391           0.375      0.391        0.375       0.391         0.375
Clock trunk, rest                 2.041           1.775      2.041        1.775       2.041         1.775
Clock gates                       0.324           0.320      0.895        0.879       0.134         0.134
Gated clock subtrees              3.615           4.041     12.986       15.131       0.491         0.344
Total                            25.298          25.848     72.806       83.070       9.462         6.774
=========================  ============  ==============  =========  ===========  ==========  ============

The following table gives the totals.

===================  =========  =========  ========  ===========  ==============
Build                Idle (mW)  Quarter    Full      Idle / full  Quarter / full
===================  =========  =========  ========  ===========  ==============
1.0, corrected       3.782      25.297     72.806    5.19%        34.75%
Feed pairs           4.038      25.846     83.071    4.86%        31.11%
===================  =========  =========  ========  ===========  ==============

The ratio falls to 31.11% only because full load rises by 10.3 mW (14%).
Quarter load itself rises by 0.55 mW. The quarter-load run loads the same
sample bits as before (four groups of 148 bits, one per chain), while full
load now loads sixteen groups instead of eight, and the ingress at full load
doubles from 8.45 to 16.11 mW. Idle rises because the sixteen port registers
load every accepted beat outside a slot.

The sample registers and their broadcast are therefore slot power by nature:
every chain with an enabled lane needs its samples registered, whatever the
grouping. Finer groups only add copies at full load. The routed block also
missed setup by 9.4 ps, which was not pursued.

3. Decision
===========

Rejected, because full load rises above the release 1.0 baseline, which the
release must not exceed. The parameter stays at 2.
