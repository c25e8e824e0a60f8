..
   ============================================================================
   pnr-3.2.rst : the layout of release 3.2 at 625 ps
   ============================================================================

==============================================
Run pnr-3.2: release 3.2 laid out at 625 ps
==============================================

Release 3.2 adds one flip-flop and one gate to the update engine's clear
sequence (run tests-3.2). The block was laid out anew from the committed
sources by ``make pnr-final`` at 8 threads, with release 3.1's floorplan,
blockage, grid and flow settings, and judged on the routed block by
``signoff run signoff/imb_1600.toml --only slack,electrical`` and the own
checks. A metal-only ECO on release 3.1's routed database was the other way
(integration notes, section Release 2.1). It was not taken, because the new
run is rebuilt by the same one command as every other result and keeps the
flow's own checks, where an ECO on spare cells needs the base layout rebuilt
from release 3.1's sources and a stage of its own.

The flow gives the same routed DEF at a fixed thread count: MD5
3d8d23558ed192925f00011ba2e7a447 in the checkout and in the fresh clone of
run signoff-clean-3.2. Release 3.1 rebuilt at f2041b9 on this machine gave
its own MD5 again, 362abbe1e257dfa3b4b2a8226e098b33 (run rebuild-3.1).

1. Results
==========

The following table sets the layout beside release 3.1's (step b4 of run
pnr-3.1). Power is at TT with the clocks of the 1.6 GHz grade, from the power
check of run signoff-clean-3.2.

===========================  =======================  =======================
Figure                       3.1 (pnr-3.1-b4)         3.2
===========================  =======================  =======================
Registers at synthesis       22,002                   22,003
Placed setup                 +2.3 ps                  −72.1 ps
Routed (flow), setup / hold  +26.1 / +10.0 ps         +16.4 / +9.9 ps
Sign-off, setup / hold       +21.1 / +9.8 ps          +17.2 / +8.1 ps
Overflow, first / repaired   11 / 15 edges            30 / 30 edges
Router violations            0                        0
Routed cells                 89,610                   89,028
Decap                        152.8 pF (9,789 um²)     150.1 pF (9,650 um²)
Blockage density, placed     23.8% (42.7% around)     20.0% (38.6% around)
Latest sink, flow, slow      351.9 / 346.4 ps         345.3 / 342.0 ps
(core / cfg)
Full / quarter / idle        80.098 / 27.820 /        81.447 / 28.464 /
                             5.286 mW                 5.366 mW
Quarter / full load          34.73%                   34.95%
===========================  =======================  =======================

Every figure of the specification is met (release record). The netlist
differs from release 3.1's in one register and one gate, yet global
placement starts from a different solution and ends with another
placement everywhere. The placed worst path, −72.1 ps from
``u_energy.select_pair[1]`` to ``u_energy.select_snapshot[0][26]``, lies in
the energy unit, far from the change, and the repairs after placement, the
tree and global routing closed it.

2. What the new placement cost
==============================

Full load rose by 1.349 mW at 1.6 GHz, and quarter load by 0.644 mW. Of the
rise at full load, 0.639 mW is in the ingress, whose port registers hold
2,105 cells against 1,834 (+0.256 mW) and whose broadcast holds 902 against
869 (+0.365 mW), and 0.299 mW is in the lanes' gated clock subtrees. The
lanes' accumulators add 0.380 mW. These are repair buffers and wires of the
new placement, not the change, which adds one flip-flop on the clock and
one gate.

The quarter-load ratio rose from 34.73% to 34.95% at 1.6 GHz and to 34.96%
at 1.47 GHz, under the specification's limit of 35% by 0.05 and 0.04
points, and the power check's bound on idle plus N of 13.33% is met at
13.26% and 13.28%. The margins now rest on the placement, which a one-gate
change moved by 0.22 points (pending item quarter-target).

The overflow is back at release 3.0's count. 17 of the 30 edges lie in one
gcell column at x = 122.0 um (y = 68 to 87 um), in line with the channel of
lane pair 0 in the centre band, where step b0 of run pnr-3.1-blockage had 7.
The rest lie at x = 108.3 um (3), beside the blockage at x = 78.7 to 79.8 um
(5), at x = 171.0 um (2) and at x = 114.0 um (1). Each is one or two tracks
over capacity on a column of the M5 straps, as in release 3.1, and detailed
routing ends with 0 violations (pending item grt-overflow). No attempt was
made on the overflow in this release.
