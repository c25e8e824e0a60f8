..
   ============================================================================
   integration.rst : notes for integrating imb into the modem
   ============================================================================

===========================================
Interference Map Builder: Integration Notes
===========================================

.. sectnum::

Placement in the modem
======================

The modem carries one ``imb`` block, a flat ASAP7 hard macro that serves the
node's four receive chains. The beamforming front end abuts its west edge,
where the sample pins lie beside the lane bands of their chains. The update
pins sit on the east edge and run across the modem to the link scheduler.
The AXI4-Lite, clock, reset and scan pins are on the north edge. The block
routes signals on M1 to M7 and its power mesh on M8 and M9, so no chip wiring
may pass over it. Ports and their budgets are listed in the interface
document (Interference Map Builder: Interface), section 1.

Outline and pins
================

The block's abstract (``imb.lef``, run signoff-clean-1.1) gives an outline of
286.416 × 179.010 um (1.6:1, long side east-west), with the origin at its
south-west corner. The following table gives the pins by edge, with their
layer and the span of their centres along the edge. The south edge has no
pins. ``VDD`` and ``VSS`` are 26 straps each on M9, 1.6 um wide, running
north-south over the whole core.

======  =====  ================================  =====  ========================
Edge    Layer  Pins                              Count  Span (um)
======  =====  ================================  =====  ========================
West    M4     ``s_axis_tdata[47:0]``            48     y 155.052 to 175.116
West    M4     ``s_axis_tdata[95:48]``           48     y 126.924 to 136.908
West    M4     ``s_axis_tvalid``,                28     y 84.204 to 86.796
               ``s_axis_tuser``,
               ``s_axis_tready``
West    M4     ``s_axis_tdata[143:96]``          48     y 47.820 to 75.852
West    M4     ``s_axis_tdata[191:144]``         48     y 3.180 to 23.820
East    M4     ``upd_data``, ``upd_valid``,      66     y 53.484 to 68.652
               ``upd_ready``
North   M5     ``s_axil_*``                      119    x 4.236 to 57.324
North   M5     ``scan_in``, ``scan_out``         32     x 59.244 to 80.364
North   M5     ``scan_en``, ``cfg_rst_n``,       3      x 87.948 to 88.140
               ``core_rst_n``
North   M5     ``core_clk``, ``cfg_clk``         2      x 93.036 and 93.132
======  =====  ================================  =====  ========================

Clocks and insertion delay
==========================

``core_clk`` and ``cfg_clk`` must come from the same source, with
``cfg_clk`` divided by 2 outside the block so that each rising edge of
``cfg_clk`` coincides with a rising edge of ``core_clk`` at the pins: 625
and 1250 ps in the 1.6 GHz grade, 680 and 1360 ps in the 1.47 GHz grade.
The block times the paths between them as synchronous paths and has no
synchronizer on data, so the two pins must keep that phase within the skew
that the chip's clock tree allows. The AXI4-Lite ports are timed to the
divided clock itself, which enters on its own pin.

Both trees inside the block must keep an insertion delay of at most 380 ps
and a skew of at most 60 ps, and the port registers lie within 30 ps of the
mean arrival. The following table gives the trees of release 3.1 as the
own clock check measured them with extracted parasitics (run
signoff-clean-3.1), the same at both grades. Insertion is the latest
arrival at a sink, macros included, and the mean is over the flip-flops.

========  ======  =====  ==============  ==============  =========  ======================
Clock     Corner  Sinks  Insertion (ps)  Mean (ps)       Skew (ps)  Port registers (ps)
========  ======  =====  ==============  ==============  =========  ======================
core_clk  slow    19782  351.9           332.0           43.2       within 23.3 of mean
core_clk  fast    19782  223.1           202.1           38.3       within 11.6 of mean
cfg_clk   slow    2237   346.4           336.1           24.4       within 6.9 of mean
cfg_clk   fast    2237   210.8           200.0           23.9       within 4.3 of mean
========  ======  =====  ==============  ==============  =========  ======================

