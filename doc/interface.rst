..
   ============================================================================
   interface.rst : ports, formats, registers and reset behaviour of imb
   ============================================================================

===================================
Interference Map Builder: Interface
===================================

.. sectnum::

Ports
=====

The ports are listed in the following table. A budget is the external
input or output delay in the functional mode, counted from the mean clock
arrival at the registers of the block, because the front end, the scheduler and the
fabric are balanced to the insertion delay of the block. All outputs come straight
from flip-flops, and each input reaches a flip-flop through shallow logic.

==================  ===  =====  ============  ==========  ============================================
Name                Dir  Width  Clock         Budget      Description
==================  ===  =====  ============  ==========  ============================================
``core_clk``        in   1                                Core clock, 625 ps or 680 ps (below)
``cfg_clk``         in   1                                Control clock, ``core_clk`` divided by 2
``core_rst_n``      in   1      async         625 ps max  Core domain reset, active low
``cfg_rst_n``       in   1      async         625 ps max  Control domain reset, active low
``s_axis_tdata``    in   192    ``core_clk``  248 ps      Samples, two per chain (section 2)
``s_axis_tuser``    in   26     ``core_clk``  248 ps      Field start, field index, receive beams
                                                          (section 2)
``s_axis_tvalid``   in   1      ``core_clk``  248 ps      Beat valid
``s_axis_tready``   out  1      ``core_clk``  248 ps      Beat ready (section 7.1)
``upd_data``        out  64     ``core_clk``  313 ps      Update message (section 4)
``upd_valid``       out  1      ``core_clk``  313 ps      Message valid
``upd_ready``       in   1      ``core_clk``  313 ps      Message ready
``s_axil_awaddr``   in   17     ``cfg_clk``   690 ps      Write address, bytes
``s_axil_awvalid``  in   1      ``cfg_clk``   690 ps
``s_axil_awready``  out  1      ``cfg_clk``   690 ps
``s_axil_wdata``    in   32     ``cfg_clk``   690 ps
``s_axil_wstrb``    in   4      ``cfg_clk``   690 ps      Byte strobes, honoured per byte
``s_axil_wvalid``   in   1      ``cfg_clk``   690 ps
``s_axil_wready``   out  1      ``cfg_clk``   690 ps
``s_axil_bresp``    out  2      ``cfg_clk``   690 ps      OKAY or SLVERR
``s_axil_bvalid``   out  1      ``cfg_clk``   690 ps
``s_axil_bready``   in   1      ``cfg_clk``   690 ps
``s_axil_araddr``   in   17     ``cfg_clk``   690 ps      Read address, bytes
``s_axil_arvalid``  in   1      ``cfg_clk``   690 ps
``s_axil_arready``  out  1      ``cfg_clk``   690 ps
``s_axil_rdata``    out  32     ``cfg_clk``   690 ps
``s_axil_rresp``    out  2      ``cfg_clk``   690 ps      OKAY or SLVERR
``s_axil_rvalid``   out  1      ``cfg_clk``   690 ps
``s_axil_rready``   in   1      ``cfg_clk``   690 ps
``scan_en``         in   1      shift         2.0 ns      Scan enable, held at 0 in the functional
                                                          mode
``scan_in``         in   16     shift         2.0 ns      Scan chain inputs
``scan_out``        out  16     shift         2.0 ns      Scan chain outputs
==================  ===  =====  ============  ==========  ============================================

The AXI4-Lite interface has no protection signals. The reset budget is the
longest delay from the pin to the first synchronizer stage. In the ``shift``
mode both clocks come from the tester at 5 ns, and the scan budgets apply.

From release 3.0 on, the block has two speed grades, which one layout serves.
The table above gives the budgets of the 1.6 GHz grade. The 1.47 GHz grade,
in which the block drops in for the earlier releases, keeps each port's share
of the period, as the following table gives. The reset budget of 625 ps
holds in both grades.

==================================  ===========  ============
Item                                1.6 GHz      1.47 GHz
==================================  ===========  ============
``core_clk``, ``cfg_clk`` periods   625, 1250    680, 1360 ps
                                    ps
