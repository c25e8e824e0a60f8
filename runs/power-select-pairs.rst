..
   ============================================================================
   power-select-pairs.rst : third power attempt, select hold and pair gates
   ============================================================================

=======================================================
Run power-select-pairs: select hold and lane pair gates
=======================================================

Two parts of the slot power that does not scale with the lanes (run
power-baseline) can be stopped without touching the function:

- The energy unit's snapshot multiplexers draw 0.46 mW at quarter load and
  0.47 mW at full load. The select registers hold for a pair with both lanes
  disabled, but the pair index on the multiplexers' select steps through all
  sixteen pairs in each field, so the whole multiplexer tree toggles.
- The trunk ahead of the 32 lane gates draws 0.39 mW in every cycle, whatever
  the lane enables.

1. Changes
==========

The multiplexers now select with the pair index for an enabled pair and
with the last enabled pair otherwise (``held_pair`` in ``imb_energy``). Lanes
2i and 2i + 1 now hang on a pair gate, whose enable is the union of their
lane gates' enables (``u_pair_gate`` in ``imb``). Run power-select-hold built
the first change alone and run power-select-pairs both. The twelve bench
runs pass on the RTL of each. Each block was built through routing and
measured as in run power-baseline.

2. Result
=========

The following table gives the split by unit of run power-select-pairs
against the baseline, in mW.

=========================  ============  ==============  =========  ===========  ==========  ============
Unit                       Quarter, 1.0  Quarter, pairs  Full, 1.0  Full, pairs  I + N, 1.0  I + N, pairs
=========================  ============  ==============  =========  ===========  ==========  ============
Ingress                           4.852           4.931      8.451        8.413       3.652         3.770
Lanes                             9.693           9.702     37.893       37.958       0.293         0.283
Energy                            1.153           0.832      2.376        2.390       0.745         0.313
Update engine                     2.060           2.101      5.011        5.104       1.076         1.100
Bank wrappers                     0.867           0.855      1.917        1.844       0.517         0.525
Egress                            0.280           0.280      0.823        0.828       0.099         0.097
Registers                         0.014           0.014      0.014        0.014       0.014         0.014
Other                             0.008           0.008      0.008        0.008       0.008         0.008
Clock trunk to lane gates         0.391           0.171      0.391        0.171       0.391         0.171
Clock trunk, rest                 2.041           2.198      2.041        2.198       2.041         2.198
Clock gates                       0.324           0.324      0.895        0.933       0.134         0.121
Gated clock subtrees              3.615           3.661     12.986       12.865       0.491         0.593
Total                            25.298          25.077     72.806       72.726       9.462         9.194
=========================  ============  ==============  =========  ===========  ==========  ============

The following table gives the totals of both runs.

====================  =========  ==========  =========  ===========  ==============
Build                 Idle (mW)  Quarter     Full       Idle / full  Quarter / full
====================  =========  ==========  =========  ===========  ==============
1.0, corrected        3.782      25.297      72.806     5.19%        34.75%
Select hold           4.028      25.284      73.753     5.46%        34.28%
Select hold, pairs    3.828      25.075      72.728     5.26%        34.48%
====================  =========  ==========  =========  ===========  ==============

The energy unit fell from 1.153 to 0.832 mW at quarter load and the trunk
ahead of the lane gates from 0.391 to 0.171 mW, together 0.54 mW. Each new
placement moved the other units by up to 1 mW at full load: with the select
hold alone, the lanes rose by 0.82 mW and the trunk by 0.21 mW at full load,
which put full load above the baseline. The ungated trunk ahead of the other
gates drew 2.20 mW here against 2.04 mW in release 1.0, and 1.78 to 2.25 mW in
the five builds of this job, so release 1.0's placement was a low one.

The pair gate adds a gate level to the lanes' clocks: the tree builder
reported 313 to 340 ps of core_clk latency, against 296 to 319 ps in release
1.0, within the limit of 380 ps. The routed block closed setup at 0.0 ps
before sign-off.

3. SRAM clock gates
===================

A further build (run power-sram-gates) gave each SRAM macro a clock gate of
its own, enabled by the macro's chip enable, with the gate's clock input hung
on the register tree by a buffer as the macro's clock pin was before. The
one-drive gate then drove the macro's 25 fF clock pin itself. After the tree
was built, every macro was clocked 128 to 176 ps after the registers' mean
even at the highest level tried, beyond the skew limit of 60 ps, and the
hold shortfall at the macro inputs rose from 680 to 4,307 ps per macro to
5,026 to 8,693 ps. The review of the plan found the same fault (design
review, section 3, case 1). The build was not measured for power, and the
gates were dropped.

4. Decision
===========

Both changes are kept: the pair gates for quarter load and idle, the select
hold for quarter load. Quarter load stays far above the 32% target, because
what remains is the slot power by nature: the sample registers and their
broadcast (3.77 mW), the ungated trunk (2.20 mW) and the update engine
(1.10 mW).
