..
   ============================================================================
   pnr-3.0.rst : layouts of release 3.0 at 625 ps
   ============================================================================

===============================================
Runs pnr-3.0-a0 to a7: the 1.6 GHz layout steps
===============================================

Each step was synthesized and laid out at 625 ps with the 1.6 GHz
constraints, scan flops, clock gates, OCV and uncertainty in. Step a0 was
judged at placement and global route, steps a1 to a5 by the flow's own
figures of every stage, since the flow runs whole in about five minutes.
The routed blocks of steps a0 to a2 were then timed by ``signoff run
signoff/imb_1600.toml --only slack,electrical``, and step a4's by the whole
sign-off (run signoff-3.0-a4).
Steps a0 to a2 keep release 2.1's pins, outline, floorplan, spare clusters
and decap settings; steps a3 to a5 are the layout trials of section 4 on
step a2's netlist. The flow repeats exactly at 8 threads: the rebuild of step
a2 in another checkout gave the same netlist and routed DEF (MD5
fa787170...).

1. Steps
========

The following table gives each step's RTL and its figures.

===========================  ===================  ====================  ====================
Figure                       a0                   a1                    a2
===========================  ===================  ====================  ====================
RTL                          release 2.1 folded   a0 and registered     a1, the lanes' term
                             in (5aaf1eb)         gate enables,         stage and the
                                                  ``held_clear`` flop   energy select ahead
                                                  (8dab7ce)             (cade641)
Cells at synthesis           77,379               78,666                81,863
Placed setup, ideal clocks   −56.9 ps             not judged            not judged
After the tree               −52.4 ps             not judged            not judged
Global route, setup          −38.5 ps, 59 ends    not judged            not judged
Global route overflow        5 edges              not recorded          25 edges
Routed (flow), setup / hold  −25.6 / +9.2 ps      +10.5 / +7.9 ps       +17.9 / +9.9 ps
Sign-off, setup / hold       −31.6 / +9.7 ps      +5.1 / +9.8 ps        +24.4 / +10.0 ps
Failing endpoints            9 of 46,933          0                     0
Routed cells, utilization    92,720, 68%          92,021, 68%           97,191, 71%
Idle / quarter of full load  not measured         6.77% / 34.39%        5.80% / 33.59%
Full load at 1.6 GHz         not measured         80.841 mW             89.545 mW
Update latency, LAGS = 2     59                   59                    60
===========================  ===================  ====================  ====================

Placed timing of step a0 was −56.9 ps, 9.1% of the period, which is above
the gate of about 5% that the release sets for detailed routing. It was
routed anyway, to learn from the sign-off which register classes miss on a
routed block; that broke the gate, and is listed here as such. Its global
route had 5 edges of overflow, release 2.0's figure. The listing of its
classes (run timing-2.1-625) showed that only the clock gates of the
ingress missed at sign-off. Steps a1 and a2 were judged on the routed block,
since the flow gives every stage in about five minutes; their placed timing
was not recorded. Step a2's global route ends with 25 edges of overflow (29
before the router's repair), above release 2.0's 5 edges, at x 70 to 74 um,
y 44 to 61 um (below the shares macro) and at x 103 um, y 67 to 90 um (the
west mouth of the centre band).

2. Worst paths
==============

Step a0 fails on nine clock-gate enables of the ingress, from
``s_axis_tuser[0]`` (input delay 248 ps) to
``u_ingress.g_group[1].u_port_gate.u_icg/ENA`` at −31.6 ps and to
``u_ingress.u_context_gate.u_icg/ENA`` at −30.4 ps. The gates' clock pins sit
about 115 ps ahead of the mean clock arrival that the budget counts from.
Step a1 opens those gates on registered terms, with the beat's load as a hold
select behind them, and takes ``held_clear`` from a flip-flop. Its worst
paths are then the lane accumulators and the energy unit's select, at +5.1
ps. Step a2 splits the lane accumulation and registers the select one read
ahead, and setup rises to +24.4 ps.

3. Choice
=========