``s_axis_*`` budgets                248 ps       270 ps
``upd_*`` budgets                   313 ps       340 ps
``s_axil_*`` budgets                690 ps       750 ps
``scan_*`` budgets (shift, 5 ns)    2.0 ns       2.0 ns
==================================  ===========  ============

Sample stream
=============

A beat is accepted in a cycle in which ``s_axis_tvalid`` and
``s_axis_tready`` are both high. Each beat carries two samples of each chain,
laid out as the following table gives. Samples are two's complement.

========================  ==================================================
Bits of ``s_axis_tdata``  Content
========================  ==================================================
[48c + 11 : 48c]          I of the earlier sample of chain c (even sample
                          number)
[48c + 23 : 48c + 12]     Q of the earlier sample
[48c + 35 : 48c + 24]     I of the later sample
[48c + 47 : 48c + 36]     Q of the later sample
========================  ==================================================

``s_axis_tuser`` is read only on an accepted beat that carries field_start,
with the fields of the following table. On other beats it is ignored.

========================  =================================
Bits of ``s_axis_tuser``  Field
========================  =================================
0                         field_start
5:1                       field_index (0 to 31)
5c + 10 : 5c + 6          Receive beam of chain c (0 to 31)
========================  =================================

Front-end contract
==================

The front end delivers each field whole, as 32 accepted beats that begin with
the beat carrying field_start. ``s_axis_tvalid`` may stay low between beats for any
time, and the block also loses nothing if an offered beat is withdrawn before
it is accepted, because fields are counted in accepted beats. Within a slot, let d be the
number of accepted beats since the field_start of the current field (that beat
is d = 0). A field_start is handled as the following table gives. CLOSE_BEAT
is 40 at LAGS = 4, and its value for other LAGS is given in the specification
(Interference Map Builder: Specification), section 3.3.

================================  ============================================================
When the field_start is accepted  Outcome
================================  ============================================================
Block idle                        Starts a slot, whose first field this is.
In a slot, d < 32                 Ignored. The beat's samples belong to the current field, and
                                  the framing error count rises by one.
In a slot, 32 ≤ d ≤ CLOSE_BEAT    Starts the next field of the slot.
================================  ============================================================

If beat d = CLOSE_BEAT carries no field_start, the slot ends after that beat
and drains (section 7.1). A field_start that comes later is held by
``s_axis_tready`` and starts a new slot. The front end must therefore keep
streaming until beat CLOSE_BEAT of a slot's last field has been accepted,
which is at most 10 beats after the field's last beat for any LAGS. If those
beats do not come, the slot stays open and its last field's updates wait for
them. Beats accepted while the block is idle are dropped unless they carry
field_start.

The framing error count is 16 bits wide and saturates at 0xFFFF. Only a core
reset clears it. A field_start ignored because of a control reset (section
8.3) is not counted unless its d is below 32. A field_start accepted in the
first ``core_clk`` cycle of a clear is not counted.

Update stream
=============

Each update leaves as one 64-bit message with the fields of the following
table.

====================  ========================
Bits of ``upd_data``  Field
====================  ========================
15:0                  SINR, signed 8.8
47:16                 New average P', unsigned
52:48                 Receive beam r
57:53                 Transmit beam tx
60:58                 Code n
62:61                 Chain c
63                    Last-of-field
====================  ========================

Messages leave in issue order, field by field, and within a field in lane
order j = 8c + n with disabled lanes skipped. Bit 63 is set on the message of
the highest enabled lane, and a slot with no enabled lane sends nothing. The
values follow the specification, section 4.

P' is at least 1 in every message, because an update whose average would
come out as 0 writes 1 instead (specification, section 4.5). That happens for
an energy x = 0 with P ≤ 1 or with k = 0. P' never exceeds 2^28 − 1, so bits
47:44 are always 0. A message with P' = 1 carries log2(P') = 0 in its SINR,
which is then −log2(D), or 0x7FFF (127.996) after saturation when D = 0.

With all lanes enabled, back-to-back fields and ``upd_ready`` high, the block
takes one field every 32 beats and sends 32 messages per field. The last
message of a field then leaves at most 64 cycles after the field's beat d = 31
at LAGS = 4. From release 3.0 on it leaves 60 cycles after beat 31 at LAGS =
2, the size built, one cycle later than in release 2.1, and 62 at LAGS = 5.
The bound holds for every field of a slot, at any field spacing and lane
enables, while ``upd_ready`` stays high and beats d = 31 to CLOSE_BEAT come
without gaps. The workload run of the testbench reports these figures as
field_cycles, field_updates and update_latency_cycles.

