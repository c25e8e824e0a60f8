..
   ============================================================================
   specification.rst : design specification of the imb block
   ============================================================================

=======================================
Interference Map Builder: Specification
=======================================

.. sectnum::

Design
======

The interference map builder (top module ``imb``) measures, during scheduled
silent slots, the power that each of up to eight neighbors delivers from each
of its 32 transmit beams into each of the node's 32 receive beams. It keeps a
running average of that power for each beam pair, derives the
signal-to-interference-plus-noise ratio (SINR) of the pair and sends each
update to the link scheduler. The modem carries one instance, which serves the
node's four receive chains.

During a silent slot each chain listens on one receive beam, while the
neighbors send 64-chip binary training codes in lockstep, one transmit beam per
field. A field is 64 samples per chain and arrives in 32 core cycles. In each
field the block correlates the four chains against the eight codes at LAGS lags
each, reduces each of the 32 lanes to one energy value and performs 32 pair
updates. This rate is sustained indefinitely, with the same pairs rewritten
field after field.

The block is one flat ASAP7 level with 17 SRAM macros and about 82,000 standard
cells (estimate). From release 3.0 on, one layout serves two speed grades. It
closes at 625 ps on ``core_clk`` (1.6 GHz) at the SS corner (0.63 V, 100 C),
with its control interface on ``cfg_clk`` at 1250 ps, and the same layout is
signed off again at 680 ps and 1360 ps (1.47 GHz), so that it drops in for
the earlier releases. Because there is only one level, timing is flat and one analysis
covers all paths. The ports, stream formats, registers and resets are
specified in the interface document (Interference Map Builder: Interface).

The size parameter LAGS sets the number of lags per lane. It is planned at 4
and may be set from 2 to 5. Throughput does not depend on it. Figures in this
document are for LAGS = 4 unless stated otherwise. The block is built with
LAGS = 2, the value whose synthesized cell count (75,826) comes nearest the
planned 82,000, since LAGS = 4 gave 115,036 cells at first synthesis.

Units and pipeline
==================

Units
-----

The block is built from the units in the following table. Cell counts are
estimates for LAGS = 4 before scan insertion. They add up to about 76,000 cells.

=============  ==============================  ========================================  =====
Unit           Module                          Function                                  Cells
=============  ==============================  ========================================  =====
Ingress        ``imb_ingress``                 Stream slave, field and slot tracking,    0.4k
                                               sample register, SAMPLE_HELD flag
Lane (32)      ``imb_lane``, ``imb_lag``       Sample copy, chip sequencer, LAGS lag     48k
                                               accumulators, snapshot
Energy         ``imb_energy``                  Two lanes per cycle, 4 × LAGS squarers,   6.5k
                                               16-entry queue
Update engine  ``imb_update``, ``imb_log2``    Slot configuration, field contexts, slot  8k
                                               sequencer, average, share word,
                                               aggregate, SINR, share rebuild,
                                               read-back, clear
Bank wrappers  ``imb_power_bank`` (8),         Held word, entry merge, read-back         5k
               ``imb_sinr_bank`` (8),          register
               ``imb_share_bank``
Egress         ``imb_egress``                  16-entry message FIFO with credit return  1.6k
Registers      ``imb_regs``                    AXI4-Lite slave and register file on      6k
                                               ``cfg_clk``
Common         ``imb_reset_sync``,             Wrappers and sizes                        0.3k
               ``imb_clock_gate``,
               ``imb_pkg``
=============  ==============================  ========================================  =====

The update engine figure includes the latched copy of the schedule table
(1,280 flip-flops and its row select).

Ingress
-------

The ingress unit is the slave of the sample stream. It counts accepted beats,
applies the field and slot rules, and loads the sample register on each
accepted beat of an open slot. The sample register is split into eight port
registers, one for each lane group (below), each holding its chain's 48 bits.
Outside a slot the sample register does not load, and only the field_start
detection keeps running. The unit drives
``s_axis_tready`` from a flip-flop and keeps the framing error count and the
SAMPLE_HELD flag of STATUS, whose rules the interface document gives in
section 5.3. In an open slot ``s_axis_tready`` is low only for the snapshot
hold of section 6, so the flag's set term needs only ``s_axis_tvalid``, the
ready flip-flop and the slot state. The flag's flip-flop has the synchronous
core reset, and its clear comes from the register unit (section 2.8).

The sample stream's inputs arrive too late in the cycle for a clock gate's
enable, whose clock pin sits ahead of the registers in the tree. The
ingress gates therefore open on registered terms only: the beat counter's
gate, and outside a slot the port registers' and the field context's gates,
open while ``s_axis_tready`` is high, and the registers behind them hold
their value unless the beat loads them. In idle the 384 port flip-flops, the
field context and the beat counter are thus clocked in each cycle in which
ready is high, but they do not toggle.

Lanes and lags
--------------

Lane j = 8c + n serves chain c (0 to 3) and code n (0 to 7). Each lane has its
own copy of its chain's 48 sample bits and the chain's pair sums and
differences, loaded from the ingress feed register of its group and clock-gated
by the enable of the lane. A group is four lanes of one chain (codes 0 to 3 or
4 to 7), so the ingress has eight port and eight feed registers. A group's
registers load on a slot's first beats, while the lanes take the new
configuration, and afterwards only while one of its lanes is enabled, so that
a disabled group sees no toggles on its wires or inputs. Every clock gate and
flip-flop of a lane sits behind one lane gate, which runs during a flush, at
slot start and while an enabled lane's slot is active, so the clock tree of a
disabled lane stands still below that gate. The lane gates of lanes 2i and
2i + 1 sit behind one pair gate, which runs during a core reset or a clear,
at slot start and while either lane is enabled in an active slot. It runs
whenever either lane gate may run, so the tree from the pair gate down to the
two lane gates also stands still for a pair with both lanes disabled.
A chip sequencer steps through the latched code of the lane two chips per beat.
Each of the LAGS lags has a window counter and a pair of accumulators (I
and Q). The lane has one snapshot of 2 × LAGS values, and each lag writes its
pair when its window closes.

From release 3.1 on, each lag adds the chip-signed 13-bit terms of a beat
into its accumulators in the cycle after the chip decode, without the term
stage of release 3.0. A negative term is inverted, and its +1 is the adder's
only carry. A lag whose window closes on the low sample opens the next window
with the high sample of the same beat, which is loaded already negated where
its chip is negative, since a second carry would lengthen the accumulator
loop. The snapshots of the closing beat are therefore in place two cycles
after the close, as before release 3.0.

Energy
------

The energy unit starts on a field once beat CLOSE_BEAT of that field has been
accepted (section 3.3). It reads the snapshots of two lanes per cycle in the
order j = 0 to 31, for all lanes whether enabled or not, and forms their
energies with 4 × LAGS squarers. A pair whose lanes are both disabled in the
update engine's slot configuration takes its cycle but holds the select, square
and lag-sum registers, and the select of the snapshot multiplexers stays on the
last enabled pair, so the multiplexers do not toggle either. Its two results
repeat earlier values, which the update engine discards, since a disabled
lane's slot is empty. Results go into a 16-entry queue. A result that finds the
queue empty is handed to the update engine in the cycle in which it is produced
(same-cycle bypass). The unit pauses when the queue, counting the results still
in its pipeline, is full.

Reading starts three cycles after the close, a cycle after the lanes have
written the snapshots of that beat, which holds the update latency at 60 cycles
at LAGS = 2 (section 2.10). Before release 3.0 reading started two cycles after
the close, and in release 3.0 the lanes' term stage took the extra cycle.
Whether a pair is enabled, and the pair that the multiplexers select, are
registered one read ahead, loaded for pair 0 at the close and for each next
pair at each read. The lane enables cannot change in between, because a slot
starts only when the block is idle.

Update engine
-------------

The update engine holds the slot configuration and the field contexts. Its
slot sequencer issues one slot per cycle in the fixed order j = 0 to 31, and
the pipeline behind it performs the pair update of section 4 for each enabled
slot. The engine also rebuilds the share words when the scheduled beams change
(section 3.4), serves matrix read-back in free macro cycles (section 5.4) and
runs the clear (section 7).

