..
   ============================================================================
   route-clock-tree.rst : clock tree, SRAM clocks and hold repair
   ============================================================================

==========================================
Clock tree, SRAM clocks and hold repair
==========================================

The clock tree stage builds both trees on the LAGS 2 placement, hangs the
17 SRAM clock pins on the core_clk register tree, reads the constraints
again so that the port budgets follow the tree, and repairs setup and hold
at both corners with a hold margin of 10 ps. The first tree and the trials
used the LAGS 2 netlist before the ``upd_ready`` fix (73,826 cells); the
flow's figures are those of the current LAGS 2 netlist (synth-lags2-rtl2).

1. First tree
=============

With the tree builder's own choice of cells and the SRAM pins hung straight
on their leaf nets, the trees came out late and the hold repair added 13,103
buffers (18% of the cells)::

    [INFO CTS-0901]  Latency 389.5 - 420.5 ps, skew 30.9 ps   (core_clk)
    [INFO CTS-0901]  Latency 354.7 - 382.5 ps, skew 27.8 ps   (cfg_clk)
    [INFO RSZ-0032] Inserted 13103 hold buffers.

The hold shortfall before repair (ends under the 10 ps margin, summed) fell
into three groups, read on an LVT tree.

=============================  ========  ===============  ==================================
Ends                           Failing   Shortfall (ps)   Cause
=============================  ========  ===============  ==================================
Register D, across clocks      1,793     52,129           cfg_clk tree 71 ps earlier
Scan inputs (SI)               2,679     14,653           chain neighbours on other leaves
SRAM inputs                    1,521     34,274           50 ps macro hold, local drivers
=============================  ========  ===============  ==================================

2. Fixes
========

The tree uses SLVT buffers (BUFx4f to BUFx24). RVT cells gave 390 to 420 ps
and LVT ones 305 to 336 ps; SLVT gives 255 to 276 ps, and its 1,500 buffers
leak under 0.2 mW at TT. The cfg_clk tree gets buffers at its root until its
mean arrival meets that of core_clk, since the two clocks are timed edge to
edge.

Each SRAM gets a buffer of its own (BUFx4, 0.5 fF input) on the input net of
the nearest ungated leaf buffer or one to three levels above it. The level
is chosen by the macro's own paths: least hold shortfall at its inputs while
its input and read setup slack stays over 10 ps, and its clock no earlier
than 30 ps before the registers' mean. A stronger tap buffer (BUFx12f,
2.3 fF) saved another 1,000 hold buffers but loaded the upper tree nets and
raised the register skew from 35 to 58 ps. Without the 30 ps bound the taps
saved 820 hold buffers, but the SRAMs then arrived up to 53 ps early, and the
project's own clock check, which counts them as sinks, read 73.9 ps of skew.

The chains are reordered after the tree so that the flops of one leaf net
follow each other (about 12,000 scan inputs moved, 1,850 steps between
leaves left). The HB delay cells are freed for hold repair (the platform's
``*xp*`` pattern bars them), and every port buffer is kept.

The decisive change was the estimate. With the platform's wire values the
tree was balanced to 34 ps on placement estimates, but read 92 to 136 ps on
global routes and 117 ps after routing and extraction, with the upper half
of the tree 60 ps late. Estimates now follow the extraction rules from the
tree on, and the tree was rebuilt on them.

3. Results
==========

The following table compares the first tree with the flow's, both at the
slow corner. The flow's figures are read on the routed and extracted layout,
registers only, each taken midway between early and late.

===================================  ==================  ===================
Figure                               First tree          Flow (routed)
===================================  ==================  ===================
core_clk insertion (ps)              389.5 to 420.5      252.5 to 297.2
core_clk skew (ps)                   30.9 (estimated)    44.7
cfg_clk insertion (ps)               354.7 to 382.5      271.6 to 291.0
Port registers off the mean (ps)     not read            17.5
Hold buffers                         13,103              2,765
Setup / hold after repair (ps)       -77.3 / +1.2        +12.7 / +7.1
===================================  ==================  ===================

The project's clock check (``make check-clocks`` with the final SPEF, SRAMs
counted) reads 47.8 ps of skew and 296.7 ps of insertion at SS, 38.2 ps and
189.2 ps at FF.

4. Not checked
==============

Twice the width is no legal width on M5 to M7 (their width tables go from
0.024 or 0.032 um to five times that), and the router drew such wires at the
least width without the spacing (13,213 um as TAPER). The clock nets inside
the tree therefore get twice the spacing only. The project's own clock check
counts the SRAM clock pins as sinks, where sign-off leaves them out.
