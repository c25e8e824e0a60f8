..
   ============================================================================
   eco-floor-unbuffered.rst : third ECO attempt, the floor at two places
   ============================================================================

===================================================
Run eco-floor-unbuffered: the floor at two places
===================================================

The third plan, kept in release 1.2, floors the k = 0 case on the lane
energy in stage 3 (an energy of 0 goes on as 1) and the P ≤ 1 case in
stage 4 (bits 1 and 0 of the entry carried into stage 5 become P + F).
Three registers change: bit 0 of the stage-4 energy and bits 0 and 1 of
the stage-5 entry. Their cones have 33 cells, mostly the zero tests of x
and of P[31:1].

1. Result
=========

===============================  ==========================================
Figure                           Value
===============================  ==========================================
Cells added                      33
Cells swept                      2 (a hold buffer and a gate)
Fill and decap cells taken out   63
Nets touched, wires taken up     127, 94
Detailed route                   0 violations after 6 passes
Worst setup, before and after    0.0 ps and −2.8 ps (the router's timer)
Worst hold, before and after     10.0 ps and 10.0 ps
===============================  ==========================================

The failing path is one that the ECO did not change, the stage-4
difference:

.. code-block:: text

   u_update.s4_power[1]$_DFF_P_/QN     128.3 ps   fanout 5 (4 before), 80 ps slew
   ... 17 gates of the difference x - P ...
   u_update.s5_difference[29]$_DFF_P_/D
   slack +16.4 ps before the ECO, -2.8 ps after it

2. Diagnosis
============

The zero tests take an input from each of the 31 upper entry bits and the
28 energy bits of stage 4. Those register outputs also start the stage-4
difference, whose paths had 16 to 60 ps of slack. The new gate and its wire,
placed at the mean of all the cone's inputs, slowed the weakest of them
(SDFHx1 driving ``s4_power[1]``) by 19 ps.

3. Decision
===========

A register output whose paths have under 60 ps of setup slack now reaches
the cone through a buffer placed beside the register, so that its paths see
one small load close by (run eco-floor). This layout was not kept, and no
picture of it was drawn.