The pipeline has 11 stages, and an issued slot moves on by one stage in each
cycle. The average and the aggregate change of section 4 are formed in stages
3 to 6, as the following table gives. k is the value latched at the slot
start (section 3.1). x₄ is the lane energy as stage 4 holds it, which is 1
where x = E_j is 0 and k = 0, and x otherwise. P + F is the entry with the
floor of section 2.5.1.

=====  ===========================================  ==========================================
Stage  Registers at its start                       Result
=====  ===========================================  ==========================================
3      Lane energy x, k                             x₄ into stage 4
4      x₄, entry P read from the power bank, k      Difference x₄ − P, 33 bits signed, the
                                                    shift (k, or 0 when P = 0, tested
                                                    before F is added), the floor flag F,
                                                    and P + F
5      P + F, x₄ − P, the shift, own share entry    Shifted difference (x₄ − P) >>> shift,
                                                    and (P + F) − share
6      P + F, shifted difference, (P + F) − share   P' = (P + F) + shifted difference, and the
                                                    aggregate change ((P + F) − share) +
                                                    shifted difference
=====  ===========================================  ==========================================

The aggregate change is applied only when the slot replaces its share entry.

Average floor
~~~~~~~~~~~~~

From release 1.2 on, an update writes an average of at least 1 (section 4.5).
The rule of release 1.1 gives an average u = 0 exactly when x = 0 and either
k = 0 or P ≤ 1. The floor is applied at two places, one in stage 3 for k = 0
and one in stage 4 for k > 0 with P ≤ 1, so that the arithmetic of stages 4
to 6 gives P' = 1 by itself.

With k = 0 the rule gives u = x, whatever P is. Stage 3 therefore carries a
lane energy of 0 into stage 4 as x₄ = 1 when k = 0, and stages 4 to 6 then
form P' = 1 and the aggregate change 1 − share. Nothing else reads the energy
after stage 3. Both places take k as latched at the slot start, and a slot
starts only when no update is in flight (section 3.1), so both see the same k
for an update. A clear (section 7) and a control reset leave the latched k of
the updates in flight as it is.

With k > 0, x = 0 and P ≤ 1, stage 4 sets the floor flag F = (x₄ = 0) and
(P[31:1] = 0), and the entry carried into stage 5 becomes P + F. This changes
only bits 1 and 0 (0 becomes 1, and 1 becomes 2). The shifted difference is −P
in both cases: for P = 0 the shift is 0 and x − P = 0, and for P = 1 it is
−1 >>> k = −1. The sums of stage 6 then give P' = (P + 1) − P = 1 and an
aggregate change of (P + 1 − share) − P = 1 − share. The difference x₄ − P,
the shift and the zero test of P that selects the shift keep the unchanged P.
With k = 0 and x = 0, x₄ is already 1, so F is 0 there.

Only three registers change their next-state logic: bit 0 of the lane energy
in stage 4 and bits 0 and 1 of the entry in stage 5. Their new fan-in cones
have 33 cells in the resynthesized netlist. No register is added, so the clock
tree and the scan chains are unchanged, and so are the throughput and the
latency (32 cycles per field, and 59 cycles at LAGS = 2, the size built).

Two other ways were tried and not taken. A zero sum detected in stage 6 from
the operands of its adders, and added as a carry into the aggregate-change
adder, gave resynthesized cones of 424 cells (the low bit of P' and the 33-bit
aggregate change), above the ECO's goal of 300 cells, and the aggregate-change
registers had only 32.7 ps of setup slack in release 1.1's sign-off. A single
flag for both cases in stage 4, with P + F formed by a 32-bit incrementer,
gave a cone of 121 cells with 16 gates between the stage-4 and stage-5
registers, which missed setup by 188 ps on the routed block (run
eco-floor-increment).

Release 1.2 is built as an ECO on the routed database of release 1.1. The
frozen RTL, model, testbench and cases stay as they are, and the change is
held in patches in ``eco/`` that are applied to a copy. The copy's RTL is
synthesized with the same script, and the fan-in cones of the changed
registers are taken from that netlist into release 1.1's final database,
where the register names match. Gates that drove only the old cones are
removed. A register output that already drives a path with little setup slack
feeds the new cone through a buffer placed beside the register. The new cells
are placed on sites freed by removing fill and decap cells only, and every
cell of the start layout keeps its place. The nets whose pins changed or moved
are rerouted by incremental global routing and detailed routing, the gaps are
filled again, and the final stage writes DEF and GDS. A sign-off configuration
of its own (``imb_eco``) compares the result with the start layout.

Bank wrappers
-------------

Each macro has a wrapper, which is placed in the pin channel beside the
macro. The wrapper holds the word read by the update engine, replaces one entry
and writes the merged word back, because the macros have no write mask. It
also has a separate 32-bit read-back register. The held word is loaded only by
the update engine's reads. Only the address, the entry select, the new entry,
the read-back data and the control lines cross the block between a wrapper and
the update engine.

Egress
------

The egress unit is a FIFO of 16 messages of 64 bits. ``upd_data`` and
``upd_valid`` come from its output register. Each message that leaves returns
one credit to the slot sequencer.

Registers
---------

The register unit is the AXI4-Lite slave and register file, clocked by
``cfg_clk``. Its outputs form the configuration bus, which the core latches at
each slot start. It also runs the control side of the read-back handshake,
sends the clear request to the core and builds STATUS from the core's state
signals. ID is a constant, whose bits 7:0 give the function revision
(interface document, section 11).

The unit exchanges the signals of the following table with the core units.
Each of them crosses between the clocks on an ordinary path, timed within one
``core_clk`` period because the rising edges of the two clocks are aligned
(section 9.1), and none has a synchronizer.

=========================  =====  ==================  ==================  =========  ==============================
Signal                     Width  From                To                  Clock      Use
=========================  =====  ==================  ==================  =========  ==============================
``cfg_*``                         Registers           Lanes, update       cfg_clk    Configuration bus, latched at
                                                      engine                         slot start (section 3.1)
``clear_request``          1      Registers           Update engine       cfg_clk    CONTROL.CLEAR, from a
                                                                                     flip-flop, high for one cycle
``rb_req``, ``rb_addr``    1, 15  Registers           Update engine       cfg_clk    Read-back request
``rb_ack``, ``rb_data``    1, 32  Update engine       Registers           core_clk   Read-back answer
``core_in_reset``          1      Update engine       Registers           core_clk   STATUS.CORE_RESET, and the
                                                                                     abort of window reads
``clear_busy``             1      Update engine       Registers           core_clk   STATUS.CLEAR_BUSY, and the
                                                                                     abort of window reads
``slot_active``            1      Ingress             Registers           core_clk   STATUS.SLOT_ACTIVE
``framing_errors``         16     Ingress             Registers           core_clk   STATUS.FRAMING_ERRORS
``sample_held``            1      Ingress             Registers           core_clk   STATUS.SAMPLE_HELD
``held_clear``             1      Registers           Ingress             cfg_clk    Clear of SAMPLE_HELD
``cfg_rst``                1      Control reset       Ingress             cfg_clk    The open slot takes no further
                                  synchronizer                                       field
=========================  =====  ==================  ==================  =========  ==============================

A signal from ``cfg_clk`` holds its value for a whole ``cfg_clk`` cycle, so
the core sees it at two ``core_clk`` edges. The update engine takes
``clear_request`` only at the first of them, the edge in the middle of the
``cfg_clk`` cycle, and only while no clear is pending or running. A flip-flop
holds the request for one ``core_clk`` cycle, and the request is taken only
while that flip-flop is 0, so a clear that ends between the two edges does not
start another one. A write waits for the response to the previous write, so
``clear_request`` is never high in two ``cfg_clk`` cycles in a row.
``held_clear`` comes from a flip-flop that is loaded with
the decode of the write channel's next state, on the edge that loads the
write registers, and is high in the cycle in which a write of 1 to STATUS
bit 3 takes effect (release 2.1 decoded it from the registers without a
flip-flop, with the same timing). Only the control reset acts after the
flip-flop, since the first cycle of a reset is not known a cycle ahead. The ingress compares it with its
value one ``core_clk`` cycle earlier, so that the clear acts only at the
first edge, in the middle of the ``cfg_clk`` cycle. STATUS is read through a
multiplexer on the core's flip-flops, so a read takes the state that they
hold after the middle edge.

