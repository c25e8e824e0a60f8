..
   ============================================================================
   pnr-3.1.rst : layouts of release 3.1 at 625 ps
   ============================================================================

========================================================
Runs pnr-3.1-b1 to b5: the power recovery of release 3.1
========================================================

Release 3.0 closed 625 ps with the lanes' term stage (step a2 of run
pnr-3.0), which cost 8.70 mW at full load and 5,170 routed cells for 19.3 ps
of setup. Release 3.1 takes that power back with setup kept above the floor
of +10 ps. Each step was synthesized and laid out at 625 ps with the 1.6 GHz
constraints, scan flops, clock gates, OCV and uncertainty in, by ``make
pnr-final`` at 8 threads, and judged on the routed block: setup and hold by
``signoff run signoff/imb_1600.toml --only slack,electrical``, power by the
power check with the class split of run power-split-3.0.

1. Cause
========

The class split of release 3.0's routed block (run power-split-3.0) puts
10.17 mW of its 89.885 mW at full load at 1.6 GHz in the term registers,
each lag's two 13-bit terms with the carry and five flags, 2,048 flip-flops
behind 64 clock gates, and 14.05 mW in the lanes' clock subtrees that clock
them. Step a1 of run pnr-3.0, the same RTL without the term stage, missed
the floor by 5 ps, on the lane accumulators and the energy unit's select.
The accumulator loop then held two carries into its 19-bit adder: the
term's own and the pending +1 of a negated opener. Step b1 removes the term
stage and the opener register, loads the opener already negated, so that
the adder has one carry, and keeps the energy select of release 3.0
registered one read ahead. Reading still starts three cycles after the
close, so the update latency stays at 60 cycles at LAGS = 2 (run
tests-3.1). The change was reviewed before it landed (design review, rows
L1 to L3).

2. Steps
========

Steps b4 and b5 add, on step b1's netlist, the partial blockage of run
pnr-3.1-blockage at 25% and the M5 straps of run pnr-3.1-s1. The following
table gives each step's figures, with release 3.0 (step a6 of run pnr-3.0)
beside them. Power is at TT with the clocks of the 1.6 GHz grade.

===========================  =================  =================  =================  =================
Figure                       3.0 (a6)           b1                 b4                 b5
===========================  =================  =================  =================  =================
Change                       term stage         term stage         b1, blockage of    b4, VDD and VSS
                                                removed (710495e)  25% (fbcfd3f)      straps apart
                                                                                      (32fc77c)
Cells at synthesis           81,863             74,885             74,885             74,885
Placed setup                 −11.9 ps           −13.1 ps (a)       +2.3 ps            −16.1 ps
Routed (flow), setup / hold  +17.0 / +9.5 ps    +15.6 / +9.2 ps    +26.1 / +10.0 ps   +21.3 / +10.7 ps
Sign-off, setup / hold       +21.8 / +9.0 ps    +18.4 / +9.9 ps    +21.1 / +9.8 ps    +28.0 / +10.3 ps
Overflow, first / repaired   32 / 30 edges      18 / 16 edges      11 / 15 edges      13 / 9 edges
Router violations            0                  0                  0                  0
Routed cells                 97,687             88,734             89,610             88,603
Decap                        134.3 pF           156.6 pF           152.8 pF           154.3 pF
core_clk latest sink, slow   372.3 ps           not recorded       352.3 ps           343.4 ps
Full load                    89.885 mW          79.497 mW          80.098 mW          80.794 mW
Quarter load                 30.424 mW          27.077 mW          27.820 mW          27.976 mW
Idle                         5.460 mW           4.936 mW           5.286 mW           5.289 mW
Idle / quarter of full       6.07% / 33.85%     6.21% / 34.06%     6.60% / 34.73%     6.55% / 34.63%
===========================  =================  =================  =================  =================

(a) Step b0 of run pnr-3.1-blockage, the same netlist and flow at 4 threads.

