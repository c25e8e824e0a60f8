..
   ============================================================================
   worst-paths.rst : worst setup and hold paths by unit
   ============================================================================

======================================
Worst paths of release 3.0 at 1.47 GHz
======================================

The imb block is timed here on release 3.0's routed layout (run
signoff-clean-3.0). In each mode (func and shift) the 20 worst setup paths at
the slow corner and the 20 worst hold paths at the fast corner are grouped by
the unit at each end, with one path to an endpoint. This record is generated
by ``checks/worst_paths.py`` from one timing session of
``checks/worst_paths.tcl`` for each mode and corner, and is written again for
each new layout.

1. Worst slack
==============

The following table gives the worst slack of each session, against the figure
of the sign-off run on the same layout.

=====  =====  ======  ================  =============  ===============
Mode   Check  Corner  Worst slack (ps)  Sign-off (ps)  Difference (ps)
=====  =====  ======  ================  =============  ===============
func   setup  slow    51.249            51.249         +0.000
func   hold   fast    8.988             8.988          +0.000
shift  setup  slow    210.945           210.945        +0.000
shift  hold   fast    9.554             9.554          +0.000
=====  =====  ======  ================  =============  ===============

The sessions read the following netlists, parasitics and constraints.

===========================================  ==============================================================  =====================
Netlist                                      Parasitics                                                      Constraints
===========================================  ==============================================================  =====================
/var/cache/imb-clean-3.0b/build/pnr/final.v  /var/cache/imb-clean-3.0b/build/signoff/imb/parasitics/FF.spef  constraints/func.sdc
/var/cache/imb-clean-3.0b/build/pnr/final.v  /var/cache/imb-clean-3.0b/build/signoff/imb/parasitics/FF.spef  constraints/shift.sdc
/var/cache/imb-clean-3.0b/build/pnr/final.v  /var/cache/imb-clean-3.0b/build/signoff/imb/parasitics/SS.spef  constraints/func.sdc
/var/cache/imb-clean-3.0b/build/pnr/final.v  /var/cache/imb-clean-3.0b/build/signoff/imb/parasitics/SS.spef  constraints/shift.sdc
===========================================  ==============================================================  =====================

The 3 Liberty files with clock gates are read from copies whose open-gate arcs
have no condition, because OpenSTA passes no clock through a gate whose enable
or test enable is held at 1. Up to 1241 drivers have no parasitics, and none
of them lies on a listed path.

2. Func mode, setup at the slow corner
======================================

The 20 worst setup paths have 51.2 to 57.3 ps of slack. The following table
groups them by the unit of their start and end, and gives the figures of the
worst path of each group.

=============  ======  =====  ================  =============================================  ================================================================================================================================
Start          End     Paths  Worst slack (ps)  Worst path                                     Limit
=============  ======  =====  ================  =============================================  ================================================================================================================================
update stream  egress  20     51.2              upd_ready to u_update.u_egress.read_select[0]  Port budget: 340 ps input delay, 6 cells (158 ps, 4 buffers or inverters), capture clock 55 ps before the port's reference clock
=============  ======  =====  ================  =============================================  ================================================================================================================================

2.1 SRAM arcs among them
------------------------

None of the 20 paths passes through an arc of an SRAM macro.

2.2 Worst path at each kind of SRAM
-----------------------------------

The following table gives, for each kind of macro, the worst path from its
read data and the worst path into its inputs. The loss columns give the slack
that such a path loses when the macro is 5% or 10% off its typical view beyond
the derate already applied: a read arrives later by that share of its derated
delay, and the setup time grows by that share.