The port budgets count from the mean arrival that sign-off takes, so the
front end, the scheduler and the fabric must balance their registers to the
mean arrival of the corner at which they are timed, about 332 ps at the slow
corner and 202 ps at the fast one in release 3.1 (release 3.0: 350.9 and
213.5 ps on ``core_clk``). No retiming stage is then needed at the ports.

Reset sequencing
================

Each reset pin is asynchronous and active low, and must be held low for at
least 4 cycles of its clock while both clocks run (interface document,
section 8.4). The two resets may be
asserted and released in any order. A core reset is followed by a clear of 256
cycles, and the sample port accepts beats only after it. The control fabric's
master should be reset together with ``cfg_rst_n``, because a control reset
abandons a transfer in progress without a response. After a control reset the
registers are at their reset values with all lanes disabled, so software must
program the configuration before the front end starts the next slot. A slot
that starts earlier sends nothing.

Front end
=========

The front end must meet the following obligations.

* Deliver each field whole, as 32 accepted beats that begin with the beat
  carrying field_start, with ``s_axis_tuser`` valid on that beat.
* Space the fields of a slot 32 to CLOSE_BEAT accepted beats apart.
* Keep streaming until beat CLOSE_BEAT of a slot's last field has been
  accepted, at most 10 beats after the field's last beat (interface document,
  section 3).
* Hold its beats while ``s_axis_tready`` is low, for as long as it stays low.
  That includes the clear after a core reset, the drain at the end of each
  slot and any backpressure from the scheduler.

A field_start closer than 32 beats to the previous one is ignored and counted
in STATUS.FRAMING_ERRORS.

Scheduler
=========

The scheduler receives one 64-bit message per update on a valid/ready stream.
It may hold ``upd_ready`` low for any time without losing a message, but the
full rate of 32 messages every 32 cycles and the latency of 64 cycles hold only
while ``upd_ready`` stays high. Messages of one field end with the
last-of-field bit, with two exceptions that the scheduler must accept. A field
cut by a clear command ends without that bit, after the updates that had
issued. A core reset lowers ``upd_valid`` without a transfer and loses the
messages still queued, so the scheduler must treat it as the end of the
stream.

Control software
================

Configuration written during a slot takes effect at the next slot start, and
the whole schedule table is latched with it. Software should therefore write
a complete configuration between slots. A clear is started by writing 1 to
CONTROL.CLEAR, and its end is seen when STATUS.CLEAR_BUSY falls. Window reads
during a clear or a core reset return SLVERR.

From release 2.1, STATUS.SAMPLE_HELD shows that the block has held back the
front end in an open slot since the flag was last cleared (interface
document, section 5.3). Software clears it by writing exactly 0x00000008 to
STATUS when it starts and after each read that found it set, and never
writes back a value read from STATUS. The block is identified by bits 31:8
of ID, and bits 7:0 give the function revision (2 from release 2.1).

Port budgets
============

The block meets the following budgets at both corners in the functional
mode of each grade, each counted from the mean clock arrival. The interface
document gives them port by port. The slacks at 1.6 GHz are those of the
worst-path record ``runs/worst-paths-3.0-1600.rst`` (run pnr-3.0-a6), and
those at 1.47 GHz of ``runs/worst-paths-3.0-1470.rst`` (run
signoff-clean-3.0).

=============  ======  ============  ==================================  ==================================
Interface      Edge    Budget        Worst slack at 1.6 GHz, slow        Worst slack at 1.47 GHz, slow
=============  ======  ============  ==================================  ==================================
Sample stream  West    248 / 270 ps  +24.8 ps (``s_axis_tdata`` to a     not among the 20 worst paths
                                     port register)                      (over +57.3 ps)
Update stream  East    313 / 340 ps  +23.2 ps (``upd_ready`` to the      +51.2 ps (``upd_ready`` to the
                                     egress select)                      egress select)
AXI4-Lite      North   690 / 750 ps  not among the 20 worst paths        not among the 20 worst paths
=============  ======  ============  ==================================  ==================================