Registers
=========

Access rules
------------

The control interface is AXI4-Lite with 32-bit data and 17-bit byte addresses.
Address bits 1:0 are ignored. The slave takes one write and one read at a time,
and the two are independent. A control reset returns the registers to the
values in the table. A write takes effect in the ``cfg_clk`` cycle after the
later of its address and its data is accepted, and ``s_axil_bvalid`` rises at
the end of that cycle. A register read is served in the cycle after its
address is accepted, and ``s_axil_rvalid`` rises at the end of that cycle. The
following rules apply to all accesses.

* Writes honour ``s_axil_wstrb`` per byte.
* Unused bits read 0, and writes to them are ignored.
* Writes to read-only registers and fields are ignored with OKAY.
* Unmapped addresses in 0x00000 to 0x07FFF read 0 with OKAY, and writes there
  are ignored with OKAY.
* A write anywhere in 0x08000 to 0x1FFFF returns SLVERR and changes nothing.
* A read of a register whose address is accepted no later than the last
  handshake of a write to it (address or data) is served no later than the
  cycle in which the write takes effect, and returns the value before the
  write. A read accepted later returns the written value. STATUS.SAMPLE_HELD
  is the exception (section 5.3).
* A write to STATUS changes only SAMPLE_HELD, which is write-one-to-clear.

Register changes reach the core at the next slot start (specification,
section 3.1).

Register map
------------

The registers are listed in the following table. Indices run over c = 0 to 3,
n = 0 to 7, j = 0 to 31 and f = 0 to 31.

====================  =================  ======  ==========  ==============================================
Address               Name               Access  Reset       Fields
====================  =================  ======  ==========  ==============================================
0x00000               ID                 RO      0x494D4202  Bits 31:8, block code 0x494D42 ("IMB"). Bits
                                                             7:0, function revision (section 11).
0x00004               CONTROL            WO      0           Bit 0 CLEAR. Writing 1 starts a clear of all
                                                             memories. Reads return 0.
0x00008               STATUS             RO/W1C              Section 5.3
0x00010               LANE_ENABLE        RW      0           Bit j enables lane j = 8c + n
0x00014               EMA_SHIFT          RW      0           Bits 3:0, the shift k of the average
0x00020 + 4c          NOISE_FLOOR[c]     RW      0           Bits 31:0, noise floor N0 of chain c, unsigned
0x00040 + 4n          SCHEDULED_BEAM[n]  RW      0           Bits 4:0, scheduled transmit beam of neighbor
                                                             n
0x00080 + 8n          CODE_LO[n]         RW      0           Bit i holds chip i of code n, i = 0 to 31
0x00084 + 8n          CODE_HI[n]         RW      0           Bit i holds chip 32 + i of code n
0x00100 + 4j          OFFSET[j]          RW      0           Bits 3:0, arrival offset o_j of lane j
0x00400 + 4(32n + f)  SCHEDULE[n][f]     RW      0           Bits 4:0, transmit beam of neighbor n in field
                                                             f
====================  =================  ======  ==========  ==============================================

Status register
---------------

STATUS shows the state of the core domain with the fields of the following
table. A core reset sets them to the values in the table, and a control reset
does not change them. A read of STATUS returns every field as it stands after
the ``core_clk`` edge in the middle of the ``cfg_clk`` cycle in which the read
is served (section 5.1).

=====  ==============  ======  ================  ==============================================
Bits   Field           Access  Core reset value  Meaning
=====  ==============  ======  ================  ==============================================
0      SLOT_ACTIVE     RO      0                 A slot is open or draining
1      CLEAR_BUSY      RO      1                 A clear is pending or running, including the
                                                 clear after a core reset
2      CORE_RESET      RO      1                 The core domain is in reset or in the clear
                                                 that follows it
3      SAMPLE_HELD     W1C     0                 A beat of an open slot has been held back
                                                 since the flag was last cleared
15:4                   RO      0                 Reserved
31:16  FRAMING_ERRORS  RO      0                 Framing error count (section 3)
=====  ==============  ======  ================  ==============================================

