..
   ============================================================================
   route-fp16.rst : outline at 1.6:1 and the shares macro's new place
   ============================================================================

===================================================
Run route-fp16: outline at 1.6:1, shares macro west
===================================================

The frozen netlist of run route-rtl5 was laid out on a die of 284.472 x
180.360 um (1.577:1), because the outline script held the row count to 4
modulo 8 so that the flipped power banks could stand flush with the north
edge. The specification asks for 1.6:1. This record covers the fixed
outline, the shares macro's place that it forced, and the layout that
followed. Every attempt ran the flow from the floorplan to global routing on
the same netlist, at four threads in a scratch checkout of its own.

1. Outline
==========

The die is now 286.416 x 179.010 um (1.6000:1) and the core 282.096 x
174.690 um, 62.04% of it taken by the frozen netlist's cells and macros. The
flow settings hold these numbers (specification, section Area and outline).
A flipped power bank has its pin centres 0.060 um below its upper edge, on
the M4 tracks (0.048 um pitch) only when the bank's lower edge lies 0.024
um above a multiple of the pitch. With 647 rows the banks therefore stand
0.042 um below the core edge, and the narrow strip above them is blocked.

The centre band between the bank rows shrinks from 50.04 to 48.65 um, which
leaves the 46.8 um shares macro a gap of 1.85 um where it had 3.17 um.

2. Attempts at global route
===========================

The following table gives each attempt's global route: the gcell edges over
capacity (each by one track), the total wire length and the worst setup
slack after the global route's repair.

====  ==============================================  ========  ===========  ==========
Run   Floorplan                                       Overflow  Wire (mm)    Slack (ps)
====  ==============================================  ========  ===========  ==========
A     Shares macro between the bank rows, as before   23        1,229.7      +1.5
B     Shares macro 14 um west of the bank rows, at    8         1,178.5      -14.4
      mid height, pins east; equal band heights
B2    As B, bands of equal free area                  15        1,207.4      +6.4
B3    As B2, the field context fenced by the pins     56        1,196.0      +4.3
B4    As B2, 20 um from the banks, top 6.5 um under   20        1,269.2      -21.3
      mid height
B5    As B2, 20 um from the banks                     32        1,238.7      -26.3
B6    As B2, 36 um from the banks                     14        1,189.3      -3.8
B7    As B2, logic at half density before the         4         1,207.5      +1.8
      macro's pins and under its south-east corner
====  ==============================================  ========  ===========  ==========

Run A confirms the wall: with the gap at 1.85 um the overflow rose from 8 to
23 edges. Out of the centre band, the shares macro leaves the band and its
west mouth open, and its 256-bit read and write buses face the update
engine across the spine. Its reads had 254 ps of slack and its writes 66 ps
on the layout of run route-rtl5, so the longer wires can be afforded.

In run B the lane bands kept equal heights, and the bands of chains 1 and 2,
which the macro crosses, filled to 65 to 76% in 20 um bins against 55% for
the others. The worst path, s_axis_tvalid to the field context's clock gate
(270 ps of input budget and a gate clocked early in the tree), missed by
14.4 ps. Bands of equal free area (run B2, 38.9, 48.3, 48.6 and 38.9 um from
north to south) met timing. Its overflow sat at the macro's east face (x = 79
to 80 um), where the pins take every M4 track, and under its south-east
corner, where the lanes of chain 2 pass towards the spine.

Fencing the field context by the control pins (B3) crowded the band edge.
More room between the macro and the banks (B4 to B6) lengthened the update
engine's paths and did not clear the pins. Thinning the logic there to half
density (B7) left 4 edges, 2 on M2 and 2 on M4: two under the macro's
south-east corner (x = 73.5 um, y = 50 and 59 um), one at the centre band's
west mouth (x = 89.5 um, y = 68.4 um) and one in the channel of pair 0
(x = 111.2 um, y = 77.5 um).

3. Routed layout
================

Run B7's floorplan was committed and rebuilt in the main checkout at eight
threads, where the global route gave the same 4 edges and +1.8 ps. The
detailed router ended with no violation. The flow's final report read +7.6
ps of setup and +10.1 ps of hold, so the ECO stage kept the routed database
as it was.

4. Sign-off
===========

The whole sign-off run (``make signoff-run SIGNOFF_ARGS=--record``, that is
``signoff run signoff/imb.toml -j 8 --record``) on this layout ended with
SIGNOFF PASS, 28 checks passed, the locked die-area goal among them. Its
console output is in ``runs/reports/signoff-route-fp16.txt``. The following
table gives the recorded figures that moved against run route-rtl5.

=====================  ==============  ==============  ========
Figure                 route-rtl5      route-fp16      Change
=====================  ==============  ==============  ========
Die area (um2)         51,307.4        51,271.3        -0.07%
Core area (um2)        49,318.0        49,279.4        -0.08%
Cell area (um2)        14,652          14,555.4        -0.66%
Wire length (um)       1,025,890       1,004,730       -2.06%
Power (mW)             166.79          165.95          -0.50%
Setup slack (ps)       +12.2           +14.1           +0.28% of the period
Hold slack (ps)        +8.5            +9.7            +0.18% of the period
=====================  ==============  ==============  ========

Only the wire length moved by more than 2%. The shares macro left the
centre band, so the update engine no longer reaches pair 3 and the egress
over the macro, and its 256-bit buses now run across the spine; the global
route's estimate fell by 1.8% in the same way (1,207.5 against 1,229.7 mm
for the macro in the centre band, run A). The file ``runs/signoff.csv`` is
renewed with this run's figures.

Further figures of this run: the static drop is 1.23% on VDD and 1.08% on
VSS against 2.5%, both at SINR bank 7. The core_clk tree arrives at 317 ps
at the slow corner with 28.3 ps of skew, and the port registers lie within
14.9 ps of their mean. Hold at the fast corner is +9.7 ps in both modes.
The DRC deck ran on 105 of the die's 522 windows, and
``runs/drc-seeds.rst`` gives the further draws.

The own checks (``make own-checks``) passed on this layout: floorplan check
(66.1% placed utilization, die 1.6000:1), 98.8% of the flip-flops behind
clock gates, 9.0% SLVT cells, 5.20% idle and 34.71% quarter load against
full load, 16 scan chains of 1,378 and 1,379 flip-flops shifted, the
four-state reset run, and both clock trees within bounds at the three
corners. Every check failed on its bad input. Quarter load lies 0.29 points
under its limit, against 1.03 points on run route-rtl5. Quarter load rose
from 25.205 to 25.249 mW and full load fell from 74.194 to 72.752 mW; which
nets account for the fall at full load was not traced.