==========  ===================================  =======================  ============================================  ============  ================  ==========  ===============  ================  =================
Macros      Instance                             Arc                      Other end                                     Typical (ps)  On the path (ps)  Slack (ps)  Loss at 5% (ps)  Loss at 10% (ps)  Slack at 10% (ps)
==========  ===================================  =======================  ============================================  ============  ================  ==========  ===============  ================  =================
power SRAM  u_update.g_power[1].u_power.u_macro  read (rd_out[4])         u_update.g_power[1].u_power.entry_word[4]     218.0         239.8             160.1       12.0             24.0              136.1
power SRAM  u_update.g_power[7].u_power.u_macro  setup time (wd_in[39])   u_update.s7_power[7]                          50.0          50.0              125.1       2.5              5.0               120.1
SINR SRAM   u_update.g_sinr[0].u_sinr.u_macro    read (rd_out[38])        u_update.g_sinr[0].u_sinr.read_back_entry[6]  218.0         239.8             212.2       12.0             24.0              188.2
SINR SRAM   u_update.g_sinr[6].u_sinr.u_macro    setup time (addr_in[4])  u_update.g_carry[11].lane_q[1]                50.0          50.0              118.7       2.5              5.0               113.7
share SRAM  u_update.u_share.u_macro             read (rd_out[36])        u_update.u_share.read_back_entry[4]           218.0         239.8             216.3       12.0             24.0              192.3
share SRAM  u_update.u_share.u_macro             setup time (wd_in[41])   u_update.clear_writing                        50.0          50.0              142.7       2.5              5.0               137.7
==========  ===================================  =======================  ============================================  ============  ================  ==========  ===============  ================  =================

The tightest of these is the setup time of
``u_update.g_sinr[6].u_sinr.u_macro`` with 118.7 ps, which leaves 113.7 ps
with the macro 10% off its view.

3. Func mode, hold at the fast corner
=====================================

The 20 worst hold paths have 9.0 to 11.2 ps of slack. The following table
groups them by the unit of their start and end, and gives the figures of the
worst path of each group.

=============  =============  =====  ================  ===========================================================  =====================================================================================================================================
Start          End            Paths  Worst slack (ps)  Worst path                                                   Limit
=============  =============  =====  ================  ===========================================================  =====================================================================================================================================
update stream  egress         1      9.0               upd_ready to u_update.u_egress.stored                        Port hold: 0 ps input delay, 4 cells (44 ps, 2 buffers or inverters), 5 ps hold, capture clock 41 ps after the port's reference clock
update engine  update engine  3      9.6               u_update.credit_count[1] to current[5]                       Scan shift hold: no cell between, 6 ps hold
lanes          lanes          1      9.7               g_lane[27].u_lane.g_lag[0].u_lag.term_q[0][0] to acc[1][1]   Scan shift hold: no cell between, 7 ps hold, capture clock 6 ps after launch
ingress        ingress        8      9.9               u_ingress.g_group[4].port_data[40] to port_data[16]          Scan shift hold: no cell between, 8 ps hold
energy         energy         6      10.1              u_energy.select_snapshot[0][33] to select_snapshot[0][37]    Scan shift hold: no cell between, 9 ps hold
registers      registers      1      11.1              u_regs.g_schedule[242].value[4] to g_schedule[249].value[2]  Scan shift hold: no cell between, 5 ps hold, capture clock 9 ps after launch
=============  =============  =====  ================  ===========================================================  =====================================================================================================================================

3.1 SRAM arcs among them
------------------------

None of the 20 paths passes through an arc of an SRAM macro.

3.2 Worst path at each kind of SRAM
-----------------------------------

The following table gives, for each kind of macro, the worst path from its
read data and the worst path into its inputs. The loss columns give the slack
that such a path loses when the macro is 5% or 10% off its typical view beyond
the derate already applied: a read arrives earlier by that share of its
derated delay, and the hold time grows by that share.