SLOT_ACTIVE is 1 from the edge that accepts a slot's first field_start.
FRAMING_ERRORS counts an ignored field_start one ``core_clk`` edge after the
edge that accepts it.

SAMPLE_HELD is set in every ``core_clk`` cycle in which a beat is held back,
that is, in which ``s_axis_tvalid`` is high and ``s_axis_tready`` is low while
a slot is open. In an open slot the ready is low only for unread snapshots
(section 7.1), so the flag shows that the block has held back the front end,
as it does when the update stream is held back long enough (section 7.2).
The drain at the end of a slot, a core reset and beats offered while the
block is idle never set it, nor do beats offered after a clear has ended the
slot. A clear begins at the ``core_clk`` edge in the middle of the
``cfg_clk`` cycle after the one in which the write of CONTROL.CLEAR takes
effect, and it ends the open slot at the next ``core_clk`` edge. In that
first ``core_clk`` cycle of the clear the slot is still open, and a beat held
back there for unread snapshots sets the flag. A hold during which the front end offers no
beat does not set it either, and no sample is lost in a hold.

The flag stays set until a core reset or a write to STATUS with
``s_axil_wstrb[0]`` high and ``s_axil_wdata[3]`` at 1 clears it. Every other
write leaves it as it is, and so do a clear and a control reset. A write that
takes effect while the control reset is asserted clears nothing, because the
register file forces its write data to 0 during the reset. The flag may
therefore show a hold from before a control reset, and software should clear
it when it starts.

Software clears the flag by writing exactly 0x00000008 to STATUS, once when
it starts and after each read that found the flag set. It must never write
back a value read from STATUS, and a register test that writes all ones to
every address clears the flag. A read that must see the clear is issued
after ``s_axil_bvalid`` of the clearing write.

A write of 1 clears the flag at the ``core_clk`` edge in the middle of the
``cfg_clk`` cycle in which the write takes effect, before ``s_axil_bvalid``
rises. The clear acts once, at that edge. A beat held back in the
``core_clk`` cycle that ends at that edge sets the flag again, because a set
and a clear at one edge leave it set. A beat held back later sets it as usual.
A STATUS read served in the cycle in which the clear takes effect already
sees the flag after the clear, unlike a read of another register (section
5.1). The following table gives the outcome for a clear that takes effect in
``cfg_clk`` cycle N.

=============================================  ===================================================
Event                                          SAMPLE_HELD
=============================================  ===================================================
Beat held back before cycle N                  Cleared in the middle of cycle N
Beat held back in the first ``core_clk``       Set after the middle of cycle N, since the set
cycle of N                                     wins
Beat held back in the second ``core_clk``      Cleared in the middle of cycle N, set again at the
cycle of N, or later                           end of the cycle in which the beat is held
STATUS read accepted before the write's last   Value before the clear
handshake (address or data)
STATUS read accepted in the same cycle as the  Value after the clear, which is 1 only if a beat
write's last handshake, or later               was held back from the first ``core_clk`` cycle of
                                               N up to the edge at which the read samples STATUS
=============================================  ===================================================

Matrix read-back
================

The maps are read through three read-only windows, whose addresses follow the
formulas of the following table.

======  ====================================  ==============================  =============================
Window  Address                               Indices                         Data
======  ====================================  ==============================  =============================
Power   0x08000 + 4 (1024 code + 32 tx + rx)  code 0 to 7, tx and rx 0 to 31  P, 32-bit unsigned
SINR    0x10000 + 4 (1024 code + 32 tx + rx)  code 0 to 7, tx and rx 0 to 31  SINR sign-extended to 32 bits
Share   0x18000 + 4 (8 rx + n)                rx 0 to 31, n 0 to 7            share[rx][n], 32-bit unsigned
Unused  0x18400 to 0x1FFFF                                                    0 with OKAY, at any time
======  ====================================  ==============================  =============================

A power entry reads 0 only if its pair has not been updated since the last
clear or core reset, since every update writes an average of at least 1. A
share entry holds the average of neighbor n's scheduled beam, as the last
slot latched it, into rx (specification, section 3.4), so it reads 0 only
while that pair has not been updated since the last clear. A write of
SCHEDULED_BEAM shows in the share window only after the next slot start has
rebuilt the shares. An SINR entry of 0 gives no such mark,
because an update can write an SINR of 0.