Common wrappers
---------------

``imb_reset_sync`` synchronizes one reset pin with two flip-flops of its own
clock domain, the first of which takes the pin. ``imb_clock_gate`` wraps the
integrated clock gate cell ``ICGx1_ASAP7_75t_R`` and ties its test enable to
``scan_en``. The SRAM macros are instantiated only inside the bank wrappers,
and ``imb_pkg`` holds the sizes.

Per-field schedule
------------------

The following table gives the events of one field, counted in accepted beats d
after its field_start beat (d = 0). It holds for back-to-back fields at
LAGS = 4, with the stream running without gaps and ``upd_ready`` high. The
cycles from d = 41 on are planned figures. The RTL adds the port and feed
registers of the ingress and an energy pipeline stage that the plan left out,
and from release 3.0 on the energy unit starts reading a cycle later (section
2.4), so the last message leaves CLOSE_BEAT + 21 cycles after beat 31. The
following table gives the figure at each LAGS. Every value of release 3.1 is
measured by the bench's workload run at that LAGS (run tests-3.1, ``make
lags-latency``), and ``make latency-check`` requires them. Release 3.2 has
the values of release 3.1 (run signoff-clean-3.2). Of the earlier rows, the values at LAGS = 2 and release 3.0's
at LAGS = 5 were measured, and the others follow from CLOSE_BEAT.

====================  ==  ==  ==  ==
LAGS                  2   3   4   5
====================  ==  ==  ==  ==
Latency, release 2.1  59  60  60  61
Latency, release 3.0  60  61  61  62
Latency, release 3.1  60  61  61  62
====================  ==  ==  ==  ==

The bound is 64 cycles at every LAGS.

========  ============================================================
d         Event
========  ============================================================
0         field_start accepted with samples 0 and 1. The field context
          is pushed. At a slot start the configuration is latched, and
          a share rebuild starts if the scheduled beams changed.
31        Samples 62 and 63. Earliest window close (offset 0, lag 0).
32        Earliest next field_start.
40        Beat CLOSE_BEAT. Latest window close (offset 15, lag 3). The
          energy unit may start. The slot ends after this beat if it
          carries no field_start.
41 to 56  The energy unit reads two lanes per cycle.
44        First energy result. Slot 0 issues.
63        d = 31 of the next field, where its earliest window closes.
75        Slot 31 issues.
87        The message of slot 31 is on ``upd_data``, 56 cycles after
          beat 31.
========  ============================================================

Slots and fields
================

Slot start and end
------------------

A slot starts at an accepted field_start that finds the block idle. The core
latches the slot configuration in the cycle after the edge that accepts the
field_start, so the slot sees every write whose ``s_axil_bvalid`` has risen by
that edge, and no later one. The configuration is the codes, the offsets, the
lane enables, k, the scheduled beams, the noise floors and the whole 8 × 32
schedule table. The latched values hold for the whole slot, so a register
write takes effect at the next slot start.

The field_start rules that continue or end a slot are given in the interface
document, section 3. A slot ends after beat CLOSE_BEAT of its last field, so
the sample register, the lane copies and the window counters load until all
windows of that field have closed. ``s_axis_tready`` then stays low until the
update engine holds nothing of the slot, the share-group markers of disabled
lanes included (interface document, section 7.1). Only then is the block idle
and the idle clock gating takes over. The next field_start therefore always
starts a new slot with a new latch of the configuration.

Field contexts
--------------

Each accepted field of a slot pushes a field context into a three-entry queue.
The context holds the four receive beams and the field_index of the
field_start beat, together with the schedule row of that field taken from the
latched table (schedule[n][field_index] for n = 0 to 7). Each slot carries its
field's context down the pipeline, and the entry is freed once the field's
last slot has issued. Section 11.3 shows why three entries suffice.

Window close beat
-----------------

The latest window of a field belongs to offset 15 and lag LAGS − 1, so its last
sample is 77 + LAGS. That sample is carried by beat CLOSE_BEAT =
(77 + LAGS) / 2 in integer division, which the following table gives for each
LAGS.

==================  ==  ==  ==  ==
LAGS                2   3   4   5
==================  ==  ==  ==  ==
CLOSE_BEAT          39  40  40  41
Beats after d = 31  8   9   9   10
==================  ==  ==  ==  ==

Share rebuild
-------------

Share entry n of receive beam r holds the average of neighbor n's scheduled
beam into beam r, so share[r][n] = power[n][sched_beam[n]][r] at each slot
boundary. When a slot latches scheduled beams that differ from those of the
previous slot, the update engine rebuilds all 32 share words before the slot's
first update. After a core reset the previous scheduled beams count as all 0.

For each group g = 0 to 7 the rebuild reads word {sched_beam[n], g} of all
eight power banks in one cycle, which gives entry n of share words 4g to
4g + 3. The 32 share words are then written one per cycle. The rebuild takes
about 40 cycles (estimate) and is planned to end before the first slot issues
at d = 44. If it ends later, the first slot waits for it.

Arithmetic
==========

Correlation
-----------

The samples of a field are numbered from 0, the low sample of its field_start
beat, so beat d carries samples 2d in its low half and 2d + 1 in its high half.
Lag l of lane j = 8c + n correlates samples o_j + l to o_j + l + 63 of chain c
with chips 0 to 63 of code n, where o_j (0 to 15) is the offset of the lane. Chip i
multiplies sample o_j + l + i by +1 when the chip is 1 and by −1 when it is 0,
separately for I and Q. The products are added into 19-bit signed
accumulators, two samples per beat.

A window that starts on an odd sample takes one sample in its first beat and
one in its last. With fields 32 beats apart, the next field's window of the
same lag then opens in the beat in which the previous one closes. The low
sample of that beat ends the old window and the high sample opens the new one.
With fields further apart the windows of one lag leave a gap. They do not
overlap, because fields are at least 32 beats apart.

Each accumulator covers −131,072 to +131,072 in its 19 bits without wrapping
(section 11.3).

Snapshot
--------

When a lag's window closes, each of its accumulators is shifted right
arithmetically by 6 (floor) and the 13-bit result is written into the lane's
snapshot, which then covers −2048 to +2048.

Lane energy
-----------

The energy of lane j is E_j = Σ (I_l² + Q_l²), summed over the lane's lags l
from the snapshot values. It is unsigned and fits the 28 bits that carry it
(section 11.3).

Logarithm
---------

The logarithm log2(v) of an unsigned value v is a signed 8.8 number. For v = 0
it is 0x8000 (−128.0). Otherwise, with p the position of the leading one, it
is p × 256 + m, where m holds the eight bits of v below the leading one (bits
p − 1 to p − 8, with zeros below bit 0). The fraction is thus truncated. The
following table gives examples.

========  ====  =======  ===========
v         p     log2(v)  Value
========  ====  =======  ===========
0         none  0x8000   −128.0
1         0     0x0000   0.0
3         1     0x0180   1.5
1000      9     0x09F4   9.953125
2^36 − 1  35    0x23FF   35.99609375
========  ====  =======  ===========

Average
-------

P is the stored 32-bit unsigned average of a pair. With x = E_j and k from
EMA_SHIFT (0 to 15), an update first forms u = x when P = 0, and
u = P + ((x − P) >>> k) otherwise. The difference x − P is formed as a 33-bit
signed value and shifted arithmetically (floor), and the sum is taken modulo
2^32. u then lies between P and x and cannot overflow. The new average is
P' = u when u is at least 1, and P' = 1 when u = 0.