==========  ===================================  ======================  ==========================================  ============  ================  ==========  ===============  ================  =================
Macros      Instance                             Arc                     Other end                                   Typical (ps)  On the path (ps)  Slack (ps)  Loss at 5% (ps)  Loss at 10% (ps)  Slack at 10% (ps)
==========  ===================================  ======================  ==========================================  ============  ================  ==========  ===============  ================  =================
power SRAM  u_update.g_power[3].u_power.u_macro  read (rd_out[103])      u_update.g_power[3].u_power.held_word[103]  218.0         196.2             152.0       9.8              19.6              132.4
power SRAM  u_update.g_power[2].u_power.u_macro  hold time (wd_in[59])   u_update.g_power[2].u_power.held_word[59]   50.0          50.0              19.2        2.5              5.0               14.2
SINR SRAM   u_update.g_sinr[2].u_sinr.u_macro    read (rd_out[33])       u_update.g_sinr[2].u_sinr.held_word[33]     218.0         196.2             157.4       9.8              19.6              137.7
SINR SRAM   u_update.g_sinr[3].u_sinr.u_macro    hold time (wd_in[63])   u_update.g_sinr[3].u_sinr.held_word[63]     50.0          50.0              15.6        2.5              5.0               10.6
share SRAM  u_update.u_share.u_macro             read (rd_out[181])      u_update.u_share.held_word[181]             218.0         196.2             180.9       9.8              19.6              161.3
share SRAM  u_update.u_share.u_macro             hold time (addr_in[3])  u_update.rebuild_stage_index[3][3]          50.0          50.0              32.2        2.5              5.0               27.2
==========  ===================================  ======================  ==========================================  ============  ================  ==========  ===============  ================  =================

The tightest of these is the hold time of
``u_update.g_sinr[3].u_sinr.u_macro`` with 15.6 ps, which leaves 10.6 ps with
the macro 10% off its view.

4. Shift mode, setup at the slow corner
=======================================

The 20 worst setup paths have 210.9 to 295.1 ps of slack. The following table
groups them by the unit of their start and end, and gives the figures of the
worst path of each group.

============  ============  =====  ================  ===========================================  ====================================================================================================
Start         End           Paths  Worst slack (ps)  Worst path                                   Limit
============  ============  =====  ================  ===========================================  ====================================================================================================
control port  registers     14     210.9             s_axil_awvalid to u_regs.held_clear_q        Bound on a port held in test: 625 ps without clock latency, 6 cells (292 ps, 2 buffers or inverters)
registers     control port  6      263.7             u_regs.s_axil_rdata[27] to s_axil_rdata[27]  Bound on a port held in test: 625 ps without clock latency, 3 cells (187 ps, 3 buffers or inverters)
============  ============  =====  ================  ===========================================  ====================================================================================================

4.1 SRAM arcs among them
------------------------

None of the 20 paths passes through an arc of an SRAM macro.

4.2 Worst path at each kind of SRAM
-----------------------------------

The following table gives, for each kind of macro, the worst path from its
read data and the worst path into its inputs. The loss columns give the slack
that such a path loses when the macro is 5% or 10% off its typical view beyond
the derate already applied: a read arrives later by that share of its derated
delay, and the setup time grows by that share.

==========  ===================================  =======================  ============================================  ============  ================  ==========  ===============  ================  =================
Macros      Instance                             Arc                      Other end                                     Typical (ps)  On the path (ps)  Slack (ps)  Loss at 5% (ps)  Loss at 10% (ps)  Slack at 10% (ps)
==========  ===================================  =======================  ============================================  ============  ================  ==========  ===============  ================  =================
power SRAM  u_update.g_power[1].u_power.u_macro  read (rd_out[4])         u_update.g_power[1].u_power.entry_word[4]     218.0         239.8             4480.1      12.0             24.0              4456.1
power SRAM  u_update.g_power[7].u_power.u_macro  setup time (wd_in[39])   u_update.s7_power[7]                          50.0          50.0              4445.1      2.5              5.0               4440.1
SINR SRAM   u_update.g_sinr[0].u_sinr.u_macro    read (rd_out[38])        u_update.g_sinr[0].u_sinr.read_back_entry[6]  218.0         239.8             4532.2      12.0             24.0              4508.2
SINR SRAM   u_update.g_sinr[6].u_sinr.u_macro    setup time (addr_in[4])  u_update.g_carry[11].lane_q[1]                50.0          50.0              4438.7      2.5              5.0               4433.7
share SRAM  u_update.u_share.u_macro             read (rd_out[36])        u_update.u_share.read_back_entry[4]           218.0         239.8             4536.3      12.0             24.0              4512.3
share SRAM  u_update.u_share.u_macro             setup time (wd_in[41])   u_update.clear_writing                        50.0          50.0              4462.7      2.5              5.0               4457.7
==========  ===================================  =======================  ============================================  ============  ================  ==========  ===============  ================  =================