Release 2.1's worst setup paths, from ``s_axis_tvalid`` into the ingress
clock gates, are gone in release 3.0, whose gates open on registered terms.
The worst path of release 3.0 at 1.6 GHz lies inside the energy unit
(+21.8 ps).

Power grid and IR drop
======================

The block's grid ends in its M9 straps, 26 on each rail, which the chip grid
must feed. The specification allows a static drop of 2.5% on each rail at
the cells. At the workload's power of each grade, with that grade's macro
power (3.3, 2.2 and 4.4 mW at 1.6 GHz, 3.0, 2.0 and 4.0 mW at 1.47 GHz), the
block's own grid, fed at its M9 pins, drops as the following table gives,
worst at SINR bank 7 on both rails (run signoff-clean-3.0). Because the
drops add, the chip grid up to those pins may take at most the rest of the
2.5%.

=========  ===========  ===========  ==============================
Grade      VDD          VSS          Left to the chip, VDD / VSS
=========  ===========  ===========  ==============================
1.6 GHz    1.34%        1.18%        1.16% / 1.32%
1.47 GHz   1.23%        1.08%        1.27% / 1.42%
=========  ===========  ===========  ==============================

The SRAM macros' power in these figures is an estimate from their
typical-only views. The drop is static: the decap of the specification's
section 8.5 is not in it, and the dynamic droop at the clock edges is left
to the chip's analysis (specification, section 11.5).

Hand-off views
==============

``make views`` builds the views of the following table into ``build/views``
from the routed database with the 1.6 GHz constraints, and ``make
views-check`` holds them to each other. ``make views-slow-grade`` writes the
1.47 GHz grade's functional constraints, Liberty models and power report
into ``build/views-1470``, from the same layout. They are built, not
committed. The sizes are in bytes, those of release 3.2 (run views-3.2)
beside release 3.1's (run views-3.1).

=========================  ===============  ===============  ==============================================================
File                       Release 3.1      Release 3.2      Content
=========================  ===============  ===============  ==============================================================
``imb.gds``                143,057,388      145,481,224      Full layout, the same file that sign-off reads. The 17 SRAM
                                                             macros are placed as cells without shapes, because the
                                                             platform has no layout of them
``imb.lef``                73,069           73,069           Abstract: outline, pins by edge, ``VDD`` and ``VSS`` on M9,
                                                             obstructions over M1 to M9
``imb_slow.lib``           1,186,817        1,176,679        Timing model at the slow corner (SS, 0.63 V, 100 C)
``imb_fast.lib``           1,192,839        1,163,581        Timing model at the fast corner, written in a session of its own
``imb.v``                  11,872,700       11,839,240       Routed netlist with the scan chains
``imb_lvs.v``              25,811,577       26,221,609       Routed netlist with the physical cells and supply pins, for
                                                             chip-level LVS
``imb_nominal.spef``       149,706,085      155,827,183      Parasitics of the platform's one RC set, for both corners
``imb_func.sdc``           224,864          222,360          Constraints of the ``func`` mode, standing alone, at 1.6 GHz;
                                                             the 1.47 GHz file in ``build/views-1470`` has the same size
``imb_shift.sdc``          119,183          118,799          Constraints of the ``shift`` mode, standing alone
``power_report.rst``       17,289           18,599           Power of the idle, quarter-load and full-load runs at 1.6
                                                             GHz, with the ingress and lanes by class; the 1.47 GHz
                                                             report is in ``build/views-1470``
=========================  ===============  ===============  ==============================================================

The Liberty models written with the 1.47 GHz constraints are byte for byte
those of the 1.6 GHz views, since their arcs do not depend on the clock
period, so one pair of models serves both grades.

The ASAP7 kit gives one RC set and no interconnect corners, so the block has
one nominal extraction, which is read with the slow and with the fast
libraries alike. The timing models are written from constraints without port
drivers, so that no driver is counted into their arcs, and they leave out
the exceptions that end at ``scan_out``. The SRAM macros have typical-only
timing views, so figures that rest on them are estimates. The committed
copies of the power reports of release 3.2 are ``doc/power_report.rst``
(1.6 GHz) and ``doc/power_report_1470.rst`` (1.47 GHz).