u is 0 exactly when x = 0 and either P ≤ 1 or k = 0, for example a silent
pair with P = 1, or an entry with P = 0 that takes x = 0. The floor keeps such
a pair measured, so that its next update averages x instead of taking it
whole. An update therefore never writes 0, and only a clear or a core reset
(section 7) sets an average to 0. P = 0 marks an entry that has not been
updated since the last clear. Every value derived from the average uses P'
after the floor: the power matrix entry, the share entry and the aggregate,
log2(P'), the SINR and the update message. The floor does not change the
upper bound, so P' never exceeds 2^28 − 1. Section 2.5.1 gives how the floor
is built.

Share and denominator
---------------------

When the transmit beam tx of a slot equals neighbor n's latched scheduled beam,
entry n of the working share word of receive beam r is replaced by P'. The
aggregate of beam r is the sum of the eight entries of that word after the
replacement. The denominator is D = N0[c] + Σ share[r][m] − share[r][n],
summed over m = 0 to 7. It is formed in 36 bits unsigned without wrapping
(section 11.3). D cannot be negative, since share[r][n] is one of the summed
entries. Because P' is at least 1, a share entry is 0 only while the pair of
its scheduled beam has not been updated since the last clear.

SINR
----

SINR = log2(P') − log2(D) in signed 8.8. The difference is formed in 17 bits
and saturated to the range −32768 to 32767 (−128.0 to 127.996). Since P' is at
least 1, log2(P') is at least 0 (0x0000 for P' = 1), and the logarithm of 0
can arise only for D. An update whose average was floored to 1 thus gets
SINR = −log2(D), which saturates to 127.996 (0x7FFF) when D = 0.

Update order
------------

For each field of a slot the slots j = 0 to 31 are processed in order, one per
cycle at full rate. Slot j belongs to chain c = j / 8 and code n = j mod 8. For
an enabled slot, tx = schedule[n][field_index] and r = rx_beam[c], both from
the field's context. The slot reads P = power[n][tx][r], computes P' and writes
it back, replaces the share entry when tx equals sched_beam[n], computes D and
the SINR, writes sinr[n][tx][r] and sends its update message. This order is
binding. Each slot sees the results of all earlier slots, in its field and
in earlier ones.

A disabled lane's slot is empty. It takes its issue cycle like any other slot
but makes no bank access and sends no message. The message of the highest
enabled lane of the slot configuration carries the last-of-field flag.

Memories
========

Macros
------

The 17 macros are listed in the following table, with sizes from their LEF
views. None of them has a write mask, so each entry write is a
read-modify-write of its word. The macros' Liberty views are typical-only, so
their read time of 218 ps and their power budgets are estimates.

============  ===================  ===============  ============  ============  ==========  =========
Memory        Macro                Count            Words × bits  Size (um)     Area (um²)  IR budget
============  ===================  ===============  ============  ============  ==========  =========
Power matrix  ``fakeram_256x128``  8, one per code  256 × 128     16.72 × 84.0  11,235.8    3 mW each
SINR matrix   ``fakeram_256x64``   8, one per code  256 × 64      16.72 × 42.0  5,617.9     2 mW each
Shares        ``fakeram7_64x256``  1                64 × 256      33.25 × 46.8  1,556.1     4 mW
Total                              17                                           18,409.8    44 mW
============  ===================  ===============  ============  ============  ==========  =========

Each macro takes its address at a clock edge and gives the read data after the
next edge. Its clock enable is high for a read or a write.

Memory maps
-----------

The following table gives the place of each entry.

============  =================  ==============================  ================  ==========
Memory        Word address       Entry                           Entry bits        Words used
============  =================  ==============================  ================  ==========
Power bank n  {tx[4:0], r[4:2]}  P of (n, tx, r), e = r[1:0]     [32e + 31 : 32e]  256
SINR bank n   {tx[4:0], r[4:2]}  SINR of (n, tx, r), e = r[1:0]  [16e + 15 : 16e]  256
Shares        r (0 to 31)        share[r][n]                     [32n + 31 : 32n]  32 of 64
============  =================  ==============================  ================  ==========

Words 32 to 63 of the shares macro are written only by the clear and are not
read.

Access schedule per slot
------------------------

An enabled slot issued in cycle s makes the accesses of the following table.
A slot never stalls once it has issued, and only issue can pause.

=====  ======  ============================================================
Cycle  Latest  Access
=====  ======  ============================================================
s      s       Power bank n read, word {tx, r[4:2]}
s + 2  s + 2   SINR bank n read, same word address
s + 3  s + 4   Power bank n write, entry r[1:0] replaced by P'
s + 9  s + 9   SINR bank n write, entry r[1:0] replaced by the SINR,
               message pushed into the egress FIFO
=====  ======  ============================================================

Bank n is used by slots j = n, n + 8, n + 16 and n + 24 of each field, and
fields keep the same order, so two slots that use one bank issue at least eight
cycles apart. The accesses of one slot therefore do not meet those of another
slot on a power or SINR bank.

The shares macro serves the four groups of eight slots (one group per chain).
Group c reads its working word one cycle before slot 8c issues, if one of its
lanes is enabled. It writes the word back five cycles after slot 8c + 7 issues,
if one of its slots replaced an entry.

Hazards
-------

The following table lists the places where two accesses can meet on one word
or one macro, and how each case is resolved.

==========  ====================================  ======================================================
Hazard      Case                                  Resolution
==========  ====================================  ======================================================
Power word  Read after write. Slots j and j + 8   Slot j writes by s + 4 and slot j + 8 reads at s + 8
            (chains c and c + 1, one code) use    or later, so the macro returns the new word. No
            the same word when both receive       forwarding is needed.
            beams have equal r[4:2].
SINR word   Read after write, for the same pair   Slot j writes by s + 9 and slot j + 8 reads at s + 10
            of slots.                             or later.
Share word  Read after write. Group c + 1 needs   When group c + 1 has the same receive beam as the last
            the word of its beam while the write  group of the slot that read the shares macro, that
            of group c may be pending.            working word is forwarded instead of read, whether or
                                                  not its write has been made. Otherwise the macro is
                                                  read. No write to that word can then be pending,
                                                  because the last group that wrote it issued its last
                                                  slot at least eight cycles earlier. Forwarding works
                                                  across field boundaries within a slot, not across
                                                  slots.
Share port  Read and write in one cycle. A pause  The write has priority. The read and the first slot of
            in slot issue can move the read of    group c + 1 wait one cycle. This happens only after a
            group c + 1 onto the write of group   pause, so the sustained rate is kept.
            c, for example a pause of five
            cycles, or fields 37 beats apart.
Read-back   Matrix read-back against the update   A read-back uses a cycle in which the target macro has
            engine.                               no access from slots, rebuild or clear. Its data goes
                                                  to the read-back register of the wrapper, not to the
                                                  held word. An entry that an update is writing returns
                                                  its old or its new value.
Rebuild     Share rebuild against slots and       The rebuild runs before the slot's first issue, when
            read-back.                            no slot is in flight. Read-backs wait until it ends.
Clear       Clear against issued slots.           The clear writes zeros only after all issued slots
                                                  have made their last bank writes.
==========  ====================================  ======================================================

Backpressure and credits
========================

Apart from a clear or a core reset, no update is ever dropped. The slot
sequencer issues a slot only while the egress FIFO has a free entry for each
message in flight plus one for the new slot. Empty slots follow the same rule.
When issue pauses, the energy queue fills and the energy unit pauses. Its
snapshots then stay unread, and ``s_axis_tready`` falls before any beat that
could close a window over an unread snapshot. The earliest such beat is d = 31
of the next field (offset 0, lag 0), so the hold is taken at that beat whatever
the offsets are. Windows count accepted beats, so a pause of the stream loses no
sample. A beat that the front end offers during the hold sets
STATUS.SAMPLE_HELD (section 2.2). The rules seen at the ports are given in the
interface document, section 7.

Clear
=====

A clear runs after each core reset and when CONTROL.CLEAR is written with 1.
It takes the following steps.

1. Slot issue and the ingress stop at once, and ``s_axis_tready`` falls.
2. The fields in progress are abandoned with their windows, snapshots, energy
   queue entries, contexts and slot state. The open slot ends, and a share
   rebuild that is running stops before its next write.
3. Slots already issued finish, write their banks and push their messages. The
   messages leave the egress FIFO as ``upd_ready`` allows, and the clear does
   not wait for them.
4. All words of the 17 macros are written with 0, word i of each macro in
   cycle i, in 256 cycles. The block is then idle and the next field_start
   starts a new slot.

After the clear every average, SINR and share entry is 0. Because an update
never writes an average of 0 (section 4.5), a power entry that still reads 0
later has not been updated since the clear.

Updates that had not issued are discarded, so the cleared field ends without a
last-of-field message. A clear request that arrives while a clear is pending or
running has no further effect. A request arrives at the first ``core_clk``
edge at which the update engine sees it (section 2.8), so one first seen at
the edge of the clear's last write has no effect, and one first seen at the
next edge starts a new clear. A clear changes neither the registers nor the
framing error count.

Floorplan
=========

Outline and regions
-------------------

The die is a rectangle of 1.6:1 with its long side east-west, and its core is
sized for 62% utilization of the frozen netlist's cells and macros. The die is
286.416 × 179.010 um and the core 282.096 × 174.690 um (section 11.1). The
data flows from west to east, and the regions are placed as the following
table gives.

============  ======================  ========================================  ===============
Region        Place                   Contents                                  Size (um)
============  ======================  ========================================  ===============
Lanes         West                    The 32 lanes in four horizontal bands,    80.0 × 174.7
                                      one per chain with chain 0 north, eight
                                      lanes each
Registers     Centre band, with the   Register file, placed beside the update   part of the
              update engine           engine that reads it                      centre band
Shares macro  East end of the lane    ``fakeram7_64x256``, pins east towards    33.25 × 46.8
              region, at mid height   the update engine
Spine         Between the lane        Logic that all chains share: energy       12 wide
              region and the banks    select, sample and configuration
                                      distribution
Power banks   North-east, at the      Eight ``fakeram_256x128`` in four         188.2 × 84
              north edge              mirrored pairs
SINR banks    South-east, flush with  Eight ``fakeram_256x64``, paired and      188.2 × 42
              the south edge          mirrored the same way
Centre band   Centre-east, between    Energy unit, update engine, egress FIFO   188.2 × 48.6
              the two rows
Pin channels  Between the macros of   Bank wrappers and the hold buffers of     14.0 wide
              each pair               the SRAM inputs
============  ======================  ========================================  ===============

The shares macro stands 14 um west of the bank rows, so that the spine and
the mouth of the centre band stay open. Between the bank rows it would leave
a gap of only 1.85 um under it, and its M1 to M4 obstructions would close the
centre band across its whole height. The chain bands take equal shares of
the lane region's free area, so the bands of chains 1 and 2, which the macro
crosses, are taller (38.9, 48.3, 48.6 and 38.9 um from north to south).

Banks n and n + 1 (n even) form a pair, with banks 0 and 1 farthest west. All
signal pins of a macro lie on its west edge on M4, so the western macro of each
pair is mirrored about the vertical axis and the pin edges of the pair face one
shared channel. The SINR pairs sit under the power pairs, so power bank n and
SINR bank n share one channel column with their wrappers. A channel narrower
than 14 um beside a macro gets a placement blockage, because rows there
receive no taps, and the floorplan check holds this. All signal pins of a
macro are on M4 at 0.048 um from its edge, so a flipped power bank stands
0.042 um below the core's north edge, where its pins meet the M4 tracks.

The shares macro's pins take every M4 track on its east face, and the lanes
of chain 2 pass under it towards the spine. A partial placement blockage of
25% density in front of that face (from 4 um inside the macro's east edge to
6 um east of it, and from 16 um below the macro to its top) thins the logic
there, so that the pin escapes keep their M2 and M4 tracks. Its rows are
kept, and the floorplan check holds the placed density of every blockage to
its figure. A full blockage holds no cells.

Pins
----

The pins are placed by edge as the following table gives. Pins on the west and
east edges use M4, and pins on the north edge use M5.

=====  ============================================================
Edge   Pins
=====  ============================================================
West   ``s_axis_tdata`` of chain c beside the band of chain c.
       ``s_axis_tuser``, ``s_axis_tvalid`` and ``s_axis_tready`` at
       mid height, between the bands of chains 1 and 2.
East   ``upd_data``, ``upd_valid`` and ``upd_ready`` beside the centre band.
North  ``s_axil_*``, resets and ``scan_*`` above the register file.
       ``core_clk`` and ``cfg_clk`` at the boundary between lanes
       and memories.
South  None.
=====  ============================================================

From release 3.0 on, every pin keeps the exact place, layer and size that it
has in release 2.1's routed layout, so the faster grade drops into the same
slot. The places are written as ``place_pin`` commands in
``flow/pin_places.tcl``, generated from that layout by
``flow/pin_places.py``, and fixed before the pin placer runs. The own check
``checks/pin_places.py`` compares the routed block's pins with them.

Routing and power grid
----------------------

Signals route on M1 to M7. The power grid has M1 rails and a mesh on M8 and M9,
fed from the block's M9 pins, with straps over each macro. The static IR drop
is at most 2.5% on each rail. The block is one level, so this whole limit is
its own. Clock nets use M5 and above with double width and spacing.

Spare cells
-----------

Spare cells let a later functional fix be made by a metal-only ECO, with the
base layers unchanged. They stand in clusters, and each cluster holds the
cells of the following table with one ``TIEHIx1`` and one ``TIELOx1``. The
kinds are those that the synthesized netlist uses most in the centre band
and the pin channels, where the update engine, the register file, the egress
and the bank wrappers are placed: flip-flops and inverters are 28% and 20%
of those cells, AND-OR and OR-AND gates (``AO21``, ``AO22``, ``AO32``,
``OA21`` and their kin) about 20%, buffers 4%, and XOR, XNOR, NAND and NOR
gates most of the rest. Every cell is RVT and of small drive, and the file
``flow/spare_mix.txt`` holds the mix for the placement script and the
floorplan check.

============  =========================  =====  ====================================
Name          Cell                       Count  Use in a fix
============  =========================  =====  ====================================
inv0, inv1    ``INVx1_ASAP7_75t_R``      2      Inversion, or a short delay
buf0          ``BUFx2_ASAP7_75t_R``      1      A buffer, or a hold delay
nand0         ``NAND2x1_ASAP7_75t_R``    1      Gating a term
nor0          ``NOR2x1_ASAP7_75t_R``     1      Gating a term
aoi0          ``AOI21x1_ASAP7_75t_R``    1      AND-OR with inversion
oai0          ``OAI21x1_ASAP7_75t_R``    1      OR-AND with inversion
xor0          ``XOR2x1_ASAP7_75t_R``     1      Compare, or invert under control
xnor0         ``XNOR2x1_ASAP7_75t_R``    1      Equality of two bits
ao0           ``AO21x1_ASAP7_75t_R``     1      An added term on a select
mux0          ``AO22x1_ASAP7_75t_R``     1      A two-way select, with an inverter
oa0           ``OA21x2_ASAP7_75t_R``     1      An added condition on an enable
flop0         ``SDFHx1_ASAP7_75t_R``     1      One more register bit
============  =========================  =====  ====================================

Each input is tied through the cluster's tie nets (``spare_cNN_hi`` and
``spare_cNN_lo``) so that the cell's output rests low, and the flip-flop's
clock, data and scan pins are tied low. The outputs are left open. The 15
cells stand in two rows of 58 sites, 3.13 × 0.54 um. The cells are named
``spare_cNN_NAME``, the ties ``spare_cNN_tiehi`` and ``spare_cNN_tielo``.

The clusters are placed at the end of the floorplan stage, after the taps and
before global placement, by ``flow/spare_cells.tcl``. They are fixed, and
the cells and their tie nets are dont_touch, so that no repair, tree, route
or fill step sizes, buffers, moves or removes them. The script finds the
regions from the macros. The dense region is the centre band (from 12 um
west of the bank rows to the core's east edge, between the rows) and the
eight pin channels. The rest of the core, the lane region and the spine, is
the coarse region. The clusters stand on two checkerboard lattices, with a
pitch of 12 um in the dense region and 20 um in the coarse one, each at the
free spot nearest to its lattice point. A lattice point that falls on a
macro, a halo or a blockage gets no cluster, and a cluster is then added at
the free spot nearest to each site that stays out of reach (section 11.5).

The spare flip-flops are not functional flip-flops. They sit on no scan
chain and no clock tree, and they are left out of the scan chain lengths,
the shift simulation and the share of flip-flops behind clock gates, which
count the functional flip-flops alone. The spare cells are counted in the
SLVT share, of which they lower the figure. A fix that needs a flip-flop
connects its clock pin to a leaf of the tree and stitches it into the
shortest chain (integration notes, section Metal-only ECO), after which it
counts as functional.

A spare that an ECO takes keeps its master, place and orientation and leaves
the ``spare_`` names, and it is listed in ``eco/spares_taken.txt`` with its
new name and its use. A tie that feeds a taken cell is listed under its own
name. Release 2.1 takes 22 cells and 4 ties from clusters c17, c21, c24,
c27, c32, c44 and c79 (section 12). Once clusters are opened, the reach rule
is held for each kind of the mix: every standard-cell site must lie within
45 um (Manhattan) of an untaken spare of each kind, ties included (section
11.5). The spare-cell check reads the list and fails on a taken spare that
is not listed, on a listed spare that is still tied or open, and on an
unlisted spare that is connected.

Spare and decap cells block M1 only, and signals route on M2 and above, so
neither takes routing tracks. A cluster that stands where the global route
is short of tracks, as at the centre band's west mouth (clusters near
x = 103 um, y = 80 to 91 um), is kept for its reach, but a fix there must
route through edges that are already full.

Decap
-----

Decoupling cells (``DECAPx1`` to ``DECAPx10``, RVT) are placed where the
supply current is drawn, after the clock tree and its repairs and before
global routing, by ``flow/decap_cells.tcl``, so that the router sees their M1
obstructions. They are fixed, and fill after routing uses filler cells only.
The places are the following:

- the free sites within 8.0 um of each clock buffer and clock gate, on its row
  and on the three rows above and below it;
- the free sites within 4.0 um of each accumulator register of the lanes;
- the free sites of the 16 rows above and below each macro's halo, along the
  macro, and within 6.0 um of its sides.

Each free gap is filled with the widest decap cells that fit, and the places
are filled in that order. The amount is derived in section 11.5. The
following table gives what run pnr-3.0-a6 (release 3.0) and run route-2.0
(release 2.0) placed. Capacitance is at TT and 0.7 V.

=================  ======  ==========  ==========  ======  ==========  ==========
..                 Release 3.0                     Release 2.0
-----------------  ------------------------------  ------------------------------
Place              Cells   Area (um²)  Cap. (pF)   Cells   Area (um²)  Cap. (pF)
=================  ======  ==========  ==========  ======  ==========  ==========
Clock cells        37,112  5,990       91.4        31,230  5,109       78.2
Lane accumulators  1,669   235         3.5         2,567   389         5.9
Macro edges        10,842  2,446       39.4        10,679  2,350       37.7
Total              49,623  8,672       134.3       44,476  7,847       121.7
=================  ======  ==========  ==========  ======  ==========  ==========

Release 2.0's places (5.0 um and two rows beside the clock cells, 2.4 um
beside the accumulators, 12 rows and 4.0 um along the macros) gave 6,725 um²
and 103.4 pF on release 3.0's larger netlist (run pnr-3.0-a2), less than
release 2.0's figure, so release 3.0 widened them. The lane accumulators get
fewer cells than before, because the clock cells' wider places, filled
first, take sites beside them.

