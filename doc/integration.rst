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
pins sit at mid height on the east edge and run across the modem to the link
scheduler. The AXI4-Lite, clock, reset and scan pins are on the north edge.
The block routes signals on M1 to M7 and its power mesh on M8 and M9, so no
chip wiring may pass over it. Ports and their budgets are listed in the
interface document (Interference Map Builder: Interface), section 1.

Clocks and insertion delay
==========================

``core_clk`` (680 ps) and ``cfg_clk`` (1360 ps) must come from the same
source, with ``cfg_clk`` divided by 2 outside the block so that each rising
edge of ``cfg_clk`` coincides with a rising edge of ``core_clk`` at the pins.
The block times the paths between them as synchronous paths and has no
synchronizer on data, so the two pins must keep that phase within the skew
that the chip's clock tree allows. The AXI4-Lite ports are timed to the
divided clock itself, which enters on its own pin.

Both trees inside the block have an insertion delay of at most 380 ps, with a
target of 340 ps and a skew of at most 60 ps, and the port registers lie within
30 ps of the mean arrival. The port budgets count from that mean arrival, so
the front end, the scheduler and the fabric must balance their registers to
the insertion delay in the timing views of the block. No retiming stage
is then needed at the ports.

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
* Space the fields of a slot 32 to CLOSE_BEAT accepted beats apart, and keep
  streaming at least 10 beats after a slot's last field (interface document,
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

Hand-off views
==============

The block is handed off with the views of the following table, built by the
Makefile from the repository.

============  ============================================================
View          Content
============  ============================================================
GDS           Full layout with the 17 SRAM macros merged
LEF           Abstract with pins by edge, power pins on M9 and
              obstructions on M1 to M9
Liberty       Timing views at the slow and fast corners
Netlist       Routed netlist with scan chains
SPEF          Parasitics at the slow and fast corners
SDC           Constraints of the ``func`` and ``shift`` modes
Power report  Idle, quarter-load and full-load runs of the testbench
============  ============================================================

The SRAM macros have typical-only timing views, so figures that rest on them
are estimates. The block is one level and owns the whole static IR drop limit
of 2.5% on each rail, counted from its M9 power pins. The drop of the chip grid up
to those pins belongs to the chip's budget.
