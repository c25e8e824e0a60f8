=============================
Synthesis at LAGS 4 and sweep
=============================

The first synthesis of the full RTL at the slow corner (SS, 0.63 V, 100 C)
gives 115,036 standard cells at LAGS = 4, against the plan's estimate of
about 82,000. Every count below is before scan insertion and excludes the
17 SRAM macros (18,028.7 um²). Area in the run table is that of cells and
macros together. The report lines behind the figures are kept with the
synthesis scripts, in ``tools/logs/synth-lags4.log``.

1. Result at LAGS 4
===================

The following table gives the figures of the run that the flow now uses, on
the RTL as it stands after the first fixes in the update engine and the
registers.

===========================  ===============
Figure                       Value
===========================  ===============
Standard cells               115,036
Cell area                    16,273.0 um²
Flip-flops                   22,077
Flops behind a clock gate    21,880 (99.1%)
SLVT cells                   15,921 (13.8%)
LVT / RVT cells              39,974 / 59,141
Worst setup slack, estimate  +5 ps
Worst setup slack, report    -137.9 ps
Failing endpoints, report    5,073
===========================  ===============

A rerun after a later edit of the update engine, which removed five
flip-flops, gave 112,633 cells, +2 ps by the estimate and -167.5 ps by the
report, with the same lane paths worst. The count and the slack therefore
move by about 2% and 30 ps between small edits, and the figures here are
those of one RTL state.

The estimate includes the buffers that layout will add to large nets and an
estimate of the wires. The report times the netlist with ideal clocks and
wires by fan-out, and leaves out the buffering of the largest nets, such as
the broadcast beat count. The report is the more pessimistic of the two and
is the figure in the run table.

2. Settings decided by the first runs
=====================================

The first run took the port delays from the clock source, so every input
path gained the estimated depth of the clock tree. The ``upd_ready`` input
then showed 85 ps of slack to the egress count, while the same path with the
budget counted from the registers' mean clock arrival missed by 17 ps. Since
the port budgets are counted from that mean arrival, synthesis now takes the
clocks as ideal. The SLVT share of that run was 37.2%, over the 32% limit, so
SLVT is now priced a fifth above its twins.

The following table compares the three runs at LAGS 4, all on the earlier
RTL. The last row is the layout estimate for the path from ``upd_ready`` to
the egress count.

===============================  ==========  ==========  ==========
Figure                           Tree        Ideal       Ideal,
                                 estimate    clocks      SLVT priced
===============================  ==========  ==========  ==========
Standard cells                   110,999     106,085     114,020
SLVT share                       37.2%       34.9%       14.1%
Worst slack, estimate (ps)       +8          -38         +3
Worst slack, report (ps)         -148.1      -154.1      -143.0
Input path, estimate (ps)        +85         -17         +14
===============================  ==========  ==========  ==========

3. Cell count by unit
=====================

The following table splits the LAGS 4 netlist by unit. It comes from a run
that kept the hierarchy, which gave 119,011 cells in all, about 3% more than
the flat netlist, so the split is approximate.

=====================  ===========  ==========
Unit                   Plan         Measured
=====================  ===========  ==========
Lanes (32)             48k          84.5k
Energy                 6.5k         8.1k
Update engine          5.5k         8.7k
Bank wrappers (17)     5k           7.8k
Egress                 1.6k         1.8k
Registers              6k           6.6k
Ingress                0.4k         0.6k
=====================  ===========  ==========

A lane measures about 2,640 cells: 383 for the sample copy, the code
register and the chip sequencer, and about 565 for each lag (two 19-bit
accumulators with their three-term adders and a 26-bit snapshot, 65
flip-flops). The lanes hold 12,640 of the 22,077 flip-flops. Keeping every
register of the RTL adds about 5% to the count.

4. Choice of LAGS
=================

Each lag adds about 20,000 cells, as the sweep in the following table
shows.

======  ========  =================  =============
LAGS    Cells     Against 82,000     Worst slack,
                                     report (ps)
======  ========  =================  =============
2       74,673    -7,327 (-8.9%)     -166.7
3       98,319    +16,319 (+19.9%)   -132.2
4       115,036   +33,036 (+40.3%)   -137.9
5       134,720   +52,720 (+64.3%)   -263.2
======  ========  =================  =============

LAGS = 2 comes nearest the planned size and stays 7,327 cells (8.9%) under
it. No value in the range reaches 82,000, because the lane is about 1.8 times
its planned size. The build default is still LAGS = 4, which holds 115,036
cells, within the sign-off size limit.

5. Worst paths
==============

The report's 5,073 failing endpoints fall into the groups of the following
table, with the worst endpoint of each group.

========  =====  ====================================================
Slack     Ends   Worst path
(ps)
========  =====  ====================================================
-137.9    3,658  ``u_ingress.copy_valid`` to
                 ``g_lane[12].u_lane.g_lag[1].u_lag.acc_i[14]``
-92.1     1,195  ``g_lane[14].u_lane.offset[0]`` to
                 ``g_lane[14].u_lane.g_lag[0].u_lag.acc_i[15]``
-62.8     98     ``u_energy.select_snapshot[0][92]`` to
                 ``u_energy.square[0][3][22]``
-36.3     72     ``u_update.ema_shift_q[2]`` to ``u_update.s4_step[27]``
-34.6     40     ``u_update.clear_writing`` to
                 ``g_lane[16].u_lane.g_lag[1].u_lag.acc_i[2]``
-10.6     10     ``u_update.s8_lane[2]`` to
                 ``u_update.g_sinr[3].u_sinr.u_macro/wd_in[63]``
========  =====  ====================================================

The lane paths decide the clock. The broadcast beat count and valid from
the ingress are compared with the lane's offset, and the window, chip and
last-chip decisions then feed the 19-bit adders of every lag in the same
cycle. The worst path has 19 cells, among them a buffer and an inverter of
fan-out 13 and 24 on the broadcast valid. Registering the window decisions
in each lane one beat ahead, next to the sample copy, would start the
accumulator paths at a flop.

6. Open and unchecked
=====================

- Both slack figures rest on the synthesis estimate of wires and on ideal
  clocks. No placement has timed this netlist yet, and the SRAM timing rests
  on typical-only views derated by 10%.
- The equivalence check passes, but three reads of arrays that have no power
  of two entries (egress store, and the receive beams and schedule row of the
  field context) can pass the end. The check therefore lets such values take
  any state.
- The early sign-off run passes its constraint checks (``sdc``,
  ``constrained``, ``exceptions``) on both netlists at LAGS 4, and the
  equivalence check passes on both. Scan ports are judged only after the
  chains are stitched.