Releases 1.0 to 1.2 carried decap cells as well, placed by the fill after
routing, because the platform appends its decap cells to the fill list for
every Vt after the first. Release 1.1's routed block held 43,513 of them,
about 127 pF (the SLVT cells taken at the RVT figures), spread over all the
free sites. Release 2.0's fill list overrides the platform's.

Clocking and test
=================

Clocks
------

``core_clk`` has a period of 625 ps and ``cfg_clk`` of 1250 ps in the 1.6 GHz
grade, and 680 ps and 1360 ps in the 1.47 GHz grade. The layout is built with
the 1.6 GHz constraints (``constraints/func_1600.sdc``) and signed off with
each grade's (``constraints/func.sdc`` for 1.47 GHz), while the shift mode's
constraints serve both. The port budgets keep their share of the period at
each grade, as the interface document gives in section 2. ``cfg_clk`` is
divided by 2 outside the block from the same source, so each rising edge of
``cfg_clk`` coincides with one of ``core_clk``. The clocks are related, and
paths between the domains are timed as synchronous paths of one ``core_clk``
period, without synchronizers on data. Section 2.8 lists the signals that
cross. The clock uncertainty is 20 ps for setup and 8 ps for hold. The block
has no asynchronous clocks.

Clock trees
-----------

Both trees are built to the same insertion delay, with a target of 340 ps and a
limit of 380 ps, and a skew of at most 60 ps within each tree and between the
two. The registers on port paths lie within 30 ps of the mean arrival, which is
the reference of the port budgets. The SRAM clock pins hang on the register
tree, with no separate macro tree: each macro has a buffer of its own on a
level of the tree chosen for its own paths, at most 30 ps before and, where
a level allows it, at most 20 ps after the registers' mean (release 3.0),
since the 380 ps limit holds for the macros' clock pins too. The clock gates are ``imb_clock_gate``
instances, and their levels count within the insertion limit.