Metal-only ECO
==============

Release 2.0 carries spare-cell clusters and decap cells in its base layers
(specification, sections 8.4 and 8.5), so that a later fix can be made in
the metal layers alone. Such an ECO changes only the signal routing on M2
to M7 and the vias V1 to V6. Every cell stays where it is, with its own
layers up to and including M1, and so do the M8 and M9 mesh, the rails and
the pins. The sign-off configuration of an ECO release holds this with a
``[frozen]`` table started from release 2.0's routed DEF, which keeps ports,
pins, pin order, outline, clock tree and base layers (the same cells in the
same places, fill included), and the wires of M8 and M9. M1 cannot be kept,
because each new connection to a cell pin needs a via from M1 to M2. A spare
flip-flop that joins the clock tree is listed under its ``except`` by its
spare name and by its new one, with the reason (run eco-spare-trial).

Release 3.0 carries the same clusters, placed anew by the same rules on its
own layout: 91 clusters, 1,183 spare cells, none taken, and every site
within 23.87 um of a whole cluster (run signoff-clean-3.0). An ECO on
release 3.0 starts its ``[frozen]`` table from release 3.0's routed DEF and
writes its own list of taken spares.

The clusters stand on a 12 um lattice in the centre band and the pin
channels, where the update engine, the register file, the egress and the
bank wrappers are placed, and on a 20 um lattice over the lanes and the
spine. Every standard-cell site lies within 25 um of each cell of some
cluster. A cluster holds two inverters, a buffer, NAND2, NOR2, AOI21, OAI21,
XOR2, XNOR2, AO21, AO22 (a two-way select with one inverter), OA21 and one
SDFHx1 scan flip-flop, with one TIEHI and one TIELO cell.

A spare is used as follows:

1. The spare and its cluster's tie nets are dont_touch, which the database
   enforces by refusing any new connection. The ECO script clears the flag
   on the cells and nets that it changes and sets it again on what stays
   spare.
2. Its input pin is freed from the tie net (``spare_cNN_hi`` or
   ``spare_cNN_lo``) by taking up that branch of the routed tie net and
   connecting the pin to its new driver. The other branches stay tied.
3. Its output pin, which is open, is connected to the loads that the fix
   moves from the old driver. A replaced gate keeps its base layers, with its
   output net cut free of those loads.
4. The spare is renamed out of the ``spare_`` names (``eco_cNN_NAME``, for
   example), because the own checks leave every ``spare_`` cell out of the
   functional counts and require it to be tied. The taken cells are listed
   in ``eco/spares_taken.txt``, which the spare-cell check reads; it then
   holds the rest of each opened cluster as before, and the reach of each
   cell kind to 45 um (specification, section 11.5).
5. The touched nets are routed again incrementally, and the timing of both
   modes at both corners, the routing checks and the equivalence of the new
   netlist with the changed RTL are run again.

A change that needs a flip-flop takes the cluster's ``flop0``. Its clock pin
is tied low, so it belongs to no tree. The ECO moves the pin to the leaf net
of the right clock, behind the clock gate whose enable matches the new
register (or to an ungated leaf, which counts against the gated-flop share).
This adds one sink to a leaf buffer, so the leaf's skew and the hold of the
paths into and out of the new register must be timed again, at the fast
corner most of all. The block has full scan, so the flip-flop must also join
a chain: its SE pin moves to ``scan_en`` and its SI and QN pins are cut into
the shortest chain next to it. The functional flip-flops make chains of
1,378 and 1,379 in release 2.0 and of 1,555 and 1,556 in release 3.0, so
one more keeps them within one flip-flop of each other. The shift simulation through every chain is then run again.

