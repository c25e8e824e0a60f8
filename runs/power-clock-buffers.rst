..
   ============================================================================
   power-clock-buffers.rst : second power attempt, smaller clock buffers
   ============================================================================

==================================================
Run power-clock-buffers: smaller trunk buffers
==================================================

The ungated clock trunks draw 2.43 mW in every cycle of every run (run
power-baseline), a quarter of the power that does not scale with the lanes.
Per instance, the largest shares go to the trunk's strongest buffers: the
root's two BUFx24 draw 0.096 mW together, and the BUFx16f and BUFx12f
buffers near the root 0.02 to 0.05 mW each, half of it internal power.

1. Change
=========

The tree builder's buffer list lost BUFx16f and BUFx24, so that the trunk is
built from BUFx4f to BUFx12f. A second build that also raised the skew
target from 40 to 55 ps built the same tree and was stopped. Nothing else
changed, and the block was built through routing and measured as in run
power-baseline.

2. Result
=========

The following table gives the split by unit before and after, in mW.

=========================  ============  ==============  =========  ===========  ==========  ============
Unit                       Quarter, 1.0  Quarter, small  Full, 1.0  Full, small  I + N, 1.0  I + N, small
=========================  ============  ==============  =========  ===========  ==========  ============
Ingress                           4.852           4.870      8.451        8.475       3.652         3.668
Lanes                             9.693           9.795     37.893       38.281       0.293         0.300
Energy                            1.153           1.165      2.376        2.402       0.745         0.753
Update engine                     2.060           2.072      5.011        5.042       1.076         1.082
Bank wrappers                     0.867           0.868      1.917        1.919       0.517         0.518
Egress                            0.280           0.282      0.823        0.827       0.099         0.100
Registers                         0.014           0.014      0.014        0.014       0.014         0.014
Other                             0.008           0.008      0.008        0.008       0.008         0.008
Clock trunk to lane gates         0.391           0.288      0.391        0.288       0.391         0.288
Clock trunk, rest                 2.041           2.170      2.041        2.170       2.041         2.170
Clock gates                       0.324           0.315      0.895        0.871       0.134         0.130
Gated clock subtrees              3.615           3.633     12.986       12.956       0.491         0.525
Total                            25.298          25.480     72.806       73.253       9.462         9.556
=========================  ============  ==============  =========  ===========  ==========  ============

The following table gives the totals and the trees.

===================  ==========  =========  ==============  ================  ======================
Build                Quarter     Full       Quarter / full  core_clk buffers  core_clk latency (CTS)
===================  ==========  =========  ==============  ================  ======================
1.0, corrected       25.297      72.806     34.75%          1,403             295.7 to 318.9 ps
Small buffers        25.478      73.254     34.78%          1,525             277.9 to 300.2 ps
===================  ==========  =========  ==============  ================  ======================

The tree came out 18 ps faster with 122 more buffers, and the trunk ahead of
the gates drew 2.46 mW instead of 2.43 mW. The trunk's power follows its
wire and the clock pins that it reaches, about 37 mm of core_clk wire to 130
gates, 256 ungated flip-flops and the 17 SRAM clock buffers, and not the
size of its buffers. Full load rose by 0.45 mW with the new placement.

3. Decision
===========

Rejected: no saving, and full load above the baseline. The buffer list
stays as it was.
