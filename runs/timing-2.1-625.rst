..
   ============================================================================
   timing-2.1-625.rst : release 2.1's layout timed at 625 ps
   ============================================================================

==================================================
Run timing-2.1-625: release 2.1's layout at 625 ps
==================================================

Release 2.1's routed netlist was timed against the 1.6 GHz constraints
(``constraints/func_1600.sdc``) with the slow-corner parasitics that its
sign-off extracted (run release-2.1), in one session at the slow corner
(``make slack-classes``, ``checks/slack_classes.tcl``). Every setup endpoint
below 0 ps is listed, grouped by register class, with the cells of its worst
path. This list, not the 20 worst paths at 680 ps, is the work list of
release 3.0.

The same listing was then made on a fresh layout of the folded-in RTL,
synthesized and laid out at 625 ps with no other change (run pnr-3.0-a0),
timed with the parasitics of its own sign-off run and with a bound of
+25 ps, so that the margin of each class is seen. The table gives both.

1. Classes
==========

The following table gives each failing class of release 2.1, its worst slack
there, its worst slack in run pnr-3.0-a0 and what release 3.0 does about it.

============================================  =====  =======  ======  ========  ============================
Endpoint class                                Ends   2.1      Cells   3.0-a0    Release 3.0
============================================  =====  =======  ======  ========  ============================
``u_regs.s_axil_rdata[*]``                    3      −42.8    21      > +25     none (a)
``u_ingress.g_group[*].u_port_gate.u_icg``    8      −30.4    7       −31.6     registered gate enables
``u_ingress.u_context_gate.u_icg``            1      −24.1    8       −30.4     registered gate enables
``u_update.held_total_q[*]``                  2      −24.0    15      +24.2     none
``u_update.s7_power[*]``                      2      −23.3    15      > +25     none
``u_energy.select_snapshot[*][*]``            70     −21.9    16      +11.7     select registered ahead
``u_update.s6_base[*]``                       9      −21.4    15      +15.8     none
``g_lane[*].u_lane.g_lag[*].u_lag.acc``       59     −20.8    15      +12.9     term stage (one cycle)
``u_update.s8_denom[*]``                      2      −19.6    14      +18.0     none
``u_energy.cross_product[*][*][*]``           16     −19.1    13      +7.2      none
``u_update.s6_power_share[*]``                3      −15.2    15      +13.9     none
``u_update.u_log_power.zeros_q[*]``           1      −15.0    10      > +25     none
``u_update.s7_delta[*]``                      2      −14.6    12      +24.7     none
``u_energy.lag_energy[*][*][*]``              8      −13.3    16      +14.7     none
``g_lane[*].u_lane.g_lag[*].u_lag.snapshot``  9      −13.0    14      > +25     term stage (one cycle)
``u_ingress.u_close_gate.u_icg``              1      −12.1    6       +14.8     registered gate enables
``u_ingress.u_beat_gate.u_icg``               1      −10.3    6       +6.7      registered gate enables
``u_ingress.beat[*]``                         6      −6.0     11      > +25     none
``u_ingress.s_axis_tready``                   1      −4.2     10      +14.8     none
``u_update.u_egress.read_select[*]``          3      −2.0     7       > +25     none
``u_update.g_power[*].u_power.u_macro``       1      −1.7     6       > +25     none (b)
``u_update.u_egress.count[*]``                1      −0.4     5       +9.4      none
============================================  =====  =======  ======  ========  ============================

(a) The read multiplexer of the register file runs on ``cfg_clk``
(1,250 ps). It failed on release 2.1's netlist, which was synthesized for
1,360 ps and patched by the ECO's read-side gates, and meets once the RTL is
synthesized for the 1.6 GHz grade.

(b) The clear's write data into the power macros.

Release 2.1's worst setup slack is −42.8 ps, with 209 endpoints in 22
classes. In run pnr-3.0-a0 only the nine clock-gate enables behind
``s_axis_tvalid`` and ``s_axis_tuser`` still fail at sign-off (9 of 46,933
endpoints, −31.6 ps), and 118 endpoints in 22 classes lie below +25 ps.

2. Cause
========

Three causes stand behind the classes.

The clock gates of the ingress take their enable from the sample stream's
handshake. The stream's inputs arrive 248 ps after the mean clock arrival at
the registers, and a gate's clock pin sits about 115 ps ahead of that mean,
so the enable has about 200 ps for up to nine cells. No layout repair mends
that, so the enables are taken from registers in the RTL.

The lane accumulation (the chip-signed operand, a 19-bit sum of three terms
and the close multiplexer) and the energy unit's snapshot select (the lane
enables through two 16-to-1 multiplexers) are the deepest paths that remain
once the ports are mended. Both meet in run pnr-3.0-a0 after repair, by
+12.9 and +11.7 ps. The plan splits the lane accumulation, and release 3.0
does so, at the cost of one cycle of latency, and registers the energy
unit's select one read ahead, at no cost in latency.

The update engine's classes are single adders of 32 to 36 bits between
stages. Synthesized and laid out for 625 ps they meet by +13.9 ps or more,
so no stage is added between a bank's read and its write. The access table
and the forwarding of the share word therefore stay as in release 2.1, and
the update latency grows only by the lane stage.

3. Not covered
==============

Hold was not listed, since release 2.1's hold repair was made at 680 ps. The
listing reads the slow corner only, as setup binds there. Classes group
endpoints by instance name with indices replaced, so a class may mix
registers of different widths.
