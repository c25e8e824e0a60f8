..
   ============================================================================
   pnr-3.1-straps.rst : M5 straps half a pitch apart on the 3.1 candidate
   ============================================================================

=====================================================
Run pnr-3.1-s1: VDD and VSS straps half a pitch apart
=====================================================

Run pnr-3.1-b1 is the layout of the release 3.1 candidate netlist (lanes
without the term stage) with release 3.0's flow. Its global route misses the
release's gate of 5 edges of overflow, release 2.0's figure. Run pnr-3.1-s1
changes one line of ``flow/pdn.tcl`` and is rebuilt from the floorplan on
the same netlist. Both were run with ``make pnr-final PNR_THREADS=4``. The
rebuild of run pnr-3.1-b1 at 4 threads gave the routed DEF of its first
build at 8 threads, byte for byte (MD5 1b5f1474...).

1. Cause
========

In run pnr-3.1-b1 the first global route ends with 18 edges over their
adjusted capacity, each by one track, and repair leaves 16. They lie on
single gcell columns (0.57 um wide), and the report lists a gcell once when
it is over on two layers. Its worst lines are these::

  comment: capacity:11 usage:13 congestion:2
  bbox = (121.9800, 79.8000) - (122.5500, 80.3700) on Layer -
  comment: capacity:16 usage:18 congestion:2
  bbox = (121.9800, 82.0800) - (122.5500, 82.6500) on Layer -

The columns have moved from release 3.0's (x = 70.7 and 73.5 um below the
shares macro, x = 103.2 um at the centre band's west mouth) to the centre
band under the pin channel of banks 0 and 1 and to the west mouth, and
they are again columns of the core's M5 straps. In the grid of release 3.0, each
VSS strap has its VDD strap 0.192 um east of it, so the two fall on one
gcell edge. Each strap has a stack of vias down to every M2 rail
of its own net, and the stack's M4 landing pad (0.104 × 0.024 um) takes a
horizontal M4 track. The pair thus takes an M4 track at every rail, two in
each gcell, on the edge between them. Of the 15 gcells that the first
route's report lists, 12 hold the stacks of both nets of one strap pair,
and after repair 13 of 16. The others lie at the straps' ends below bank 1
and on a vertical edge beside bank 0.

The following table gives the columns of run pnr-3.1-b1.

==================  ==================  ==================  ==========================
Column x (um)       Straps (um)         First route         After repair
==================  ==================  ==================  ==========================
121.98 to 122.55    VSS 122.46,         9, y = 79.8 to      7, y = 75.2 to 87.8
                    VDD 122.65          87.8
124.83 to 125.40    VSS 125.16,         3, y = 89.5 to      4, y = 89.5 to 92.3
                    VDD 125.35          92.3
89.49 to 90.06      VSS 90.06,          2, y = 68.4 to      2, y = 70.7 to 74.7
                    VDD 90.25           70.7
92.34, 95.19 and    pairs at 92.76,     none                one each, y = 73.5 to 77.5
98.04               95.46, 98.16
92.91 (vertical)    none                1, y = 92.3         none
==================  ==================  ==================  ==========================

2. Change
=========

The core grid's M5 straps keep their width (0.120 um), pitch (2.70 um) and
offset, and the spacing between the VDD and VSS straps of a set rises from
0.072 to 1.230 um, so the VDD straps stand half a pitch (1.35 um) east of
the VSS straps. A gcell column then holds the stacks of one net only,
which take an M4 track at every other rail. The counts of straps, stacked
vias and M5 to M6 vias stay within 1.5% (18,600 VDD stacks against 18,694),
and the macro grid, rails, upper layers, pins, outline, macro places, decap
rules and spare clusters are unchanged. The floorplan check passes on the
placed block.

3. Results
==========

The following table compares the two runs. Setup and hold are the flow's
own (``final_timing.rpt``), and the drop is that of ``signoff run --only
ir,grid`` at both grades, whose macro power rests on the kit's SRAM models
and is an estimate.