A window read is served in a cycle in which the target macro is free
(section 9). It returns the value of the entry at that cycle, and an entry that an
update is writing then returns its old or its new value. While STATUS shows
CORE_RESET or CLEAR_BUSY, a window read returns SLVERR with ``s_axil_rdata``
at 0. A window read waits while a share rebuild runs. With the macro free,
``s_axil_rvalid`` is high 4 ``cfg_clk`` cycles after the address is accepted.
A read of the share word that the update engine holds in its working
register is answered from that register without a macro read, and may come
one cycle sooner, 3 ``cfg_clk`` cycles after the address. Under traffic the
read waits for a free macro cycle, so no bound is given.

Backpressure
============

Sample port
-----------

``s_axis_tready`` is high in idle and in an open slot, and low in the cases of
the following table.

================  ====================================  ======================================================
Cause             Low from                              High again
================  ====================================  ======================================================
Core reset        The core reset (section 8.2)          After the clear that follows the reset (section 8.5)
Clear             The second ``core_clk`` cycle of the  With no slot in flight, at the 258th ``core_clk`` edge
                  clear (section 5.3)                   after the edge at which the clear begins. The clear
                                                        after a core reset begins at the edge at which the
                                                        synchronized reset falls. Issued slots delay the
                                                        writes until they have finished.
Slot drain        The cycle after beat d = CLOSE_BEAT   With ``upd_ready`` high through the slot, from a cycle
                  of a slot's last field                between the later of T + 3 and C + 44 and the later of
                                                        T + 3 and C + 55, where C is the cycle that accepts
                                                        beat CLOSE_BEAT and T the one in which the slot's last
                                                        message is transferred, at LAGS = 2 and 5. With lane
                                                        31 enabled it is T + 3. Within that range the cycle
                                                        depends on the lane enables.
Unread snapshots  Before a beat that could close a      When those snapshots have been read
                  window of the next field while a
                  snapshot of the previous field is
                  unread, at the earliest its d = 31
================  ====================================  ======================================================

A control reset alone does not lower ``s_axis_tready``. A beat that the front
end offers while the ready is low for unread snapshots sets
STATUS.SAMPLE_HELD (section 5.3).

Update port
-----------

``upd_valid`` and ``upd_data`` come from flip-flops. Once ``upd_valid`` is
high, it stays high with ``upd_data`` unchanged until a cycle with
``upd_ready`` high, in which the message is transferred. ``upd_ready`` may stay
low for any number of cycles, and no message is lost. A full egress FIFO stops
slot issue, the energy queue then fills, and ``s_axis_tready`` falls as the
table above gives. The only exception to these rules is a core reset, which
empties the egress FIFO and lowers ``upd_valid`` without a transfer.

Clocks and resets
=================

Clocks
------

``cfg_clk`` is ``core_clk`` divided by 2 outside the block from the same
source, and each rising edge of ``cfg_clk`` coincides with a rising edge of
``core_clk``. Data crosses between the domains on ordinary synchronous paths.
Both clocks must run while either reset is asserted.

Reset structure
---------------

Each reset pin is asynchronous and active low. It is synchronized by two
flip-flops of its clock, the first of which takes the pin. All other
flip-flops have a synchronous reset from the synchronizer output, or hold
data that a reset valid bit qualifies. There is no asynchronous reset inside
the block. The outputs that a reset holds low are low at most 4 cycles of its
clock after its pin falls, and a transfer accepted before that is abandoned
with the rest of the work of that domain. A write that has taken effect
before the synchronized reset asserts keeps its effect, and one that would
take effect in the reset's first cycle has none (section 5.3).

Reset of each domain
--------------------

The following table gives what each reset does. A reset of both domains
together has both effects, and the order in which the two are released is free.

=============  ========================================  ============================================================
Reset          While asserted                            After release
=============  ========================================  ============================================================
Core alone     All fields, slots, contexts, energy       A clear of all 17 macros runs with ``s_axis_tready`` low.
               results and issued updates are            The previous scheduled beams count as all 0. The block is
               abandoned, and the egress FIFO is         then idle.
               emptied. ``s_axis_tready`` and
               ``upd_valid`` are low. The framing error
               count and SAMPLE_HELD are cleared.
               STATUS shows CORE_RESET and CLEAR_BUSY,
               and window reads return SLVERR. The
               registers keep their values and register
               accesses work.