Scan
----

The block has full scan with synchronous resets. In the ``shift`` mode both
clocks run in phase at 5 ns from the tester, with ``scan_en`` high. The 16
chains are cut to equal length within one flip-flop at any LAGS, which keeps
them within the 10% limit. A chain may pass from ``cfg_clk`` flip-flops to
``core_clk`` flip-flops through a lockup latch, and no chain ends on the first
stage of a synchronizer. The clock gates take ``scan_en`` as their test enable.
The RTL leaves ``scan_in`` unread and ties ``scan_out`` to 0, because the
chains are inserted and stitched after synthesis. The spare flip-flops of
section 8.4 are on no chain and do not count in the chain lengths.

Power
=====

Each register bank has a clock gate, with the enables of the following table.
At least 90% of the flip-flops sit behind a gate.

============================  ==========================================
Registers                     Gate enable
============================  ==========================================
Port register of a group      Accepted beat, on the slot's first beats
                              or with a lane of the group enabled
Feed register of a group      Sample beat, on the slot's first beat
                              or with a lane of the group enabled
Lane pair (outer gate)        Core reset, clear, slot start, or either
                              lane enabled while the slot is active
Whole lane                    Flush, slot start, or lane enable while
                              the slot is active
Lane copies and accumulators  Lane enable while a slot is open
Energy select and squares     Pair read with a lane of the pair
                              enabled
Snapshots                     Window close of the lag
Pipeline stages               Slot valid of the stage
Register file (outer gate)    A write or the reset
Configuration registers       Their write enables
Latched slot configuration    Slot start
============================  ==========================================

Every clock gate on a flip-flop's clock path is enabled while the reset of
its domain is asserted, so that the synchronous reset reaches the flip-flops
behind it. Outside a silent slot the
sample register does not load, so only field_start detection, the clock trunk
and leakage remain. SLVT cells are used only where a path needs them, and at
most 32% of the cells are SLVT.

Derived sizes and margins
=========================

Area and outline
----------------

The outline follows from the macro sizes and the frozen netlist's cell area,
as the following table shows. The flow takes the die and core as fixed
numbers, so a later netlist cannot move them.