Step a2's RTL is release 3.0's. It follows the plan's split of the lane
accumulation, keeps 24 ps of setup at sign-off against 5 ps, and gives the
lower ratios of idle and quarter load, because the lanes' extra registers
scale with the enabled lanes. It costs one cycle of latency (60 at LAGS =
2), 5,170 routed cells and 8.7 mW at full load (+10.8%).

Step a1's ingress change clocks the 384 port flip-flops, the field context
and the beat counter in each idle cycle while ready is high. That raised
idle from release 2.1's 4.63% to 6.77% of full load, against a limit of
15%. No other grouping of the idle gates was tried.

4. Overflow and decap on step a2's netlist
==========================================

Step a2 placed 39,955 decap cells, 6,725 um² and 103.4 pF, less than
release 2.0's 121.7 pF (7,847 um²), which the release must keep, and its
global route overflows on 25 edges. The overflow lies on single columns of
gcells, each a track or two over its horizontal capacity: x = 70.7 and
73.5 um from y = 43 to 65 um, below the shares macro, and x = 103.2 um
from y = 62 to 88 um, the centre band's west mouth. These are columns of
the M5 straps (2.70 um pitch), whose stacked vias down to the M2 rails take
horizontal tracks on M2 and M4 in every row, where the flow of nets from
the lanes to the spine and into the centre band is densest. Release 2.0's
five edges lay on the same columns. Three trials followed, all at 8
threads on step a2's netlist.

====================  =====================  ====================  ====================
Figure                a3                     a4                    a5
====================  =====================  ====================  ====================
Change from a2        two blockages of       decap places wider    a4, and half rows
                      50% density below      (8.0 um and 3 rows,   kept under the
                      the shares macro and   4.0 um, 16 rows and   blockages of 50%,
                      at the west mouth      6.0 um)               with a3's two added
Decap, area and pF    6,219 um²              8,654 um², 134.1 pF   8,706 um²
Overflow, first and   14 edges at the end    32 and 33 edges       42 and 74 edges
after repair          (x = 65 and 122 um)
Placed setup          not recorded           −11.9 ps (1.9%)       not recorded
After the tree, GRT   not recorded           +2.7, +9.0 ps         not recorded
Routed (flow), setup  +15.3 ps               +17.6 / +9.8 ps       +17.3 / +7.1 ps
/ hold
Detailed route        not recorded           0 violations          not recorded
====================  =====================  ====================  ====================

Trial a3 moved the overflow beside its blockages, which hold no cells at
all: the floorplan's tapcell step cuts the rows under every blockage that is
not soft, partial ones included. The blockage of 50% east of the shares
macro, in the floorplan since release 2.0, holds no cells for the same
reason, and the specification's intent of logic thinned to half there is
not met. Trial a5 kept every other row under such blockages, so that they
hold half the logic, and the overflow moved to the east edge of the area
below the shares macro (x = 78.7 um, 22 edges) and to x = 122.0 um, and
doubled after repair. Trial a4 widened the decap places alone and meets
release 2.0's decap figure; the decap adds 5 edges to step a2's overflow at
the first global route (27 to 32) and 8 after repair (25 to 33), on the
same columns. Its change is kept, and a3 and
a5 are not.

Step a4 then failed the own clock check, which the whole sign-off of the
step (run signoff-3.0-a4, every check passing but the record) does not
make: the shares macro's clock pin arrives at 381.5 ps at the slow corner,
over the bound of 380 ps on every sink, and power bank 0's at 372.1 ps,
against a mean of 350.4 ps over the flip-flops, whose latest is 364.0 ps.
The flow clocks each macro from the level of the tree that gives its own
paths the least hold shortfall while their setup slack stays over 10 ps.
For the shares macro two levels had no shortfall, and the later one, 28 ps
after the mean in the placement estimate, was kept. Step a6 takes a level
more than 20 ps after the mean only when no level up does: the shares
macro moves one level up (2 ps before the mean in the estimate), and the
other 16 macros keep their levels.

