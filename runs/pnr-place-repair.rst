====================================
First placement and placement repair
====================================

The first placement of the LAGS 4 netlist (114,861 cells, scan flops
swapped and stitched) ran on the floorplan as designed, with the lanes left
free. Timing is read at the slow corner (SS, 0.63 V, 100 C) with the
functional constraints, their 5% derates and 20 ps of setup uncertainty,
ideal clocks and wires estimated from the placement.

1. Cause
========

The stock flow repairs only design rules (slew, capacitance) after global
placement and leaves setup to the stage behind the clock tree, so the placed
slack showed the unsized netlist. The worst path ran from the share word to
the aggregate, where single-drive full adders (``FAx1``, the only size)
drove 9 fF with 200 to 270 ps slews::

    u_update.u_share.held_word[198]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    _133581_/CON (FAx1_ASAP7_75t_SL)   slew 201.4   96.0
    _147667_/SN  (FAx1_ASAP7_75t_SL)   slew 266.9  233.5
    ...
    u_update.aggregate[15]$_DFFE_PP_/D                 -208.2 slack (VIOLATED)

Two flow settings made it worse. The scan swap turned every ``DFFHQN``
into ``SDFHx1`` whatever its drive, so flops that synthesis had sized to
x2 or x3 for their fan-out lost it, and the platform's list of barred cells
holds ``SDF*``, so no repair could size a scan flop up again.

2. Fix
======

The scan swap keeps the drive (``DFFHQNx2`` becomes ``SDFHx2``), only
``SDFL*`` stays barred, and a setup repair with a second legalization runs
on the detailed placement (``flow/place_repair.tcl``). The same run showed
fixed taps under the hard blockage below the share macro, which stopped the
legalizer (``DPL-0033``, 15 taps), so the rows under hard blockages are now
cut before the taps go in (``flow/tapcell.tcl``).

3. Result
=========

The following table compares the placement before and after the fix.

=========================  ==========  ==========
Figure                     Before      After
=========================  ==========  ==========
Worst setup slack (ps)     -208.2      +8.1
Total negative slack (ps)  -19,642.7   0.0
Failing endpoints          634         0
Placed utilization         66.2%       64.5%
=========================  ==========  ==========

Repair resized cells in both directions and moved many of them to a lower
threshold where slack allowed. The SLVT share after repair is checked with
each placement (26.9% on the run of the lane band record, limit 32%).

4. Not checked
==============

The figures use ideal clocks. Clock skew, the clock gates' earlier arrival
and routed wires are not in them, and hold is repaired only behind the tree.