=================================  =====================  =====================
Figure                             pnr-3.1-b1             pnr-3.1-s1
=================================  =====================  =====================
M5 spacing, VDD from VSS           0.072 um (0.192 um     1.230 um (1.35 um
                                   centre to centre)      centre to centre)
Overflow, first route              18 edges               11 edges
Overflow after timing repair /     16 / 16 edges          13 / 11 edges
power recovery
Router violations                  0                      0
Setup / hold (flow)                +15.6 / +9.2 ps        +19.8 / +9.7 ps
Routed cells                       88,734                 90,011
Hold buffers / clock cells         4,136 / 1,829          4,203 / 1,957
Global placement HPWL              930,302 um             1,009,388 um
Global route wire length           1,205,540 um           1,280,099 um
Decap                              55,113 cells,          52,788 cells,
                                   156.6 pF               147.0 pF
Drop VDD / VSS, 1.6 GHz            1.34 / 1.40%           1.34 / 1.18%
Drop VDD / VSS, 1.47 GHz           1.23 / 1.28%           1.23 / 1.08%
Cell power of the drop check,      56.4 / 52.0 mW         59.6 / 54.8 mW
1.6 / 1.47 GHz
Grid check                         pass                   pass
Routed DEF, MD5                    1b5f1474...            94908196...
=================================  =====================  =====================

The worst drop of VSS was at a delay cell of ``cfg_clk`` near the north
pins (91.8, 176.6 um) in run pnr-3.1-b1, and is at SINR bank 7 in run
pnr-3.1-s1, where VDD's worst lies in both runs. The decap figure is taken
from the specification's table of cell capacitances.

The following table gives the columns of run pnr-3.1-s1, after repair as
in the report after power recovery, from which detailed routing starts. Each
gcell holds the stacks of one net, but one above the end of the VSS strap
at x = 73.86 um below the shares macro, which holds none.

==================  ==================  ==================  ==========================
Column x (um)       Straps (um)         First route         After repair
==================  ==================  ==================  ==========================
72.96 to 74.67      VSS 73.86,          9, y = 49.0 to      7, y = 47.9 to 60.4
                    VDD 75.21           65.0
103.17              VSS 103.56          1, y = 69.5         none
132.81              VSS 133.26          1, y = 83.2         none
121.98              VSS 122.46          none                1, y = 77.5
143.64              VSS 144.06          none                1, y = 70.7
21.09               VDD 21.21           none                1, y = 66.7, one layer
==================  ==================  ==================  ==========================

4. Grid and placement apart
===========================

The global placement sees the grid, and in run pnr-3.1-s1 it took 427
iterations where run pnr-3.1-b1 took 297, with 8.5% more wire. To tell the
grid's share from the placement's, the grid of each run's clock tree
database was replaced by the other grid and the global route stage alone was
run on it, at 4 threads. The following table gives the overflow at the first
route and after repair.

=====================  =====================  =====================
Grid                   Placement of b1        Placement of s1
=====================  =====================  =====================
Straps 0.192 um apart  18 / 16 edges (b1)     23 / 25 edges
Straps 1.35 um apart   5 / 5 edges            11 / 11 edges (s1)
=====================  =====================  =====================

On either placement the wider spacing takes 11 to 14 edges off, and on
run pnr-3.1-b1's placement it meets the gate of 5 edges. The placement that
the new grid gives in the flow is the worse of the two for routing. It
costs 6 edges against the gate, and against run pnr-3.1-b1 it has 8.5% more
wire, 3.1 mW more cell power at 1.6 GHz (5.5%) and 9.6 pF less decap.

5. Choice
=========

Run pnr-3.1-s1's grid is kept. It lowers the overflow from 16 to 11 edges
with the drop, the grid check, the router and setup and hold no worse, but
misses the gate of 5 edges, which stays open in the pending list.

6. Not checked
==============

Run pnr-3.1-s1 was given the drop and grid checks alone, not the whole
sign-off (slack, electrical, routing, DRC, LVS and the power check). The
cell power above is that of the drop check's workload run, not the power
report's. The runs of section 4 stop after global routing. Each grid was
placed once, so how far the overflow of the flow moves with the placement
is known from these two placements only.