==================  ==============================================  ==================  ========
Quantity            Derivation                                      Value               Basis
==================  ==============================================  ==================  ========
Macro area          8 × 16.72 × 84 + 8 × 16.72 × 42 + 33.25 × 46.8  18,409.9 um²        LEF
Cell area           Frozen netlist, 75,826 cells                    12,165.2 um²        Synthesis
Core area at 62%    (12,165.2 + 18,409.9) / 0.62                    49,314.7 um²
Core height         Die (W + 4.32) / (H + 4.32) = 1.6 at W × H of   647 rows,           Rows of
                    the core area gives H = 174.70 um, rounded to   174.690 um          0.27 um
                    whole rows
Die height          174.690 + 2 × 2.16                              179.010 um
Die width           1.6 × 179.010                                   286.416 um
Core width          286.416 − 2 × 2.16, 5,224 sites of 0.054 um     282.096 um
Utilization         30,575.1 / (282.096 × 174.690)                  62.04%
Die area            286.416 × 179.010, ratio 1.6000                 51,271.3 um²
Centre band height  174.690 − 0.042 − 84 − 42                       48.648 um           LEF
Lane region width   Bank rows' west edge 94.176 − 12 − 2.160         80.016 um           Floorplan
==================  ==============================================  ==================  ========

Latency and timing
------------------

The following table derives the timing figures of the per-field schedule.

===============  ========================================  ======================  ========
Quantity         Derivation                                Value                   Basis
===============  ========================================  ======================  ========
Field period     64 samples at two per beat                32 cycles               Exact
Update latency   (CLOSE_BEAT − 31) + 4 to the first        56 cycles at LAGS = 4,  Planned
                 energy result + 31 slots + 12 from issue  57 at LAGS = 5,
                 to ``upd_data``, that is CLOSE_BEAT + 16  against 64
Snapshot margin  Next field's earliest close at d = 63,    6 cycles (7 before      Planned
                 last read at d = 56, one cycle later      release 3.0)
                 from release 3.0 on
Rebuild margin   About 40 cycles of rebuild against the    about 4 cycles          Estimate
                 first issue at d = 44
SRAM read        218 ps within the 625 ps cycle            407 ps left             Estimate
===============  ========================================  ======================  ========

Queues and widths
-----------------

The queue depths and datapath widths follow from the rates and the sample
width, as the following table shows.

==============  ==================================================  ========================
Size            Derivation                                          Value
==============  ==================================================  ========================
Egress FIFO     At least the depth of the update pipeline from      16 entries
                issue to FIFO write (planned 10) plus one, so that
                slots issue in each cycle with ``upd_ready`` high
Energy queue    Two results in and one out per cycle for 16         16 entries with bypass
                cycles. The peak is 16 with the same-cycle bypass
                and 17 without it.
Field contexts  One field issuing, one closing its windows, one in  3 entries
                ingress. A fourth field cannot start before the
                second field's snapshots are read, and since the
                energy queue and pipeline hold fewer than 32
                results, that needs the first field's slots all
                issued and its context freed.
Accumulator     64 terms of magnitude at most 2048 (−2048 negated   19 bits
                gives +2048) span ±2^17, which needs 12 + 6 + 1
                bits signed
Snapshot        ±2^17 shifted right by 6 spans −2048 to +2048       13 bits
Energy          Each square is at most 2^22, so E_j is at most      28 bits carried, 26 used
                LAGS × 2^23, which is under 2^26 at LAGS = 5
Denominator     The noise floor and eight shares, each below 2^32,  36 bits
                sum below 9 × 2^32
Clear           One word per cycle in the 256-word macros           256 cycles
==============  ==================================================  ========================

Power budget
------------

Let full load be 1, let I be the idle power and let N be the slot power that
runs whatever lanes are enabled (the sample register and its broadcast, the
field and window control), all as fractions of full load. Quarter load runs
eight of the 32 lanes, so quarter load = I + N + 0.25 (1 − I − N), which is
0.25 + 0.75 (I + N). The quarter-load limit of 35% therefore requires
I + N ≤ 13.3%. The plan budgeted 10% for idle and 3% for N, which gives 34.75%
at quarter load and keeps idle below its limit of 15%.

The following table gives the parts as the own power check measures them at
the typical corner on the routed block, with extracted parasitics, the built
clock tree and the SRAM macros left out. The quarter-load run enables codes 0
and 1 on every chain (``LANE_ENABLE`` = 0x03030303). I + N is derived from the
quarter-load ratio by the formula above. The first column is release 1.0's
layout measured again with SRAM models that hold their read data (run
power-baseline), and the second is release 1.1 (run power-select-pairs).

=================  ===========  ===========  ========  ==========
Part               Release 1.0  Release 1.1  Budget    Limit
=================  ===========  ===========  ========  ==========
Idle (I)           5.19%        5.26%        10%       15%
Slot power (N)     7.80%        7.37%        3%        none alone
I + N              12.99%       12.64%       13%       13.3%
Quarter load       34.75%       34.48%       34.75%    35%
=================  ===========  ===========  ========  ==========

Idle takes far less than its share, so N may exceed its planned 3% while the
sum holds its limit. The split by unit in the power report shows why N is
far above its budget: the sample registers and their broadcast, which every
chain with an enabled lane needs, take about 3.8 mW, and the ungated clock
trunks about 2.4 mW, together about 8.4% of full load.

Spare cells and decap
---------------------

The spare cells must be at least 1% of the block's standard cells, and every
standard-cell site must lie within 25 um (Manhattan) of each cell of some
whole cluster. On a checkerboard lattice of pitch p no point lies farther
than p from a lattice point, so the 12 um and 20 um pitches leave 13 um and
5 um for the cluster's own extent (at most 1.7 um from its middle to a cell)
and for the shift from the lattice point to a free spot. Lattice points on
a macro or its halo get no cluster, and the sites that they would have
covered are reached by clusters added next to them. The following table
gives the counts of run route-2.0.

==============================  ===========  ========  ============
Region                          Sites (um²)  Clusters  Area each
==============================  ===========  ========  ============
Centre band and pin channels    14,043       49        287 um²
Lanes and spine                 13,163       15        878 um²
Added for reach                              27
Total                           27,206       91        299 um²
==============================  ===========  ========  ============

The 91 clusters hold 1,183 spare cells, 1.33% of the routed block's 89,202
standard cells, and the farthest site lies 23.9 um from a whole cluster
(floorplan check, run route-2.0). Most clusters added for reach stand along
the core's west and south edges and beside the shares macro and the spine,
where lattice points fell on macros or halos or too far from the edge.

A fix opens the clusters that it takes from, and the whole-cluster rule then
fails next to them. The rule for opened clusters is therefore set by kind,
at 45 um, so that any one cluster can give up every cell of a kind. On
release 2.0 the worst site after emptying one cluster of one kind lies
44.4 um from the next cell of that kind (XOR2 and the flip-flop), at the
north edge above clusters c24, c36, c48 and c60, each of which is the only
cluster within reach of the sites above it. Emptying two neighbouring
clusters of one kind can leave sites 64 to 67 um away, so a later fix must
spread its cells. After release 2.1 the worst site lies 42.7 um from an
untaken ``OA21``, at (122.8, 176.7) um above c24, whose ``NAND2``, ``AO21``
and ``OA21`` the clear of STATUS.SAMPLE_HELD takes next to the write
registers (run eco-2.1). The untaken ``NAND2``, ``AO21`` and ``TIEHI``
nearest to that site lie 42.0 to 42.4 um from it, and every other kind
stays within 24.1 um.

The dense lattice gives the centre band about three times the clusters per
area of the lane region. A fix in the update engine, the register file or
the egress then finds two to four clusters within 20 um of the logic it
changes, with two to four of each kind of the mix, which serves a fix of a
few gates and one or two registers. Release 1.2's floor would not fit: its
cones took 33 cells, AND3 to AND5 gates among them, and 11 buffers, while
the four clusters within 20 um of its registers hold four buffers and no
wide AND gate. The lanes are 32 copies of one datapath, and a change there
would need the same cells in every lane, more than metal alone can give, so
they need only the reach.

