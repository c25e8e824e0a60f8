..
   ============================================================================
   route-rtl5.rst : quarter-load power of the routed block
   ============================================================================

==============================================
Run route-rtl5: power of the routed block
==============================================

The own power check on the synthesized netlist of run route-rtl3 read 31.96%
at quarter load. Run on the routed block, with extracted parasitics and the
built clock tree, it read 37.68% against the limit of 35%. This record covers
the cause, the RTL changes that followed and the global route of the result.

1. Cause
========

Per instance at the typical corner, the clock buffers drew 4.0 mW at idle,
6.9 mW at quarter load and 13.3 mW at full load. Traced from the clock
ports, the core_clk trunk (163 buffers up to 441 gates and 324 flops) drew
3.3 mW and the cfg_clk trunk (129 buffers up to 385 bank gates) 1.1 mW in
every cycle. About 320 of the core gates are the ten gates of each lane. The
port register, 0.73 mW at quarter load, drove the wires to all eight feed
groups whatever the lane enables.

2. Changes
==========

Run rtl4 put every gate and flop of a lane behind a lane gate (flush, slot
start, or an enabled lane with the slot active), and the register file's bank
gates behind one gate that opens for a write or the reset. Run rtl5 then gave
each lane group its own port register, which loads on a slot's first two
beats and afterwards only with a lane of its group enabled.

The following table gives the own check on each routed block (typical corner,
extracted parasitics, propagated clocks, SRAM macros left out).

=======  =========  ==========  =========  ===========  ===========
RTL      Idle mW    Quarter mW  Full mW    Idle/full    Quarter/full
=======  =========  ==========  =========  ===========  ===========
rtl3     5.802      26.080      69.207     8.38%        37.68%
rtl4     3.746      25.193      71.233     5.26%        35.37%
rtl5     3.449      25.205      74.194     4.65%        33.97%
=======  =========  ==========  =========  ===========  ===========

The trunks now run to 153 core gates and 5 cfg gates. Full load rises with
the extra gate levels and the second port registers. On the synthesized rtl5
netlist the check reads 30.66% at quarter load and 1.30% at idle.

3. Global route
===============

The rtl5 netlist is 852 cells larger, so the outline grew to 284.472 x 180.360
um and the macros moved by 1.35 um. The global route then left 8 gcell edges
one track over, at the share macro's west edge (x = 217.7 um) and by the
energy unit (x = 78.7 um). Two attempts made it worse and were reverted:

=====================================  ==========  ============
Run                                    Overflow    Router DRC
=====================================  ==========  ============
route-rtl5-final (as committed)        8           0
route-rtl5-mouths, half density also   46          0
at the pair-2 channel's south mouth
route-rtl5-edges, 5% reserve in        5,966       0
gcells cut by macro edges
route-rtl5-pins, half density in a     18          0
3 um strip before the west pins of
pair 2's banks and the share macro
=====================================  ==========  ============

In the last run the overflow sat at both ends of the 3.17 um gap between the
SINR row and the share macro (x = 217.7 and 250.8 um, y = 45 to 47 um), which
the global route uses as a channel through the wall on M2 and M4, and in a
column of the chain-2 lane band (x = 78.7 um, y = 74 to 86 um), whose nets are
lane offsets, snapshots and the energy unit's select inputs. Each change of
placement moved the cells over by one track somewhere else, so no further
setting was tried without a closer study of those two places.

The region reserve cut the resources of whole columns rather than raising
them, which shows that the command's figure is not the one the layer reserve
takes. The overflow stays listed as grt-overflow in the pending list. The
router ends with no violation, and the flow reports +7.1 ps of setup and
+10.2 ps of hold at the final stage.

4. Sign-off
===========

The whole sign-off run (``signoff run signoff/imb.toml -j 8 --record``) on
this layout ended with SIGNOFF PASS, 28 checks passed, the outline goals
among them. It read +12.2 ps of setup and +8.5 ps of hold over 94,052 timed
endpoints, a die of 51,307 um2 and 166.8 mW on the workload. Its console
output is in ``runs/reports/signoff-route-rtl5.txt``, and ``runs/signoff.csv``
holds its figures. The global-route overflow is not a sign-off check and
stays in the pending list.

The own checks on the routed block (``make checks-final``) passed: power as
above, 98.8% of flops gated, 16.5% SLVT cells, all 16 scan chains shifted,
and both clock trees within bounds at all three corners (core_clk at the
slow corner 321.7 ps of insertion and 40.8 ps of skew, the port registers
17.1 ps from the mean). Every check failed on its bad input.