The following cannot be done with metal alone: a change that needs more
cells of one kind than the clusters within reach hold (a datapath change in
all 32 lanes, for example), a cell kind that no cluster holds (a full adder,
a clock gate, a wider gate), a change of drive strength or Vt of an existing
cell, a change of an SRAM macro, of the outline or of the pins, and a
register with an asynchronous reset. A setup fix by resizing needs the base
layers too. The decap cells stay as they are: a metal-only ECO can take
neither their sites nor those of the fillers. At the centre band's west
mouth (x = 103 to 108 um, y = 80 to 91 um) the global route already uses
every track of a few edges, so a fix there may need a detour.

Release 3.2
===========

Release 3.2 drops in for release 3.1 at either grade. One layout is signed
off at 1.6 GHz (configuration ``imb_1600``) and at 1.47 GHz (configuration
``imb``). Register map (ID 0x494D4202), ports, pin places, layers and
order, outline, macro places, the port budgets of each grade (section
Release 3.0), the update latency of 60 cycles at LAGS = 2, throughput and
the 16 scan chains are those of release 3.1. What integration sees change
is the following:

- A write of CONTROL.CLEAR whose request the core first sees at the edge of
  the last write of a running clear has no effect (interface document,
  section 11). In earlier releases it started a second clear, and a
  field_start accepted in the one cycle of ready between the two clears
  opened a slot that sent no message. Software cannot tell the releases
  apart by ID, so a driver for both should not write CONTROL.CLEAR while
  STATUS.CLEAR_BUSY is 1.
- Every mask is new, since the block was laid out anew. It has 89,028
  routed cells. The pins keep release 2.1's places, which the own pin check
  holds.
- The standard cells take slightly more power, from the new placement, as
  the following table gives (TT, the three workload runs of the power
  report, standard cells only).

  ======================  ====================  ====================
  Figure                  1.47 GHz (``imb``)    1.6 GHz (``imb_1600``)
  ======================  ====================  ====================
  Full load, release 3.1  73.753 mW             80.098 mW
  Full load, release 3.2  74.995 mW             81.447 mW
  Quarter load            26.219 mW             28.464 mW
  Idle                    4.958 mW              5.366 mW
  ======================  ====================  ====================

- At the slow corner the clock trees' mean arrival at the registers is
  324.3 ps and the latest sink 344.9 ps, 35 ps inside the bound of 380 ps
  (section Clocks and insertion delay).
- The static drop with each grade's macro power is 1.34% on VDD and 1.20%
  on VSS at 1.6 GHz, and 1.23% and 1.11% at 1.47 GHz, against the limit of
  2.5%.
- The hand-off views are written from release 3.2's layout in the same way
  as release 3.1's (section Hand-off views).

Release 3.1
===========

Release 3.1 lowers the power of release 3.0 at both grades and drops in for
it at either grade. One layout is signed off at 1.6 GHz (configuration
``imb_1600``) and at 1.47 GHz (configuration ``imb``). Function, register
map (ID 0x494D4202), ports, pin places, layers and order, outline, macro
places, the port budgets of each grade (section Release 3.0), the update
latency of 60 cycles at LAGS = 2, throughput and the 16 scan chains are
those of release 3.0. What integration sees change is the following:

- The standard cells take less power, as the following table gives (TT,
  the three workload runs of the power report, standard cells only).

  ======================  ====================  ====================
  Figure                  1.47 GHz (``imb``)    1.6 GHz (``imb_1600``)
  ======================  ====================  ====================
  Full load, release 3.0  82.761 mW             89.885 mW
  Full load, release 3.1  73.753 mW             80.098 mW
  Quarter load            25.624 mW             27.820 mW
  Idle                    4.882 mW              5.286 mW
  ======================  ====================  ====================

- Every mask is new, since the netlist and its placement are new. The lanes
  add without the term stage of release 3.0, so the block has 89,610 routed
  cells against 97,687. The pins keep release 2.1's places, which the own
  pin check holds.
- The clock trees are shallower, with 19,782 core_clk sinks against
  22,662. At the slow corner their mean arrival is 332.0 ps (release 3.0:
  350.9 ps) and the latest sink 351.9 ps, 28 ps inside the bound of 380 ps
  (section Clocks and insertion delay).