At 1.47 GHz step b1 gives 73.199 mW at full load, 24.941 mW at quarter load
and 4.561 mW idle (6.23% and 34.07%). Step b4's figures at that grade are
those of run views-3.1 (release record).

Every step went on to detailed routing with its global route over the
release's gate of 5 edges (16, 15 and 9 after repair). The overflow lies a
track over capacity on single gcell columns of the M5 straps, the flow
gives a routed block in about six minutes, and the figures that decide the
release, routed power and setup at sign-off, exist only on the routed block
(design review, row P3). Each step routed with 0 violations, and each placed
within 5% of the period (−13.1, +2.3 and −16.1 ps).

The decap is the specification's capacitance of each decap cell times the
count of that cell in the routed DEF, which gives release 3.0's 134.3 pF on
its DEF. The latest sink is the flow's report of the final stage.

3. Where the saving came from
=============================

The following table gives the classes of the ingress and the lanes at full
load at 1.6 GHz, in release 3.0 and in step b4, the release's layout.

===============================  =========  =========  ========
Class                            3.0 (mW)   b4 (mW)    Change
===============================  =========  =========  ========
Ingress, port registers              3.222      2.699    −0.523
Ingress, feed registers              3.086      2.974    −0.112
Ingress, broadcast                   3.805      3.593    −0.212
Ingress, rest                        0.432      0.344    −0.088
Lanes, term registers               10.172          −   −10.172
Lanes, accumulators                 14.532     17.423    +2.891
Lanes, chip sequencer               12.205     12.499    +0.294
Lanes, sample copies                11.354     12.075    +0.721
Lanes, clock subtrees               14.050     11.107    −2.943
===============================  =========  =========  ========

The term registers and their share of the lanes' clock subtrees account
for 13.1 mW. The select, sign and adder logic that fed the term registers
now feeds the accumulators, which take 2.9 mW more, and the copies drive the
selects of both lags directly (+0.7 mW). The ingress loses 0.9 mW, mostly
in the sizing of the port registers' paths, which the registered gate
enables of release 3.0 left with slack. The ungated clock trunk takes 0.16
mW more than in release 3.0 (2.395 against 2.234 mW), and the rest of the
block is within 0.3 mW of it. Idle and the fixed part of quarter load barely
move, so both ratios rise: quarter load is 34.73% of full load against the
specification's 35% (design review, row L1).

4. Choice
=========

Step b5 was the first choice: it meets every power target with 4.6 mW to
spare at 1.6 GHz, keeps 28.0 ps of setup at sign-off and has the least
overflow, 9 edges after repair. The first clean build of it (a fresh clone
of commit 38eceb8, stopped) reproduced its placement byte for byte, and the
floorplan check failed it there and in the checkout: the blockage of 25% in
front of the shares macro holds 38.2% of its rows, with 41.1% around it,
more than 10 points over its figure. The straps change the global
placement (run pnr-3.1-s1 saw 427 iterations against 297 on step b1's
netlist), and in step b5 the placer filled the blockage nearly to the
density around it. Step b4, with release 3.0's straps, holds 23.8% there.

Release 3.1 is therefore step b4, and the straps go back to release 3.0's
places (commit b4cc0bf). Step b4 meets every power target at 1.6 GHz with
5.3 mW to spare, keeps 21.1 ps of setup at sign-off and routes with 0
violations, and its global route ends with 15 edges over capacity after
repair against the gate of 5, which stays open (pending list,
grt-overflow). The straps half a pitch apart remain the one attempt at the
overflow's cause: with the placement held they take 11 to 14 edges off
(run pnr-3.1-s1), and a way to keep the blockage's density with them was
not tried. Each step ran once, at one seed.

5. Not checked
==============

Step b1's latest clock sink was not recorded, since the report came with a
later commit. Steps b1 and b5 were not given the whole sign-off; step b4
was, in runs signoff-clean-3.1 and release-3.1.
