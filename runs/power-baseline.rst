..
   ============================================================================
   power-baseline.rst : release 1.0's layout under the corrected power check
   ============================================================================

================================================
Run power-baseline: release 1.0 measured again
================================================

The power check of release 1.0 counted no toggle while a net was unknown, and
nets were unknown for 6.6% of the net-time at idle, 4.8% at quarter load and
2.3% at full load. This record finds those nets, gives the corrected method
and measures release 1.0's routed layout (run signoff-clean, commit 2b08f52,
routed DEF MD5 d7748663cf157e43b893ba41d1e0c5c7) with it.

1. Unknown nets
===============

Every unknown net of run signoff-clean was traced to its driver. At idle,
6,149 of 92,590 nets were unknown for the whole window.

===================================================  =====
Driver                                               Nets
===================================================  =====
Read data of the 17 SRAM macros                      1,792
Flip-flops loaded from it                            1,347
Logic, buffers and hold buffers behind them          3,010
Total                                                6,149
===================================================  =====

Of the flip-flops, 1,248 are in the bank wrappers and 99 in the update
pipeline. At quarter and full load the same 1,792 read nets were unknown for part of
the window, with 3,224 and 1,183 nets behind them.

The testbench's SRAM models drive the read data unknown in every cycle in
which a macro is not enabled, and the macros start unknown. The silicon holds
its read data, so the power runs now simulate the macros with models of their
own (``checks/power_sram.v``) that hold the read data and start every word at
zero. The testbench and its models are unchanged, and the bench's verdict in
each power run still comes from the testbench. No flip-flop of the netlist
was unknown beyond these, because the power runs already start every
flip-flop at a random value.

2. Result
=========

With the new models no net is unknown at any time of a window. The following
table gives release 1.0's layout under both methods.

=====================  =========  ============  =========  ===========  ==============  ===========
Method                 Idle (mW)  Quarter (mW)  Full (mW)  Idle / full  Quarter / full  Unknown
=====================  =========  ============  =========  ===========  ==============  ===========
Published (1.0)        3.782      25.249        72.752     5.20%        34.71%          6.6% at most
Corrected (baseline)   3.782      25.297        72.806     5.19%        34.75%          0.0%
=====================  =========  ============  =========  ===========  ==============  ===========

The unknown nets hid 0.05 mW at quarter and full load. The corrected figures
are the baseline of release 1.1: quarter load at 34.75% and full load at
72.806 mW, which the release must not exceed.

3. Split by unit
================

The check now splits the power by unit (``checks/power_units.py``). The last
column is the part that does not scale with the lanes, (quarter - full / 4) /
0.75, in mW.

=========================  =====  =====  =======  ======  =====
Unit                       Cells   Idle  Quarter    Full  I + N
=========================  =====  =====  =======  ======  =====
Ingress                     4043  0.666    4.852   8.451  3.652
Lanes                      41491  0.057    9.693  37.893  0.293
Energy                      5434  0.028    1.153   2.376  0.745
Update engine              10682  0.222    2.060   5.011  1.076
Bank wrappers               9437  0.136    0.867   1.917  0.517
Egress                      1911  0.067    0.280   0.823  0.099
Registers                   9900  0.014    0.014   0.014  0.014
Other                       1536  0.008    0.008   0.008  0.008
Clock trunk to lane gates     15  0.391    0.391   0.391  0.391
Clock trunk, rest            189  2.041    2.041   2.041  2.041
Clock gates                 1886  0.082    0.324   0.895  0.134
Gated clock subtrees        1685  0.069    3.615  12.986  0.491
=========================  =====  =====  =======  ======  =====

Of the 9.46 mW that do not scale, the ingress takes 3.65 mW, the clock
trunks 2.43 mW, the update engine 1.08 mW, the energy unit 0.75 mW and the
bank wrappers 0.52 mW. Within the energy unit, the multiplexers in front of
the select registers draw 0.46 mW at quarter load and 0.47 mW at full load,
because the pair index steps through all sixteen pairs in each field. The
SRAM macros' clock buffers draw 0.42 mW of the trunk in every cycle.

The quarter-load target of 32% needs I + N at or below 6.5 mW with the
lane-scaled power unchanged, 2.9 mW less than today.
