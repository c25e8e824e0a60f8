..
   ============================================================================
   pnr-3.1-blockage.rst : the partial blockage east of the shares macro
   ============================================================================

=================================================
Run pnr-3.1-blockage: the shares macro's blockage
=================================================

The floorplan has a placement blockage of 50% density from 4 um inside the
shares macro's east edge to 6 um east of it, and from 16 um below the macro
to its top (x = 76.2 to 86.2 um, y = 50.1 to 112.9 um). It is meant to thin
the logic in front of the macro's pins so that their escapes keep their M2
and M4 tracks. The floorplan cut the rows under every blockage that was not
soft, so the region held no cells at all.

Steps b0 to b3 placed and globally routed the release 3.1 candidate netlist
(74,885 cells at synthesis, 1.6 GHz constraints) at 4 threads, each from an
empty build folder. Pins, outline, macros, taps, spare clusters and the
decap settings are the same in every step.

1. Cause
========

Step b1 kept the rows under the blockage whole. Two more faults showed.

- The global placer counts the blocked share of a partial blockage as cell
  area against its target density of 66%. The region held 16.1% of its
  334.0 um² of rows after global placement, where its surroundings held
  41.7%.
- The legalizer closes every blockage that is not soft to cells. It moved
  every cell out of the region and stopped on the taps and endcaps in its
  rows (``DPL-0033``, 208 cells). OpenROAD's ``check_placement``, which
  the sign-off runs, fails the same way on a layout that has cells in a
  partial blockage (``DPL-0004``, 920 cells), and its DEF reader refuses a
  blockage that is both soft and partial (``DEFPARS-6543``).

2. Fix
======

The rows under every blockage are still cut before the taps, so taps and
spare clusters stand where they did. After the spare clusters, the row
pieces under partial blockages come back outside the macro halos (234
pieces, 23,140 sites). They get no taps of their own, because the endcaps of
the pieces beside them are tap cells at most 10 um away, and the early
sign-off run passes the tap rule on the placed block. For global placement
each partial blockage is set to 100 − 66 + d percent (84% for 50%), which
leaves d of its rows free under the target. After global placement it turns
soft without a density, so that legalization, the clock tree, repair, fill
and the sign-off's placement check keep the cells where they stand. Decap
keeps out of every blockage, as before.

The floorplan check reads the blockages from the floorplan's DEF and gives
each one's stated density, the placed density (cell area over row area)
and the density of the rows within 5 um around it. It fails a full
blockage that holds any cell, and a partial one more than 10 points from
the lower of its figure and its surroundings' density. Its test fails it on
the placed layout of step b2 with the region emptied (0.0% placed, 56.4%
around it) and with 20 cells moved into a full blockage, besides the power
bank moved off the north edge.

3. Results
==========

The following table gives the figures of each step. Step b3 is step b2 with
the blockage at 25%. Overflow counts the gcell edges over capacity at the
end of the first global route and after the repairs of the global route
stage. Setup is the worst slack at the slow corner, placed from
``3_place_timing.rpt`` and after the global route from the flow's report.

========================  =============  ============  =============  =============
Figure                    b0             b1            b2             b3
========================  =============  ============  =============  =============
Rows under the blockage   cut            whole         kept           kept
Density at global place   none           16.1% (41.7)  25.5% (35.7)   not measured
Density placed (around)   0.0% (49.9)    0.0%, failed  31.9% (37.4)   23.8% (42.7)
Density at global route   0.0% (46.6)    not reached   30.5% (34.7)   not measured
Placed setup / TNS (ps)   −13.1 / −85.3  not reached   +13.2 / 0      +2.3 / 0
Route setup / hold (ps)   +12.4 / +10.0  not reached   +13.6 / +10.2  +20.2 / +10.0
Overflow, first / repair  18 / 16        not reached   75 / 86        11 / 15
Decap cells               55,113         not reached   54,721         53,467
========================  =============  ============  =============  =============

After repair, the overflow of step b0 lies in the centre band in line with
the pair-0 channel, at x = 122.3 um (7 edges, y = 75 to 88 um) and x = 125.1
um (4 edges), with 5 more edges at x = 89.8 to 98.3 um. Step b2 has 40 edges
on the columns at x = 78.9, 79.5 and 80.1 um beside the blockage (y = 44 to
86 um), which the east-west nets under the shares macro cross, as in trial
a5 of run pnr-3.0. It adds 21 edges at x = 111.4 um (y = 57 to 89 um), in
line with the west edge of the pair-0 channel, 7 at x = 103.5 um and keeps
10 at x = 122.3 um. Step b3 ends with 6 edges at x = 111.4 um, 5 at x =
130.3 to 130.8 um and 4 more elsewhere.

At 50% the region holds 31.9% against 37.4% around it. The logic east of
the macro is sparse (the strip between the blockage and the bank rows holds
27%), so the figure caps nothing there, and the cells in front of the
macro's pins come with the overflow beside the blockage. At 25% the region
holds 23.8%, about half the density around it, and the overflow is no
higher than step b0's. Each step ran once, with one seed.

4. Not checked
==============

No step was routed in detail or given the sign-off beyond the early run of
step b2 (taps, constraints). The 1.47 GHz grade, the fast corner and the
IR drop were not looked at. Step b3 was not run through the floorplan
check's test.