- The static drop with each grade's macro power is 1.78% on VDD and 1.69% on VSS at 1.6 GHz, and 1.64% and 1.55% at 1.47 GHz (release 3.0: 1.34% and 1.18%, 1.23% and 1.08%), against the limit of 2.5%. The worst point lies in the rows kept under the blockage in front of the shares macro.
- The hand-off views are written from release 3.1's layout in the same way
  as release 3.0's (section Hand-off views).

Release 3.0
===========

Release 3.0 is a new base with a second speed grade. One layout, built
from new sources with the 1.6 GHz constraints, is signed off at 1.6 GHz
(configuration ``imb_1600``) and at 1.47 GHz (configuration ``imb``), and
drops in for release 2.1 at either. Function, register map (ID 0x494D4202,
STATUS.SAMPLE_HELD), ports, pin places and order, outline, macro places,
grid and scan chain count are those of release 2.1. What integration sees
change is the following:

- Both grades run from the same source, ``cfg_clk`` at half ``core_clk``
  with rising edges together. The following table gives each grade's clocks
  and port budgets (interface document, section Ports).

  ======================  ====================  ====================
  Item                    1.47 GHz (``imb``)    1.6 GHz (``imb_1600``)
  ======================  ====================  ====================
  ``core_clk``            680 ps                625 ps
  ``cfg_clk``             1360 ps               1250 ps
  ``s_axis_`` in and out  270 ps                248 ps
  ``upd_`` in and out     340 ps                313 ps
  ``s_axil_`` in and out  750 ps                690 ps
  Scan in shift mode      2.0 ns at 200 MHz     2.0 ns at 200 MHz
  Macro power for the     3.0, 2.0, 4.0 mW      3.3, 2.2, 4.4 mW
  drop check
  ======================  ====================  ====================

- The update latency is one ``core_clk`` cycle longer, 60 cycles at
  LAGS = 2 (release 2.1: 59), since the lanes' accumulation takes a
  second stage. Throughput stays at 32 cycles and 32 updates per field
  (interface document, section Update stream).
- The ingress clock gates open on registered terms, so the sample port's
  384 port flip-flops, the field context and the beat counter are clocked
  in idle cycles while ``s_axis_tready`` is high. Idle power rises from
  4.63% to 6.07% of full load at 1.6 GHz.
- Every mask is new, since the netlist and its placement are new. The pins
  keep release 2.1's places, layers and order, which the own pin check
  holds against release 2.1's routed DEF. The spare clusters are placed
  anew by the same rules, and none is taken.
- The clock trees are deeper, with 22,662 core_clk sinks against 19,838,
  and their mean arrival at the slow corner is 350.9 ps (section Clocks
  and insertion delay).
- The hand-off views are written from release 3.0's layout by ``make
  views`` with the 1.6 GHz constraints, and ``make views-slow-grade``
  writes the 1.47 GHz grade's constraints, Liberty views and power report
  beside them (section Hand-off views).

Release 2.1
===========

Release 2.1 is release 2.0 plus one metal-only ECO on its routed database.
Ports, pins, outline, macros, grid, throughput and latency are unchanged.
What integration sees change is the following:

- ID reads 0x494D4202, and STATUS bit 3 is SAMPLE_HELD, cleared by a write
  of 1 (interface document, sections 5.2, 5.3 and 11). A write of 1s to
  STATUS, which release 2.0 ignored, now clears the flag.
- 22 spare cells and 4 tie cells of clusters c17, c21, c24, c27, c32, c44
  and c79 are taken and renamed (``eco_held_*``, ``eco_status_*``,
  ``eco_read_*``, ``eco_id_nor`` and the two flip-flops
  ``u_ingress.sample_held`` and ``u_ingress.held_clear_seen``), as
  ``eco/spares_taken.txt`` lists. 1,161 spare cells stay, and every site
  lies within 45 um of an untaken cell of each kind, 42.7 um at worst above
  cluster c24 at the north edge.
- The two flip-flops hang on ungated ``core_clk`` leaves and join scan
  chains 9 and 11, which then hold 1,379 flip-flops each, the other chains
  1,378 or 1,379.