======================  =====================  =====================
Figure                  a4                     a6
======================  =====================  =====================
core_clk, slow: latest  381.5 ps (shares       372.3 ps
sink                    macro), fail
core_clk, slow: mean /  350.4 / 52.8 ps        350.9 / 43.6 ps
skew
core_clk, fast          238.1 / 40.2 ps        230.7 / 32.7 ps
Placed setup / after    −11.9 / +2.7 / +9.0    −11.9 / +2.0 / +4.2
the tree / GRT          ps                     ps
Overflow, first and     32 and 33 edges        32 and 30 edges
after repair
Routed (flow), setup /  +17.6 / +9.8 ps        +17.0 / +9.5 ps
hold
Decap                   134.1 pF               134.3 pF
Detailed route          0 violations           0 violations
Routed DEF, MD5         a28fa80f...            1fe696fe...
======================  =====================  =====================

Release 3.0 is therefore step a6: detailed routing started with 30 edges of
overflow, against the release's gate of release 2.0's 5 edges, and ended
with 0 violations. The worst paths of step a6 at 1.6 GHz are in the record
``runs/worst-paths-3.0-1600.rst``: the 20 worst setup paths have +21.8 to
+27.8 ps, in the energy unit's squares and sums and at the update and
sample port budgets, where release 2.1's worst paths at 625 ps were the
ingress gate enables at −31.6 ps (step a0). The layout picture of step a6
is ``doc/imb_layout.png``. The miss stays open in the pending list (grt-overflow).
The flow's placement stage was within the gate of about 5% of the period.
A lane floorplan that takes fewer nets round the shares macro was not tried;
a grid with fewer stacked vias at the M5 straps was tried after the release,
as step a7 below.

Step a7: half the M5 straps
---------------------------

Step a7 ran after the release, at d4d2703 with one line of
``flow/pdn.tcl`` changed: the core grid's M5 straps at a pitch of 5.40 um
in place of 2.70 um, so that half the stacked vias from M5 down to the M2
rails take no horizontal tracks. The macros' own M5 straps were left at
2.70 um. It ran with ``make pnr-final`` at 8 threads in a build folder of
its own, beside a rebuild of step a6 at d4d2703 with an empty build folder
on a replaced machine, whose routed DEF has the MD5 1fe696fe... again. The
drop was measured by ``signoff run signoff/imb_1600.toml --only ir`` on
step a7's routed block, at the 1.6 GHz macro power.

======================  =====================  =====================
Figure                  a6                     a7
======================  =====================  =====================
Overflow, first and     32 and 30 edges        20 and 26 edges
after repair
Overflow columns after  13 edges at x = 70.7   13 edges at x = 73.53
repair                  and 73.5 um (below     um (12 from y = 48 to
                        the shares macro), 13  66 um), 7 at x =
                        at x = 100.3 and       111.15 um (y = 66 to 78
                        103.2 um (west         um), 4 more along y =
                        mouth), 4 single       111.7 um, 2 near (108,
                                               90) um
Routed (flow), setup /  +17.0 / +9.5 ps        +19.9 / +10.0 ps
hold
Routed cells            97,687                 97,370
Decap                   49,623 cells,          49,325 cells,
                        134.3 pF               133.6 pF
Detailed route          0 violations           0 violations
IR drop VDD / VSS,      1.34 / 1.18%           1.78 / 1.68%
1.6 GHz                 (signoff-clean-3.0)    (pnr-3.0-a7)
Routed DEF, MD5         1fe696fe...            15e54ec0...
======================  =====================  =====================

Half the M5 straps took 12 edges off the first global route and cleared the
west mouth's columns, but repair brought the overflow back to 26 edges,
mostly on the column below the shares macro at x = 73.53 um and on the
column at x = 111.15 um, which held one edge in step a6. The drop rose by a
third on VDD and by two fifths on VSS, still under the limit of 2.5%. Step a7 misses the
gate of 5 edges too and changes the power grid, so it was not adopted;
release 3.0 stays step a6.

5. Other sizes
==============

At LAGS = 5, synthesis at 625 ps gives 133,696 cells (``make synth LAGS=5
SYNTH_DIR=build/synth-lags5``), under the ceiling of 164,000, and the
workload run of the bench on a copy of the RTL at LAGS = 5 with its case
generated for that size gives 62 cycles of update latency (``make
lags-latency``), within 64.

6. Not checked
==============

Steps a0 and a1 were not given the whole sign-off, and no power was measured
for step a0. The latency at LAGS = 3 and 4 is derived from CLOSE_BEAT, not
measured.