The tightest of these is the setup time of
``u_update.g_sinr[6].u_sinr.u_macro`` with 4438.7 ps, which leaves 4433.7 ps
with the macro 10% off its view.

5. Shift mode, hold at the fast corner
======================================

The 20 worst hold paths have 9.6 to 11.3 ps of slack. The following table
groups them by the unit of their start and end, and gives the figures of the
worst path of each group.

=============  =============  =====  ================  ===========================================================  ============================================================================
Start          End            Paths  Worst slack (ps)  Worst path                                                   Limit
=============  =============  =====  ================  ===========================================================  ============================================================================
update engine  update engine  4      9.6               u_update.credit_count[1] to current[5]                       Scan shift hold: no cell between, 6 ps hold
lanes          lanes          1      9.7               g_lane[27].u_lane.g_lag[0].u_lag.term_q[0][0] to acc[1][1]   Scan shift hold: no cell between, 7 ps hold, capture clock 6 ps after launch
ingress        ingress        8      9.9               u_ingress.g_group[4].port_data[40] to port_data[16]          Scan shift hold: no cell between, 8 ps hold
energy         energy         6      10.1              u_energy.select_snapshot[0][33] to select_snapshot[0][37]    Scan shift hold: no cell between, 9 ps hold
registers      registers      1      11.1              u_regs.g_schedule[242].value[4] to g_schedule[249].value[2]  Scan shift hold: no cell between, 5 ps hold, capture clock 9 ps after launch
=============  =============  =====  ================  ===========================================================  ============================================================================

5.1 SRAM arcs among them
------------------------

None of the 20 paths passes through an arc of an SRAM macro.

5.2 Worst path at each kind of SRAM
-----------------------------------

The following table gives, for each kind of macro, the worst path from its
read data and the worst path into its inputs. The loss columns give the slack
that such a path loses when the macro is 5% or 10% off its typical view beyond
the derate already applied: a read arrives earlier by that share of its
derated delay, and the hold time grows by that share.

==========  ===================================  ======================  ==========================================  ============  ================  ==========  ===============  ================  =================
Macros      Instance                             Arc                     Other end                                   Typical (ps)  On the path (ps)  Slack (ps)  Loss at 5% (ps)  Loss at 10% (ps)  Slack at 10% (ps)
==========  ===================================  ======================  ==========================================  ============  ================  ==========  ===============  ================  =================
power SRAM  u_update.g_power[3].u_power.u_macro  read (rd_out[103])      u_update.g_power[3].u_power.held_word[103]  218.0         196.2             152.0       9.8              19.6              132.4
power SRAM  u_update.g_power[2].u_power.u_macro  hold time (wd_in[59])   u_update.g_power[2].u_power.held_word[59]   50.0          50.0              19.2        2.5              5.0               14.2
SINR SRAM   u_update.g_sinr[2].u_sinr.u_macro    read (rd_out[33])       u_update.g_sinr[2].u_sinr.held_word[33]     218.0         196.2             157.4       9.8              19.6              137.7
SINR SRAM   u_update.g_sinr[3].u_sinr.u_macro    hold time (wd_in[63])   u_update.g_sinr[3].u_sinr.held_word[63]     50.0          50.0              15.6        2.5              5.0               10.6
share SRAM  u_update.u_share.u_macro             read (rd_out[181])      u_update.u_share.held_word[181]             218.0         196.2             180.9       9.8              19.6              161.3
share SRAM  u_update.u_share.u_macro             hold time (addr_in[3])  u_update.rebuild_stage_index[3][3]          50.0          50.0              32.2        2.5              5.0               27.2
==========  ===================================  ======================  ==========================================  ============  ================  ==========  ===============  ================  =================

The tightest of these is the hold time of
``u_update.g_sinr[3].u_sinr.u_macro`` with 15.6 ps, which leaves 10.6 ps with
the macro 10% off its view.

6. Not covered
==============

Setup is read at the slow corner only and hold at the fast corner only, with
one path to each endpoint. Every figure on a path through an SRAM macro rests
on the macros' typical-only views and is an estimate. The loss columns move
only the macro's own arc and leave the slews of the cells that it drives as
they are.