- Only the masks of M2 to M7 and V1 to V6 change. M1, V0, M8, M9 and every
  base layer are those of release 2.0, and every cell and macro keeps its
  place (GDS layer check, run eco-2.1).
- The worst setup slack at the slow corner is +2.6 ps, on the same port
  budget paths from ``s_axis_tvalid`` as in release 2.0 (+6.6 ps): the flag
  takes a branch of that input's 85 um wire, and the register that the
  input budgets count from moved by 1.8 ps (run eco-2.1). Hold stays at
  +10.1 ps.
- The hand-off views of release 2.1 are written from the ECO's layout by
  ``make eco-views``, and ``make views`` still writes release 2.0's.

Release 2.0
===========

Release 2.0 has release 1.2's function, built from its own sources in one
pass of the layout flow, so the values at the ports are those of section
Release 1.2. Ports, pins, outline, macro places and the grid are unchanged.
What integration sees change is the following:

- The netlist holds 91 spare-cell clusters: 1,183 spare cells and 182 tie
  cells named ``spare_*``, with open outputs. The 91 spare flip-flops have
  their clock, data and scan pins tied low, are on no chain and count in no
  functional figure.
- The layout holds 44,476 decap cells (``decap_*``, 121.7 pF at TT and
  0.7 V), placed before routing, and fill of filler cells only. Releases 1.0
  to 1.2 carried about 127 pF of decap from their fill, spread over every
  free site, so the block's own decoupling is about the same, now where the
  current is drawn. The decap cells are in the LVS netlist and not in the
  functional netlist.
- The routed block was placed anew, so the worst setup slack at the slow
  corner is +6.6 ps (+8.6 ps in release 1.2), on the same port budget paths
  from ``s_axis_tvalid``, and hold is +10.1 ps (run route-2.0).
- The hand-off views are written from release 2.0's layout by ``make
  views``. Release 1.2's views are rebuilt only at its own commits.

Release 1.2
===========

Release 1.2 is release 1.1 plus one ECO on its routed database. The ECO
changes the average that an update writes where the rule of release 1.1 gives
0 (an energy x = 0 with P ≤ 1 or k = 0). Such an update now writes 1, so an
update never writes 0 (specification, sections 2.5.1 and 4.5). The values seen
at the ports change as the following table gives (interface document,
section 11).

==========================  ===============================================
Port or window              Change from release 1.1
==========================  ===============================================
``upd_data[47:16]`` (P')    At least 1 in every message. A silent pair
                            reports 1.
``upd_data[15:0]`` (SINR)   For an update floored to P' = 1, −log2(D)
                            saturated, where release 1.1 gave −128.0, or 0
                            for D = 0
Power window                0 only for an entry not updated since the last
                            clear or core reset
Share window                1 instead of 0 for a floored scheduled pair, so
                            D of the other pairs of its share word is 1
                            larger
==========================  ===============================================

No port, pin, outline or timing view changes. The ECO changes the next-state
logic of three registers inside the update engine, none of them a port
register: bit 0 of the stage-4 lane energy and bits 0 and 1 of the stage-5
entry. It adds no register, keeps every cell of release 1.1's layout in place
(it adds 44 cells and removes 2) and leaves the clock tree and the scan chains
as they are. Throughput (one field every 32 cycles) and latency (59 cycles)
stay the same. Software that read a power entry of 0 as a pair never
measured can now rely on it, since 0 means exactly that the entry has not
been updated since the last clear.

The hand-off views of release 1.2 are written from the ECO's layout by
``make eco-views`` at that release's commits. Their ports, pins and outline are those of release 1.1,
and the clock figures of section 3 hold unchanged. The worst setup slack at
the slow corner is +8.6 ps against +10.3 ps in release 1.1, on the same port
budget path (``s_axis_tvalid`` into the ingress), and hold is +9.7 ps as
before (run signoff-clean-1.2). The other measured figures in these notes
are those of release 1.1 and hold for release 1.2, whose sign-off run gave
the same figures within its record's tolerance.