Control alone  The registers go to their reset values,   The next field_start that finds the block idle starts a slot
               with all lanes disabled, and STATUS       with the registers as they are then.
               keeps its fields.
               ``s_axil_awready``, ``s_axil_wready``,
               ``s_axil_arready``, ``s_axil_bvalid``
               and ``s_axil_rvalid`` are low, and a
               transfer in progress is abandoned
               without a response. In the core, a slot
               that is open while the core sees the
               reset takes no further field. Its
               accepted fields finish with their
               latched configuration and contexts, its
               later field_starts are ignored, and it
               drains as usual. The maps are not
               changed.
=============  ========================================  ============================================================

A field_start that finds the block idle during a control reset still starts a
slot, which then ends after its first field. All registers reset on one
``cfg_clk`` edge, so such a slot latches either the values before the reset or
the reset values, not a mix. With the reset values all its lanes are
disabled and it sends no message.

Minimum reset length
--------------------

Each reset pin must be held low for at least 4 cycles of its clock, that
is 4 ``core_clk`` cycles for ``core_rst_n`` and 4 ``cfg_clk`` cycles for
``cfg_rst_n``. The first synchronizer stage may take the pin one edge late,
so 4 cycles give at least 3 cycles of synchronized reset. One cycle resets
all flip-flops, because the clock gates are held open during a reset. A
second cycle makes the reset visible in the other domain and returns the
read-back handshake to idle. Two cycles of synchronized core reset always
include a ``cfg_clk`` edge, so the control side sees CORE_RESET, and the clear
that follows keeps it visible. A control reset lowers ``rb_req``, and the core
lowers ``rb_ack`` within the next two ``core_clk`` cycles, before the control
domain leaves reset. The third cycle is margin.

First cycle after each reset
----------------------------

After ``core_rst_n`` rises, the synchronized reset falls 2 or 3 ``core_clk``
cycles later, and the clear of 256 cycles follows at once. ``s_axis_tready``
rises at the 258th ``core_clk`` edge after the edge at which the synchronized
reset falls (section 7.1), and a beat presented in the cycle after that edge
is accepted. If it carries field_start it starts a slot. ``upd_valid``
stays low until the first message of that slot. Window reads are served from
the cycle in which STATUS shows CORE_RESET and CLEAR_BUSY clear. The
testbench run resets holds ``s_axis_tready`` low for the 256 cycles of the
clear.

