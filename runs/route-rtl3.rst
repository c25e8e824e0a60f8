..
   ============================================================================
   route-rtl3.rst : feed groups, a netlist fault and the passing sign-off
   ============================================================================

================================================
Run route-rtl3: feed groups and the first pass
================================================

This record covers the last RTL change before freeze, a fault in the layout
flow that only the whole sign-off run showed, the global-route overflow, and
the sign-off run on the result.

1. Quarter-load power
=====================

On the LAGS 2 netlist of run synth-lags2-rtl2, quarter load drew 36.10% of
full load against a limit of 35%. Per instance, the 24 disabled lanes drew
37 uW each, nearly all of it the data-pin power of their copy registers,
whose clocks were gated but whose inputs followed the chain's broadcast. The
energy unit also squared all 16 snapshot pairs whatever the enables.

Each chain now has one feed register for codes 0 to 3 and one for codes 4 to
7, gated off while none of its four lanes is enabled, and the energy unit
holds its select, square and lag-sum registers on a pair whose lanes are both
disabled. The following table gives the own power check on the synthesized
netlists (typical corner, pin loads, macros left out).

=============  =========  =========  ==========  =========
Netlist        Idle mW    Quarter    Full mW     Quarter
                          mW                     / full
=============  =========  =========  ==========  =========
rtl2           1.025      18.041     49.979      36.10%
rtl3           1.017      16.431     51.408      31.96%
=============  =========  =========  ==========  =========

Full load rises by 1.4 mW, the clock power of the second feed registers.
The bench (12 runs), coverage (100% of lines, 99.6% of branches) and both
mutant draws pass on the new RTL.

2. Routed netlist unlike the synthesized one
============================================

The first whole sign-off run on the rtl2 layout failed equiv, rtl, structure
and gatesim::

    FAIL  equiv   fail registers: 6 of 21460 registers' next states differ
                  from the synthesised netlist: g_lane[11].u_lane.code[7], ...
    FAIL  gatesim fail final/test=random,seed=1: ... expected ... P 13459,
                  got ... P 14611

The fan-in of ``g_lane[3].u_lane.code[7]`` read
``u_regs.g_offset[2].value[0]`` where the synthesized netlist reads
``u_regs.g_code[6].g_byte[0].value[7]``. The scan reorder after the clock
tree walks back from a chain's end through the repeaters in front of it and
moves the first one's input to the new last flop. One such inverter also fed
logic, whose loads then moved with it. The walk now stops below any repeater
that has other loads.

The same run found loops through ``s_axil_bresp[0]`` and ``s_axil_rresp[0]``.
The port-buffer step had left the port's name on the logic side of the net,
and a DEF reader takes a net of the port's name for the port. The port's side
now keeps the name.

3. Global-route overflow
========================

The rtl3 layout left 13 gcells one track over, 11 of them on M6 at the west
edge of the share-macro wall (x = 216 um, y = 78 to 93 um), where the nets
that cross the wall come down. With M6 at a 10% reserve, 4 were left, three
of them on M3 at the north mouth of the pair-2 channel. That mouth now has a
placement blockage of 50% density, and the global route has no overflow.

=====================  ==========  ==========  ============
Run                    Overflow    Setup (ps)  Router DRC
=====================  ==========  ==========  ============
route-rtl3-grt13       13          +8.3        0
route-rtl3-grt-m6      4           +10.2       0
route-rtl3-final       0           +10.4       0
=====================  ==========  ==========  ============

Setup figures are the flow's final report at the slow corner.

4. Sign-off
===========

The whole sign-off run (``signoff run signoff/imb.toml -j 8 --record``) on
this layout ended with SIGNOFF PASS, 28 checks passed and none open. It read
+17.3 ps of setup and +10.2 ps of hold, 93,210 timed endpoints, a die of
51,064 um2 and 163.8 mW on the workload. Its console output is in
``runs/reports/signoff-route-rtl3.txt``. Its notes say what it left out: the
DRC deck ran on 111 of 551 windows, 38 of 67,652 compare points of the RTL
check rest on random simulation, IR drop is static with ideal supplies, and
macro power is what Liberty and the limits state.
