..
   ============================================================================
   eco-floor-stage6.rst : first ECO attempt, the floor in stage 6
   ============================================================================

====================================================
Run eco-floor-stage6: a zero sum found in stage 6
====================================================

The first plan of the average floor found a zero sum in stage 6 from the
operands of its adders, beside them, and forced P' to 1 there. The
aggregate change then needs the same floor, so it was added as a carry into
the 33-bit aggregate-change adder. The changed registers are bit 0 of the
stage-7 average and the 33 bits of the stage-7 aggregate change.

1. Result
=========

The patched RTL was synthesized with the frozen script, and the fan-in
cones of the changed registers were listed by ``flow/eco_cones.py``. The
attempt ended there, before the layout, on the following figures.

===================================  =================  ====================
Figure                               Release 1.1 cones  Stage-6 floor cones
===================================  =================  ====================
Cone of the average's bit 0          4 cells            136 cells
Cones of the aggregate change        159 cells          422 cells
Both, counted once                   163 cells          424 cells
Setup slack of the aggregate change  32.7 ps            not built
===================================  =================  ====================

The slack is that of the path from ``s6_power_share[0]`` to
``s7_delta[32]`` in run signoff-clean-1.1, at the slow corner with
extracted parasitics (one timing session with 4,000 endpoints).

2. Diagnosis
============

The zero test itself is about 130 cells (a half sum and a carry term for
each of 32 bits and a 32-input AND), and the carry into the aggregate-change
adder makes every bit of that adder a changed register, whose whole cone is
copied. 424 cells exceed the ECO's goal of 300 cells added. The carry enters
behind the zero test, five to six gates deep, at the start of a 33-bit carry
path that had 32.7 ps to spare, which the test alone would use up.

3. Decision
===========

The floor was moved ahead of the adders, into stage 4 (run
eco-floor-increment). Nothing of this attempt was placed or routed.
