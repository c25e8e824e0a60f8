..
   ============================================================================
   route-2.0.rst : layout of release 2.0 with spare cells and decap
   ============================================================================

===================================================
Run route-2.0: spare cells, decap and timing again
===================================================

Release 2.0 builds release 1.2's function from its own sources (the floor in
``rtl/imb_update.sv``) in one pass of the layout flow, with spare-cell
clusters placed before global placement and decap cells placed before
global routing (specification, sections 8.4, 8.5 and 11.5). Synthesis gives
the same 75,969 cells as release 1.2's resynthesized copy, byte for byte.
The outline, macro places, pins, grid, clock structure and chains are those
of release 1.1. Each run below is one pass of ``make pnr-final`` from the
netlist, judged by the flow's timing after its ECO stage, and the sign-off's
timing on the two that could be kept.

1. Runs
=======

The following table gives the runs in the order they were made. Decap is
given by its settings (um beside a clock cell and rows above and below it,
um beside an accumulator, rows and um at the macro edges) and by the
capacitance placed, at TT and 0.7 V. Setup and hold are the flow's after
its ECO stage, and overflow is the global route's.

====================  =======================  =========  =========  ========  ========  ============
Run                   Decap settings           Decap      Setup      Hold      Overflow  Sign-off
                                                          (ps)       (ps)      (edges)   setup (ps)
====================  =======================  =========  =========  ========  ========  ============
route-2.0-base        none, no spares          none       −1.2       +10.4     14
route-2.0-spares      1.2 / 0, 0.6, 4 / 1.2    21.5 pF    −3.1       +10.1     13        −6.7
route-2.0-decap3      3.0 / 1, 1.2, 8 / 2.4    67.1 pF    −1.9       +9.5      15
route-2.0-margin      1.2 / 0, 0.6, 4 / 1.2    21.9 pF    +3.3       +7.0      2         −0.04
route-2.0             5.0 / 2, 2.4, 12 / 4.0   121.7 pF   +8.4       +9.1      5         +6.6
route-2.0-margin25    5.0 / 2, 2.4, 12 / 4.0   119.5 pF   −5.4       +5.9      8
====================  =======================  =========  =========  ========  ========  ============

Runs route-2.0-margin, route-2.0 and route-2.0-margin25 repair setup to a
margin of 15 ps, 15 ps and 25 ps in the flow (``SETUP_SLACK_MARGIN``), the
others to 0. Every run ended detailed routing with no violation. Run
route-2.0 was made at 6 threads and again at the flow's 8 threads, with the
same routed DEF (MD5 fac21b6799b3761beaef1c4c63e4155b).

The picture shows run route-2.0's cells with the spare clusters outlined in
red and the decap cells in green (``make runs/route-2.0-plan.png``). The
decap fills the lane region, where the clock cells and accumulators stand
close together, and lines the macros and the pin channels.

.. image:: route-2.0-plan.png
   :width: 600

2. What decided
===============

Spares and decap cost no routing: the clusters and decap cells block M1
only, which carries no signal route, and the global route overflowed on 2
to 15 edges whatever the amount of decap, as it did without either (14). The
amount of decap was therefore raised until the free area near the clock
cells, the accumulators and the macro edges was taken, which left 9% of the
core free for the repairs after global and detailed routing.

Timing decided the margin. Sign-off read the worst setup path 3.6 ps worse
than the flow in run route-2.0-spares, on a port path, so the flow now
repairs setup to 15 ps. A margin of 25 ps made the repair after global
routing add so many cells that the next placement lost more than it gained
(run route-2.0-margin25).

3. Sign-off of the kept layout
==============================

A whole sign-off run on run route-2.0's layout (run signoff-2.0-first)
passed every check but record, whose figures were those of release 1.2.
The following table sets its figures beside release 1.2's.

==================================  ==============  ==============
Figure                              Release 1.2     Release 2.0
==================================  ==============  ==============
Setup, func, slow                   +8.6 ps         +6.6 ps
Hold, func, fast                    +9.7 ps         +10.1 ps
Setup, shift, slow                  +296.2 ps       +281.1 ps
IR drop                             1.23%           1.29%
Utilization (cells, taps, macros)   67.6%           67.7%
Router and DRC violations           0 and 0         0 and 0
Global-route overflow               6 edges         5 edges
==================================  ==============  ==============

The worst setup paths are, as in every release, the stream valid into the
enables of the ingress clock gates (the port gates of groups 0, 1, 2 and 7
and the context gate, +6.6 to +13.7 ps). The gates' clock arrives 119.6 ps
before the port's reference register, so the 270 ps input budget leaves
them 227 ps, less the gate's 64 ps of setup. Release 1.1's layout spent 143
ps of it in ten cells, release 2.0's 179 ps in seven, of which the port
buffer and its first repeater take 62 ps to cross from the west edge to the
spine. That is the 2.0 ps given away against release 1.2. The path is
placed anew in each full run, and the flow's 15 ps margin already repairs
it as far as repair went.

4. Unchecked
============

The decap's effect on the supply was not analysed, since the sign-off's
drop check is static (pending item decap-droop). Sign-off timing was run
on three of the six layouts only.