The decap is sized from the full-load power of the power report (run
views-1.2): 72.761 mW at the typical corner and 0.7 V, of which the clock
network draws 16.152 mW. At 1.4706 GHz one cycle draws 70.7 pC, and the
clock network 15.7 pC of it, all at the rising edge, where it is most
concentrated. The droop that the decap must hold at the clock cells during
that edge is at most 10% of VDD (70 mV), beside the static drop of at most
2.5%. The clock network's charge at that droop needs 224 pF. The kit's
Liberty files give no capacitance for the decap cells, so it was taken from
the kit's transistor netlists at TT and 0.7 V (``flow/decap_capacitance.py``),
as the following table gives.

===============  ===========  ==============
Cell             Width (um)   Capacitance
===============  ===========  ==============
``DECAPx1``      0.216        0.560 fF
``DECAPx2``      0.324        1.134 fF
``DECAPx4``      0.540        2.191 fF
``DECAPx6``      0.756        3.248 fF
``DECAPx10``     1.188        5.360 fF
===============  ===========  ==============

``DECAPx10`` gives 16.7 fF/um², so 224 pF would take 13,400 um², more than
the 12,300 um² that placement and the tree leave free. The places of section
8.5 took 7,847 um² of it in release 2.0, near the sources, for 121.7 pF, and
left the rest (9% of the core) for the timing repairs after global and
detailed routing. Release 3.0 places 8,672 um² for 134.3 pF. Release 3.1
places 9,789 um² and 152.8 pF in the same places (run pnr-3.1-b4), since
its smaller netlist leaves more sites free, and release 3.2 places 9,650 um²
and 150.1 pF (run pnr-3.2). These figures
are those of release 2.0's power at 1.47 GHz; at 1.6 GHz the clock network's
charge per cycle is no smaller, so the bound is no nearer.
The added decap alone would hold the clock network's charge to a droop of
129 mV (18% of VDD), so the 10% bound rests also on the capacitance of the
cells that do not switch at an edge and on the chip's supply, which no
analysis of the block covers. The bound stays open (pending item
decap-droop) until a dynamic drop analysis at chip level shows it.

RTL freeze
==========

The RTL was frozen at commit 060ccd8, which put each lane, each lane group's
port register and the register file behind gates of their own. A later
change to ``rtl/`` needs a reason from a report, a review or a failing test,
and is recorded with it. Release 1.1 added the lane pair gates and the held
select of the energy unit's snapshot multiplexers, for the slot power that
the split by unit showed (runs power-baseline and power-select-pairs), after
the review of section 3 of the design review. Release 1.2 left the frozen
RTL as it was and built its one change, the average floor, as an ECO on
release 1.1's routed database (section 2.5.1). Release 2.0 merges that
change into ``rtl/`` and rebuilds the block in full, so its RTL is release
1.2's. Release 2.1 leaves release 2.0's RTL as it is and holds its change,
STATUS.SAMPLE_HELD and function revision 2 in ID, in a patch in ``eco/``
that is applied to a copy. The change is made as a metal-only ECO with the
spare cells of section 8.4 on release 2.0's routed database. Release 3.0 merges
that patch into ``rtl/`` and adds, for the 1.6 GHz grade, the lanes' term
stage, the energy unit's select registered one read ahead, registered
enables of the ingress clock gates and the flip-flop of ``held_clear``, each
for a class of paths that failed at 625 ps (run timing-2.1-625). Release 3.2
adds the flip-flop through which the update engine takes ``clear_request``
once (section 2.8), for a case that its own test fails without it (run
tests-3.2), and is laid out anew.

At 62% utilization the frozen RTL gives the outline in the following table
(section 11.1). The flow settings hold these numbers, and sign-off holds the
die area as a goal of the specification (50,500 to 51,310 um²).

==========  ===========  ===========  ============  =======
Outline     Width (um)   Height (um)  Area (um²)    Ratio
==========  ===========  ===========  ============  =======
Die         286.416      179.010      51,271.3      1.600
Core        282.096      174.690      49,279.4      1.615
==========  ===========  ===========  ============  =======

The core keeps a margin of 2.16 um to the die edge on every side. The block is
one flat level, so its timing in the sign-off run is already the flat timing.

Revisions
=========

The releases of the block differ as the following table gives. Release 1.2
changes the average that an update writes where the rule of release 1.1 gives
P' = 0, that is for x = 0 with P ≤ 1 or k = 0, and with it every value that
is derived from that average. This departs on purpose from the update rule of
the earlier releases, under which an entry whose average decays to 0 became
empty again and took its next energy whole.

=======  ========  ==========================================================
Release  Section   Change
=======  ========  ==========================================================
1.0                First release.
1.1      2.3, 2.4  A clock gate over each lane pair and a held select on the
                   energy unit's snapshot multiplexers, to reduce slot power.
1.2      4.5       An update writes P' = 1 where the rule of release 1.1
                   gives P' = 0, also for an entry with P = 0 that takes
                   x = 0. An average no longer decays back to 0, so the next
                   update of that pair averages x instead of taking it
                   whole. P = 0 now marks only an entry that has not been
                   updated since the last clear.
1.2      4.6       A floored update that replaces its share entry puts 1
                   there instead of 0, so the aggregate and D of the other
                   pairs of that share word are 1 larger than in release
                   1.1.
1.2      4.7       A floored update has log2(P') = 0 (0x0000) instead of
                   −128.0 (0x8000), so its SINR is −log2(D), saturated.
                   Release 1.1 gave −128.0 for D ≥ 1 and 0 for D = 0. The
                   case P' = 0 with D = 0 no longer arises from an update.
1.2      2.5.1     The floor is built as an ECO on release 1.1's routed
                   database, in the next-state logic of the stage-4 lane
                   energy and of the stage-5 entry P. No register, port or
                   pin is added, and throughput and latency are unchanged.
2.0      8.4, 8.5  One full implementation of release 1.2's function, with
                   91 spare-cell clusters and 121.7 pF of decap placed
                   before routing, and fill of filler cells only. Ports,
                   pins, outline, macros, function, throughput and latency
                   are those of release 1.2.
2.1      2.2, 2.8  STATUS bit 3, SAMPLE_HELD, records a beat of an open
                   slot held back by ``s_axis_tready``, and a write of 1
                   clears it (interface document, section 5.3). The
                   ingress adds the flag and a register of the clear's
                   previous value, and the register unit adds the clear
                   and the read of bit 3.
2.1      2.8       ID gives function revision 2 in bits 7:0, where releases
                   1.0 to 2.0 give 1.
2.1      12        Made as a metal-only ECO with spare cells on release
                   2.0's layout. Ports, pins, outline, macros, throughput
                   and latency are those of release 2.0.
3.0      1, 9.1    A second speed grade: one layout closes at 625 ps
                   (1.6 GHz) and is signed off at 680 ps as well. Function,
                   register map, ports, pin places, outline and macros are
                   those of release 2.1.
3.0      2.3, 2.4  The lanes' term stage adds one cycle to the update
                   latency (60 at LAGS = 2, section 2.10). Throughput is
                   unchanged.
3.0      2.2, 2.8  The ingress clock gates open on registered terms, and
                   ``held_clear`` leaves the register unit from a
                   flip-flop, with the same timing at the ports.
3.0      8.5, 9.2  Decap places widened to keep release 2.0's amount on the
                   larger netlist; a macro's clock level is kept within
                   20 ps after the registers' mean where a level allows.
3.1      2.3, 2.4  The lanes' term stage is removed. Reading still starts
                   three cycles after the close, so the update latency is
                   unchanged (60 at LAGS = 2).
3.1      8.1       The blockage in front of the shares macro holds cells at
                   25% density, where its rows were cut before and it held
                   none.
3.2      2.8, 7    The update engine takes ``clear_request`` only at the
                   first ``core_clk`` edge of its ``cfg_clk`` cycle. In
                   releases 1.0 to 3.1 a request first seen at the last
                   edge of a running clear started a second clear, which
                   abandoned the slot that the next field_start opened.
=======  ========  ==========================================================