After ``cfg_rst_n`` rises, the synchronized reset falls 2 or 3 ``cfg_clk``
cycles later. The readies rise at the edge after the one at which the
synchronized reset falls. If the first synchronizer stage takes the pin high
at ``cfg_clk`` edge g, the synchronized reset falls at g + 1,
``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` are high from
g + 2, and the first handshake can be at g + 3. Reads return the reset
values. ``s_axil_bvalid`` and ``s_axil_rvalid`` stay low until a transfer
completes.

Read-back across the clock domains
==================================

A window read crosses from the control domain to the core by a four-phase
handshake on ``rb_req`` (control domain, with a stable address ``rb_addr``)
and ``rb_ack`` (core domain, with the data ``rb_data``). The following table
gives the steps of one read.

====  ======  ============================================================
Step  Domain  Action
====  ======  ============================================================
1     cfg     The read address is accepted. If STATUS shows CORE_RESET or
              CLEAR_BUSY, the read ends at once with SLVERR. Otherwise
              ``rb_req`` rises with ``rb_addr``.
2     core    The core sees ``rb_req`` and reads the macro in the first
              cycle in which it is free. The data is taken into the
              read-back register of the wrapper.
3     core    ``rb_ack`` rises with ``rb_data``, if ``rb_req`` is still
              high.
4     cfg     At its next edge the control side sees ``rb_ack``, returns
              ``rb_data`` with OKAY and lowers ``rb_req``.
5     core    The core sees ``rb_req`` low and lowers ``rb_ack``.
6     cfg     A new ``rb_req`` may rise only once ``rb_ack`` is seen low.
====  ======  ============================================================

While ``rb_req`` is high, the control side watches STATUS. When it shows
CORE_RESET or CLEAR_BUSY, ``rb_req`` falls and the read ends with SLVERR and
``s_axil_rdata`` at 0. This check takes priority over ``rb_ack``, so a read
that meets a core reset before it completes ends with SLVERR. A reset that
meets a read-back has the outcome of the following table in each step.

============  ========================================  ============================================================
Step reached  Core reset                                Control reset
============  ========================================  ============================================================
1             SLVERR                                    The read is abandoned without a response.
2             The read is abandoned, and the control    ``rb_req`` falls, and the core cancels the read. No
              side returns SLVERR.                      response.
3             ``rb_ack`` falls with the reset. The      ``rb_req`` falls, and the core lowers ``rb_ack``. No
              control side returns SLVERR, unless it    response.
              completed the read with OKAY before it
              saw CORE_RESET.
4             The read has completed with OKAY.         ``s_axil_rvalid`` falls and the response is lost. The core
              ``rb_ack`` falls with the reset.          lowers ``rb_ack``.
5 or 6        No effect on the read.                    No effect on the read.
============  ========================================  ============================================================

Meeting requests
================

The following table lists the places where two requests can meet on one
address or resource, with the outcome or the statement that the order is free.

===  ======================================  ========================================================
No.  Case                                    Outcome
===  ======================================  ========================================================
1    AXI read and write to one register in   The read returns the value before the write (section
     one cycle                               5.1).
2    Window read of an entry that an update  The old or the new value, with OKAY.
     is writing
3    Window read during a core reset or a    SLVERR with ``s_axil_rdata`` at 0. The macro is not
     clear                                   read.
4    Window read and a CLEAR request         OKAY with the value before the clear if the core served
     together                                the read first, otherwise SLVERR. The order is free.
5    Window read during a share rebuild      The read waits for the end of the rebuild and returns
                                             the rebuilt value.
6    Write to a window                       SLVERR, no effect.
7    CLEAR written during a clear, or while  OKAY. The running or following clear is the only one.
     the core is in reset
8    CLEAR written during traffic            The open slot ends at once and the fields in progress
                                             are abandoned. Issued updates still leave the stream,
                                             unissued ones are discarded, and the cleared field has
                                             no last-of-field message. After the clear all windows
                                             read 0.
9    field_start during slot drain           Not accepted while ``s_axis_tready`` is low. Accepted
                                             when it rises, and it starts a new slot with the
                                             registers as they stand after the edge that accepts
                                             it.
10   field_start with d below 32 in a slot   Ignored and counted (section 3).
11   Register write during a slot            No effect on the running slot. The next slot latches the
                                             value (specification, section 3.1).
12   SCHEDULE write during a slot            The same, since the whole schedule table is latched at
                                             slot start.
13   field_start in the cycle in which a     The field is either accepted and abandoned or not
     clear starts                            accepted. It makes no update in either case, and the
                                             order is free.
14   Core reset and control reset together   Both effects (section 8.3). The order of release is
                                             free.
15   Core reset during traffic               Section 8.3. Messages in the egress FIFO are lost.
16   Control reset during a slot             Section 8.3.
17   Reset during a cross-domain read-back   Section 9, in each step.
18   STATUS read while the core changes it   The old or the new value, as the field stands at the
                                             edge at which the read samples STATUS (section 5.3).
19   Beat held back at the edge at which a   SAMPLE_HELD stays set (section 5.3).
     write of 1 clears SAMPLE_HELD
20   STATUS read and a write of 1 to         A read accepted before the write's last handshake
     SAMPLE_HELD                             returns the flag before the clear. A read accepted in
                                             the same cycle or later returns it after the clear
                                             (section 5.3).
21   Write of 1 to SAMPLE_HELD during a      OKAY, with no effect. The core reset has cleared the
     core reset or in the first cycle after  flag, and no slot opens before the clear that follows
     it                                      the reset has ended.
22   Write of 1 to SAMPLE_HELD in the first  Accepted one cycle later (section 8.5). It clears the
     cycle after a control reset             flag with OKAY. A write that takes effect while the
                                             control reset is asserted clears nothing and has no
                                             response.
23   Write to STATUS with bit 3 at 0, or     OKAY, and SAMPLE_HELD is unchanged.
     with ``s_axil_wstrb[0]`` low
24   Write with bit 3 at 1 to another        The write has its own effect only, and SAMPLE_HELD is
     register, CONTROL included              unchanged. Byte addresses 0x00009 to 0x0000B are
                                             STATUS, since address bits 1:0 are ignored.
===  ======================================  ========================================================

Revisions
=========

Release 1.2 keeps the ports, the formats, the register map and the timing of
release 1.1. It differs at the ports in the values of the following table,
and in every later value derived from them. All of them come from the updates
for which the rule of release 1.1 gives P' = 0, that is x = 0 with P ≤ 1 or
k = 0 (specification, section 4.5).

==========================  ===================================  ===================================
Value                       Release 1.1                          Release 1.2
==========================  ===================================  ===================================
P' in ``upd_data[47:16]``   0 for such an update                 1 for such an update, so never 0
SINR in ``upd_data[15:0]``  For such an update −128.0 (0x8000)   For such an update −log2(D),
                            for D ≥ 1, and 0 for D = 0           saturated, which is 0x7FFF for
                                                                 D = 0
Power window                0 for an entry not updated since     0 only for an entry not updated
                            the last clear, or one whose         since the last clear
                            average decayed to 0
SINR window                 The SINR of release 1.1 above        The SINR of release 1.2 above
Share window and D          0 for a floored scheduled pair       1 for a floored scheduled pair,
                                                                 so D of the other pairs of its
                                                                 share word is 1 larger
==========================  ===================================  ===================================

The next update of a floored pair averages its x with P = 1 instead of
taking it whole, so the values of later updates differ from those of release
1.1 as well.

Release 2.0 keeps the ports, values and timing of release 1.2. Its edition
of this document corrects the read-back latency of section 6: a read of the
share word that the update engine holds answers in 3 ``cfg_clk`` cycles, as
it has in every release, where earlier editions gave 4 for every read with
the macro free.

Release 2.1 keeps the ports, formats, values and timing of release 2.0 and
adds STATUS.SAMPLE_HELD (section 5.3). In earlier releases bit 3 of STATUS
was reserved, read as 0 and ignored writes. In release 2.1 it reads 1 after a
held beat, and a write of 1 clears it. Software that writes STATUS with bit 3
set, for example to test that STATUS is read-only, therefore clears the flag.
This edition of the document also states when a write takes effect and when a
register read is served (section 5.1), which holds for every release.

Release 3.0 keeps the ports, formats, values, register map and ID of release
2.1 and adds the 1.6 GHz grade (section 1). Its port budgets at 1.6 GHz are
the 1.47 GHz budgets scaled with the period. The last message of a field
leaves one cycle later than in release 2.1 (section 4), which is the only
change in timing that the ports show at 1.47 GHz. The function revision stays
2, since the function is unchanged.

Release 3.2 keeps the ports, formats, values, register map, ID and timing of
release 3.1, and differs in one case. In releases 1.0 to 3.1 a write of
CONTROL.CLEAR whose request the core first saw at the edge of the last write
of a running clear started a second clear: ``s_axis_tready`` was high for one
cycle, a field_start accepted then opened a slot that the second clear
abandoned, and CLEAR_BUSY rose again. In release 3.2 such a write has no
effect (section 10, case 7). The function revision stays 2, so software
cannot tell release 3.2 from release 3.1 by the ID.

Bits 7:0 of ID give the function revision, as the following table gives.
Releases 1.2 and 2.0 give values at the ports that differ from those of
releases 1.0 and 1.1 (table above), yet still read 0x01. Software cannot tell
releases 1.0 to 2.0 apart by the ID, and release 2.1 is the first that it can
tell from all earlier ones. Software identifies the block by bits 31:8 of ID
and takes bits 7:0 as the function revision, which is at least 1, so that a
later revision is still recognized as the block.

==========  ========  ==========================================================
Release     ID[7:0]   Function at the ports
==========  ========  ==========================================================
1.0, 1.1    0x01      First function
1.2, 2.0    0x01      Values of release 1.2, with the average floor
2.1 to 3.2  0x02      Values of release 1.2, and STATUS.SAMPLE_HELD
==========  ========  ==========================================================
