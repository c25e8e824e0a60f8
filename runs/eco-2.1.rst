..
   ============================================================================
   eco-2.1.rst : the metal-only ECO of release 2.1 on release 2.0's layout
   ============================================================================

=====================================================
Run eco-2.1: STATUS.SAMPLE_HELD and ID on spare cells
=====================================================

Release 2.1 adds STATUS.SAMPLE_HELD and function revision 2 in ID
(interface document, sections 5.3 and 11). The change is the RTL patch
``eco/01-rtl-sample-held.patch``, and the layout stage
``flow/eco_spares.tcl`` maps it by hand onto spare cells of release 2.0's
final database as ``make`` rebuilds it (routed DEF MD5 fac21b67..., equal
to release 2.0's). No cell is added, removed, moved or resized, and the fill
stays. The stage reconnects pins, takes up the wires of the nets that lost a
pin, extends those that only gained one, and routes them incrementally.
Four routings decided the mapping. The layout of the fourth was judged by
``signoff run signoff/imb_eco.toml --only frozen,routing,equiv,slack,structure``
(run eco-2.1-signoff, all five pass), by the equivalence checker against the
patched RTL (``make eco-equiv``, EQUIVALENT) and by ``make eco-checks``.

1. Mapping
==========

The patch needs two flip-flops, not one. The clear of STATUS comes from
``cfg_clk`` and lasts one ``cfg_clk`` cycle, which is two ``core_clk``
cycles. A set in the first of them must survive the clear (a set wins), so
the core must know which of the two cycles it is in, and that takes a second
register (``u_ingress.held_clear_seen``). Both flip-flops are listed under
the frozen check's ``except``.

The read side needs no new decode. The register file's read multiplexer
already holds a net that is 0 exactly for STATUS (``_055764_``) and one that
is 0 exactly for words 0 and 2 (``_055763_``), which with address bit 3
gives ID and STATUS. ID bit 0 falls by moving one input of the gate that gave
STATUS its slot_active and ID its 1 onto the new STATUS decode, and ID bit 1
rises through an AO21 ahead of its register. These nets were found by
evaluating the routed netlist over all 32,768 word addresses.

The following table gives the ECO's size, from the stage's log and the
sign-off's frozen check against release 2.0's routed DEF.

===============================  ==========================================
Figure                           Value
===============================  ==========================================
Spare cells taken                22 (2 flip-flops, 17 gates, 1 buffer, 2
                                 inverters), from clusters c17, c21, c24,
                                 c27, c32, c44 and c79
Tie cells taken                  4 (TIEHI of c21, c24, c27 and c79), still
                                 tying the untaken cells of their clusters
cells_added, cells_removed       22, 22 (renamed spares)
cells_resized, cells_moved       0, 0
Nets touched by the stage        60, of which 21 keep their wires
nets_rerouted                    71
Detailed route                   0 violations after 6 passes
Spares left                      1,161, every site within 45 um of an
                                 untaken cell of each kind (42.7 um worst)
===============================  ==========================================

The picture shows the ECO's cells in red, ringed in yellow, over the cells
of the area, with the power macros above. The clear is decoded at the
north edge beside the write registers (top left), the flag and its clear
stand beside the sample port (left), and the read side lies along the
register file's read multiplexer (bottom).

.. image:: eco-2.1-area.png
   :width: 500

2. Routings
===========

The following table gives the four routings, with the worst slacks of the
stage's own analysis, which read release 2.0 as +8.4 ps and +9.1 ps.

====  ==============================================  =========  ========
Run   Mapping                                         Setup      Hold
====  ==============================================  =========  ========
1     Clear from the register file's write decode,    −114.7 ps  −0.7 ps
      through five spares of drive 1
2     Clear from the write registers' outputs, with   −47.5 ps   +0.2 ps
      a spare buffer on the new scan input
3     Clear's long wire on the cluster's OA21x2, the  +3.6 ps    +9.1 ps
      core reset ahead of the last gate, two
      inverters on ``s_axis_tvalid``
4     As 3, with the wires of nets that only gained   +5.9 ps    +9.1 ps
      pins kept
====  ==============================================  =========  ========

In run 1 the clear started from ``u_regs.w_held`` at the north edge
(y = 173 um) and reached the flag beside the sample port (86, 84 um)
through the register file's decode, which arrives 406 ps after the
``cfg_clk`` edge, and five weak gates. It must arrive within one
``core_clk`` period, since the clear acts at the first ``core_clk`` edge,
and the core's leaf there is 40 ps earlier than the register file's. The
clear is now decoded next to the registers, drives the 96 um wire down from
the cluster's one cell of double drive, and meets the flag two gates later.
The hold miss of run 1 was the new scan input, now behind the cluster's
buffer. In run 2, ``s_axis_tvalid`` reached the flag through one gate with
+0.2 ps of hold, since its input delay counts from the mean clock arrival.
Two spare inverters added 11 ps. Run 3 took up and routed again the whole
85 um wire of ``s_axis_tvalid``, which cost the clock-gate enable paths
behind it 4.8 ps. Run 4 keeps the wires of nets that only gained pins, and
the router adds the branch.

3. Timing and checks
====================

The following table gives the sign-off figures of release 2.0 (run
release-2.0) and of the ECO (run eco-2.1-signoff).

=================================  ==============  ==============
Figure                             Release 2.0     ECO
=================================  ==============  ==============
Setup, func, slow                  +6.6 ps         +2.6 ps
Hold, func, fast                   +10.1 ps        +10.1 ps
Hold, shift, fast                  +10.3 ps        +10.3 ps
Frozen (ports, pins, pin order,    ..              PASS, 4 listed
outline, clock tree, base layers,                  exceptions
M8, M9)
Routing, structure, equiv          PASS            PASS
=================================  ==============  ==============

The setup slack fell by 4.0 ps on the same paths, from ``s_axis_tvalid``
into the ingress clock-gate enables. The tap adds 1.5 fF to the input's
wire (13.3 to 14.8 fF), which costs 2.2 ps at the AND gate ahead of the
enables. The other 1.8 ps come from the input budget's reference: the input
delay counts from the register nearest the mean ``core_clk`` arrival, and a
different register is nearest after the ECO, 1.8 ps later. The setup report
of each run shows both::

   release-2.0:  0.6417 ^ s_axis_tvalid (in)  13.2643 rebuffer22195/Y  0.0066 slack (MET)
   eco-2.1:      0.6435 ^ s_axis_tvalid (in)  14.7885 rebuffer22195/Y  0.0026 slack (MET)

The clear's path from the write registers holds +93.5 ps of setup at the
flag and +135.8 ps at ``u_ingress.held_clear_seen`` (slow corner). Every
path into and out of the two new flip-flops holds at the fast corner in both
modes, since the worst hold of each mode is that of release 2.0. The nearest
are the new scan inputs (+10.7 ps at ``held_clear_seen``, +15.8 ps at
``sample_held``) and ``s_axis_tvalid`` into the flag (+11.1 ps).
The own checks of the routed block on the ECO's layout (``make
eco-checks``) pass for scan trace and shift (16 chains, 1,378 and 1,379
flip-flops, chains 9 and 11 now inverted), clock trees, gated-flop and SLVT
shares, the four-state reset run and the spare cells with the taken list.
The power check failed on its first run, because it ran release 2.0's
testbench, which reads ID as 0x494D4201, on the ECO's netlist, and the
four-state reset run of that pass simulated release 2.0's RTL. Both now take
the patched copy's RTL and testbench, and pass (idle 4.63% and quarter load
33.55% of a full load of 74.004 mW).

4. Masks
========

The GDS layer check (``checks/gds_layers.py``, ``make check-gds-layers``)
compares release 2.0's GDS with the ECO's layer by layer, each flattened,
and the places of the SRAM macros, which the merged GDS holds as empty
cells. It took 108 s at four threads. The following table gives the layers
that differ, with the area of their XOR. M1, V0, M8, M9, V7, V8, every label
and pin layer and every base layer are equal, as are the macros' places::

   M2  2.889 um2    V1  0.070 um2    M3  1.809 um2    V2  0.123 um2
   M4  4.116 um2    V3  0.074 um2    M5  2.342 um2    V4  0.070 um2
   M6  6.078 um2    V5  0.078 um2    M7  5.825 um2    V6  0.078 um2
   GDS LAYERS PASS  12 routing layers differ, no base layer

Its test (``make check-gds-layers-test``) fails the check on a box added on
the gate layer, a box on the active layer, a label on the well-pin layer, a
layer outside the kit's map and a moved macro, and passes a box on M3.

