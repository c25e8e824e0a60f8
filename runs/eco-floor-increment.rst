..
   ============================================================================
   eco-floor-increment.rst : second ECO attempt, P + 1 in stage 4
   ============================================================================

==================================================
Run eco-floor-increment: one flag and an increment
==================================================

The second plan formed one floor flag in stage 4,
F = (x = 0) and (P[31:1] = 0 or k = 0), and carried P + F into stage 5.
In every floored case the shifted difference is −P, so the stage-6 sums give
P' = 1 and an aggregate change of 1 − share with no change behind stage 5.
The changed registers are the 32 bits of the stage-5 entry.

1. Result
=========

The cones of the 32 registers had 121 cells in the resynthesized netlist,
where release 1.1 had 32 inverters that also feed the stage-4 difference.
The ECO stage (``flow/eco_cones.tcl``) took them into release 1.1's final
database as follows.

===============================  ==========================================
Figure                           Value
===============================  ==========================================
Cells added                      121
Cells swept                      4 (two hold buffers and two gates)
Fill and decap cells taken out   169
Nets touched, wires taken up     215, 94
Detailed route                   0 violations after 4 passes
Worst setup, before and after    0.0 ps and −188.3 ps (the router's timer)
Worst hold, before and after     10.0 ps and 10.0 ps
===============================  ==========================================

The worst path after the ECO, at the slow corner with extracted wires:

.. code-block:: text

   u_update.s4_power[5]$_DFF_P_/QN     144.3 ps   fanout 8, 128 ps slew
   eco_floor_cell_23 .. _100           655 ps      16 gates: the 31-bit zero
                                                   test, then the increment's
                                                   carry chain
   u_update.s5_power[20]$_DFF_P_/D     arrival 1158.0 ps, required 969.7 ps
                                       slack -188.3 ps

2. Diagnosis
============

Synthesis took the increment as a short ripple of AND4 and AND5 gates
behind the zero test, because with ideal clocks it saw slack there. On the
layout the stage-5 clock arrives 42 ps before the stage-4 clock, and the x1
gates at the placed loads are slow. Sizing alone cannot take 16 gate levels
into the 470 ps that the path has.

3. Decision
===========

The 32-bit increment was dropped. With k = 0 the rule gives P' = x, so that
case is floored on the energy in stage 3, and the increment is only needed
for P ≤ 1, where P + 1 touches two bits (run eco-floor-unbuffered). This
layout was not kept, and no picture of it was drawn.
