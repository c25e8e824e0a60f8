..
   ============================================================================
   route-signoff.rst : sign-off of the routed layout, timing and layout checks
   ============================================================================

=================================================
Sign-off of the routed layout: timing and layout
=================================================

The routed layout of ``make pnr-final`` was judged four times by the
sign-off command with ``--only slack,electrical,clocks,routing,placement,
macros,grid``. The first two runs used the LAGS 2 netlist before the
``upd_ready`` fix (73,826 cells); the last two used the current LAGS 2
netlist (synth-lags2-rtl2, 74,066 cells), the fourth with the SRAM clocks
held within 30 ps of the register mean. The flow took 1 min 45 s to
2 min 30 s from the netlist to the GDS, with 8 threads, and two runs from
the same inputs gave the same DEF.

1. First run
============

Placement, grid, macros, routing and clocks passed. Two items failed::

    fail port_buffers: 17 ports meet logic with no buffer or pad between:
         scan_in[0], scan_in[12], scan_in[13], scan_in[14], scan_in[15] and 12 more
    fail hold/shift/FF: -0.018568 ns (at least 0), scan_in[15] to
         g_lane[6].u_lane.samples_sum[15]$_DFF_P_/SI; 5 of 44788 endpoints miss

The scan reorder had connected the chain ends straight to the ports, past
their buffers, and setup repair had taken the buffer of ``upd_ready`` out of
its failing path. The functional constraints keep no hold check on the
chain ends, so the flow left the shift-mode hold of ``scan_in`` unrepaired.

The reorder now moves the pin through which a chain end hangs on its net,
so the port buffers stay; a last step buffers any bare port and keeps every
port buffer. The flow's own wrapper of the constraints gives the chain ends
the shift mode's hold budget (0 ps from the mean arrival) with the
functional bound on setup.

2. Second run
=============

With the port buffer kept, the path from ``upd_ready`` to the egress clock
gates failed setup::

    fail setup/func/SS: -0.0317 ns (at least 0), upd_ready to
         u_update.u_egress.g_store[7].u_entry_gate.u_icg/ENA; 24 of 45058 endpoints miss

The path is the input budget (340 ps), two port buffers, OA21, an inverter
with a fan-out of 16 and AND2 into the gate's enable, whose clock arrives
120 ps before the registers that the budget counts from, with 65 ps of
setup. In the current RTL ``upd_ready`` no longer reaches a clock gate; its
worst path ends at the egress data register ``upd_data[12]`` with +18.4 ps.

3. Last run
===========

On the current netlist every checked item passed in the third and fourth
runs; electrical and slack report only that two rows of ``signoff/pending``
(the scan port buffers and the shift-mode hold) now cover nothing. The
following table gives the figures of the first and the last run.

================================  ===================  ===================
Figure                            First run            Fourth run
================================  ===================  ===================
Setup slack, worst corner         +3.5 ps (SS)         +18.4 ps (SS)
Hold slack, worst corner          -20.6 ps (shift)     +10.0 ps (FF)
Clock latency (mean, SS)          280.6 ps             280.7 ps
Clock skew                        33.8 ps              45.2 ps
Port registers off the mean       17.2 ps              20.4 ps
Clock pin slew (TT)               38.6 ps              47.3 ps
Router violations                 0                    0
Placed cells                      83,284               84,503
Utilization                       66.8%                66.9%
================================  ===================  ===================

The tightest setup paths are an input budget and the RTL's arithmetic:
``upd_ready`` to ``u_update.u_egress.upd_data[12]`` (+18.4 ps),
``u_update.s7_base[0]`` to ``s8_denom[14]`` (+20.4 ps) and
``u_energy.select_snapshot[0][29]`` to ``cross_product[0][2][10]``
(+20.8 ps). In the third run the lag accumulator,
``g_lane[26].u_lane.g_lag[1].u_lag.select_lo`` to ``acc[1][18]``, was the
tightest (+13.0 ps, 16 cells).

4. Not checked
==============

These runs left out drc, lvs, antenna, ir, power and the checks on the RTL
and netlist; the layout DRC and LVS of this GDS were not run. The SRAM paths
rest on the macros' typical-only views and are estimates.
