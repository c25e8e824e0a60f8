..
   ============================================================================
   mutants-2.0.rst : surviving mutants answered by new testbench runs
   ============================================================================

==========================================================
Run mutants-2.0: survivors, top of range and review cases
==========================================================

Seed 96's draw of the sign-off's mutant check left six survivors on release
1.2's RTL, five among all mutants and one in the control logic, and failed
the bar with 25 of 30. Seed 10's draw passed its bars but left two control
survivors. The draws of seeds 25, 136, 162 and 276 then left 18 more. New
tests catch 8 of them, and section 2 shows why the other 10 are left: 7 are
equivalent, 2 change only the read-back latency in the way that the RTL
itself shows for other reads, and 1 shows only from a random power-up state.
The testbench now has four more cases, each run after a passed case in the
same simulation, so the bench still holds twelve runs, and two more checks
of its own. The RTL is unchanged, and so is every case that was there
before, apart from four SINR reads added to the windows case.

1. New runs
===========

The following table gives the new cases and the bench run that holds each.

========  ===================================  ====================================================
Case      Bench run                            Content
========  ===================================  ====================================================
top       ``+test=random +seed=2 +then=top``   Constant samples of −2048 on chains 0 and 1, so that
                                               lane energies reach 2^24 and 2^23, the largest at
                                               LAGS = 2. Empty entries take them under k = 0 and
                                               k = 3, entries floored to 1 take them under k = 3,
                                               and silence under k = 1 halves averages of 2^24
                                               and 2^23. Chain 0 has N0 = 2^32 − 1, so log2 D
                                               reaches 32. Power, share and SINR windows of
                                               beams outside the working share word.
windows   ``+test=readback +seed=6             SINR windows of adjacent transmit beams in one
          +then=windows``                      word, and of codes 4 to 7 at the transmit beams of
                                               codes 0 to 3, which must read 0; share windows
                                               between a write of SCHEDULED_BEAM and the next slot
                                               start, at the slot start during the rebuild, and
                                               after a write during a slot; window reads that must
                                               answer within 4 ``cfg_clk`` cycles at a slot start
                                               without a rebuild and while a full egress queue
                                               stops slot issue; reads of chain 0's share word
                                               started one cycle apart across chain 1's takeover
                                               of the working word.
rebuild   ``+test=backpressure +seed=4         A clear written 0 to 34 cycles after a slot start
          +then=rebuild``                      that changed the scheduled beams. The core takes it
                                               at rebuild reads 2, 10, 18 and 26, during the last
                                               share writes, and just after the rebuild ends.
                                               Every share window then reads 0, and the next slot,
                                               with the same beams, puts only its own updates
                                               there. Then a clear while idle with the last
                                               group's beam in the working word.
openers   ``+test=fields +then=openers``       Back-to-back fields of constant samples of 1 and 2,
                                               with codes whose lag sums are exactly 64 (codes 0
                                               to 3 with chip 0 at 0 and 48 ones, codes 4 to 7 all
                                               ones). At offset 0 every lane opens a window on the
                                               high sample at lag 1, and at offset 1 the 17
                                               enabled lanes do so at lag 0. An opening sample off
                                               by one moves a snapshot from 1 to 0. SINR windows
                                               of every code at beam 9 and of bank 7 at another
                                               word while lane 31 stays in the pipeline. Then,
                                               with ``upd_ready`` low, issue stops at lane 23 with
                                               seven shares of chain 2's group replaced in the
                                               working word. Four of their windows must show the
                                               new averages within 4 ``cfg_clk`` cycles, as must a
                                               SINR window of bank 6, whose lane 22 is the last
                                               one in the pipeline.
========  ===================================  ====================================================

The testbench gained the following for these cases:

- a field of constant samples (one extra program word with I and Q of each
  chain);
- a read flag that fails the run unless ``s_axil_rvalid`` is high 4
  ``cfg_clk`` cycles after the address, the figure of the interface
  document (section 6) for a window read whose macro is free;
- a check in the sustained run that every field starts 32 cycles after the
  last, since the block takes one field every 32 cycles at full rate;
- a check that ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready``
  stay low from their handshake until the response of that transfer is
  taken, since the slave takes one write and one read at a time (interface
  document, section 5.1).

2. Survivors
============

The survivors of every draw are given in the following table with the test
that now catches each, or the section below that shows why none can.

=====  =======  ===============================================  ==================================================
Draw   Mutant   Change                                           Caught by
=====  =======  ===============================================  ==================================================
96     8        Share read-back register bit 22 stuck at 0       top: share windows of 0x400000, 0x640000 and
                                                                 0xC40000 read from the macro
96     10       SINR bank 4 address bit 3 (tx bit 0) stuck       windows: adjacent beams 4n + 2 and 4n + 3 of every
                at 0                                             code share a word pair, and both SINR windows are
                                                                 read
96     20, 24   Lag 0 accumulator clock enable stuck at 1        Equivalent (2.1)
                (lanes 26 and 13)
96     28       ``cfg_sched_beam != sched_beam_q`` stuck at 1,   windows: a power window read at a slot start whose
                a rebuild at every slot start                    beams are unchanged must answer in 4 cycles, since
                                                                 no rebuild runs (specification, section 3.4)
96     96       ``~current.on`` in ``pop_possible`` stuck at 1   windows: with ``upd_ready`` low the egress queue
                                                                 fills and issue stops at lane 16 and lane 17. The
                                                                 share and power windows must then answer in 4
                                                                 cycles. The mutant made the read wait for good.
10     104      ``stage_read[6]`` inverted in the working        windows: a read of chain 0's share word in the one
                word's beam tag, so the tag lags one cycle       cycle after chain 1's word enters the working
                                                                 register is answered with chain 1's entry
10     107      ``rst`` stuck at 0 in the slot sequencer's       Equivalent (2.2)
                reset
25     12       Bit 28 of P' stuck at 0 in the leading-one       Equivalent at LAGS = 2 (2.3)
                search of log2 P'
25     26       Bit 0 of the window opener stuck at 0 (lane      openers: lane 16 at offset 0 opens lag 1 on a
                16, lag 1, I)                                    sample of 2 under code 0, negated. Its energy in
                                                                 the second field reads 1 for 2.
25     98       ``~rb_share_hit`` stuck at 0 in ``rb_wait``      Not caught, read-back latency only (2.7)
136    98       ``flush`` inverted in lane 9's gate enable       Not caught, reset from a power-up state only (2.5)
136    105      ``core_rst`` stuck at 0 in ``lane_flush``        Equivalent (2.4)
136    107      ``flush | slot_start`` stuck at 1 in lane 24's   Equivalent (2.4)
                gate enable
162    9        Bit 25 of SINR bank 0's read word stuck at 0     openers: SINR window of code 0 at beam 9 (entry 1),
                in the read-back select                          whose value 0xFB90 has bit 9 set
162    93       Lag 1 accumulator clock enable stuck at 1        Equivalent (2.1)
                (lane 16)
162    96       ``rst`` inverted in ``rst || halt`` of the       openers: the share windows of chain 2's replaced
                working word's tag, so the tag is never valid    entries during the stall. The mutant answers from
                                                                 the macro, which still holds the old averages.
162    105      ``clear_address < SHARE_WORDS`` inverted in      Equivalent (2.6)
                the clear's share write
162    110      ``hold_after`` stuck at 1, so ``s_axis_tready``  workload: the field period check (41 cycles for 32)
                falls after every beat with snapshots unread
276    4        ``stage_valid[4]`` stuck at 1 in SINR bank 6's   openers: the SINR window of bank 6 during the stall.
                slot read                                        The mutant's reads of lane 22's word take the
                                                                 macro in the read-back cycle.
276    15       Code bit 2 stuck at 1 in SINR bank 7's slot      windows: SINR windows of codes 4 to 7 at the
                write, so code 3's slots also write bank 7       transmit beams of codes 0 to 3 must read 0
276    24       ``flush`` stuck at 0 for the energy unit's       Equivalent (2.6)
                ``sum_valid``
276    25       ``stage_read[6]`` stuck at 0 in the working      openers: as mutant 96 of seed 162
                word's tag valid
276    95       ``aw_held_next`` stuck at 0 in the               workload: ``awready`` high while a write is in
                ``s_axil_awready`` logic                         progress
276    104      ``~rb_wait`` stuck at 1 in ``rb_accept``         Not caught, read-back latency only (2.7)
276    109      Lag 1 accumulator clock enable stuck at 1        Equivalent (2.1)
                (lane 30)
=====  =======  ===============================================  ==================================================

Each new catch was first shown on a copy of its draw's mutant bench built
with the new testbench, for example::

    m26 CAUGHT by +test=fields +then=openers: message 48: expected chain 2 code 0 tx 0 rx 8 P 2 SINR -1136, got chain 2 code 0 tx 0 rx 8 P 1 SINR -1392
    m110 CAUGHT by +test=workload: field took 41 cycles in the sustained run
    m15 CAUGHT by +test=readback +seed=6 +then=windows: read 0x17728: got 0xfffffcc6 resp 0, expected 0x00000000 resp 0

2.1 Accumulator clock enables
-----------------------------

Mutants 20 and 24 of seed 96, 93 of seed 162 and 109 of seed 276 keep a
lag's accumulator clock running in every lane clock cycle. In a cycle with
no select, the term and its carry are 0, and no window closes, because every
close and every carry is decoded together with a select. The accumulator
then only takes its pending carry one cycle early and clears it, so the sum
of accumulator and pending carry, which is all that the next select or
snapshot reads, is the same in every cycle. The snapshot and the energy are
therefore unchanged for any input.

2.2 Slot sequencer reset
------------------------

Mutant 107 of seed 10 leaves the sequencer unreset in the first cycle of a
core reset only. That first reset cycle also sets ``clear_pending``, so
``halt`` resets the sequencer one cycle later, and in between ``can_pop``,
``pop_possible`` and read-back acceptance are held off by ``rst`` and
``halt``. Nothing reads the unreset state.

2.3 Top bits of P'
------------------

At LAGS = 2 an energy is at most 2 × 2^23 = 2^24, and P' lies between P and
x, so no average above 2^24 is ever written. Bit 28 of P' is therefore never
set at the size built, and mutant 12 of seed 25 cannot change log2 P'. The
sign-off's proof starts from zeros with the macros cut out, so it cannot see
the bound that the stored averages keep.

2.4 Lane clock gates
--------------------

Mutant 105 of seed 136 drops the core reset from the lane pair gates. The
first cycle of a core reset sets ``clear_pending``, and ``clear_active``
then opens the pair gates and flushes the lanes from the second cycle on,
through the 256 cycles of the clear. The ingress and the energy unit are
held by their own flush from the first cycle, so nothing reads a lane before
it has been flushed.

Mutant 107 of seed 136 keeps lane 24's gate open whenever its pair gate
runs. Beyond the cycles in which the gate is open anyway, that is only while
lane 25 is enabled in an open slot and lane 24 is not. Lane 24's beat is
then 0, so ``copy_valid`` and ``rotate_pending`` load the 0 that they
already hold since the slot start, and every gate below has its enable low.

2.5 Lane 9 flush from a power-up state
--------------------------------------

Mutant 98 of seed 136 closes lane 9's gate during a flush unless the lane is
enabled in an open slot, so the flush reaches the lane only in that case.
Every state of the lane other than its flushed one arises only while it is
enabled in an open slot, and in the first cycle of a core reset or a clear
both ``slot_active`` and the lane's latched enable still hold, so the lane
is flushed then. A slot that ends normally leaves every window closed and
the lane in its flushed state. From the power-up states of the sign-off (all
zeros for the proofs, all ones for the mutant runs) no input can tell the
mutant apart. From a random power-up state it leaves lane 9 unflushed, and
the first message of lane 9 was wrong in two of four such runs
(``+verilator+rand+reset+2``). The bench cannot choose the power-up state,
so this survivor stays. The gate-level runs of the sign-off start from
random states and would show it, if the fault were in a netlist.

2.6 Clear and flush paths
-------------------------

Mutant 105 of seed 162 writes the clear's zeros into the shares macro at
clear addresses 64 to 255 instead of 0 to 63. The macro takes the low six
address bits, so each of its 64 words is still written with 0, three times,
before the clear ends. No access reads the shares macro during a clear
(window reads end with SLVERR and issue has stopped), so the macro holds the
same zeros when the clear ends.

Mutant 24 of seed 276 keeps the energy unit's last stage valid through a flush. The
flush holds the queue's count at 0, so that stage moves into the queue in
the next cycle and its result is lost with the queue pointers, which the
flush also holds at 0. Every flush lasts at least the 256 cycles of a clear,
and the update engine takes no result while ``halt`` is high, so the stale
result is never used.

2.7 Read-back latency
---------------------

Mutant 98 of seed 25 keeps ``rb_wait`` high after a read has issued to its
macro, and mutant 104 of seed 276 accepts the request again in that cycle,
with the same effect. The read is then repeated in later free cycles, which
return the same word, because the first read cycle had no write. The only
change at the ports comes when the word of the read enters the working share
register in the cycle of the macro read: the mutant then answers from that
register, with the same value (no update has reached the word yet), one
``cfg_clk`` cycle sooner. A sweep of reads of chain 1's share word across
its takeover (80 reads) gave the following lines for each of the two
mutants::

    RTL      read 0x18170 latency 5 data 0x00009f32
    mutant   read 0x18170 latency 4 data 0x00009f32

on three reads, and the same latency and data on the other 77. The RTL
itself answers a read of the word that the working register holds in that
shorter time (16 of the 80 reads), although the interface document
(sections 6 and 9) describes every window read as a macro read with
``s_axil_rvalid`` high 4 ``cfg_clk`` cycles after the address. A check of
the exact latency would therefore fail the RTL, and no check taken from the
documents can tell these two mutants apart. They stay as survivors.

3. Top of range
===============

At LAGS = 2 an energy is at most 2 × 2^23 = 2^24, and an average never
exceeds the largest energy, so bits 25 to 31 of P and bits 25 to 27 of the
energy cannot be set at the size built. Faults of the floor's zero tests in
those bits are equivalent at LAGS = 2, and the 2^28 − 1 bound on P' is not
reached. The top case reaches bits 23 and 24 of both.

Four single-bit faults were applied by hand to scratch copies of the RTL
outside the repository, each built with the new testbench and run on the
top case and on the clear and floor cases. The copies were then deleted.

=========================================================  =================================  ===============
Fault in ``imb_update.sv``                                 top                                clear, floor
=========================================================  =================================  ===============
Stage-3 energy zero test without bit 24                    FAIL, P 16777217 for 16777216      PASS
Stage-4 energy zero test without bit 23                    FAIL, P 8388609 for 8388608        PASS
Stage-4 test P[31:1] = 0 without bit 24                    FAIL, P 8388609 for 8388608        PASS
Stage-4 test P[31:1] = 0 without bit 23                    FAIL, P 4194305 for 4194304        PASS
=========================================================  =================================  ===============

4. Draws
========

Each draw was run with ``signoff run signoff/imb.toml --only mutants -j 4``
and its seed. The following table gives the mutants caught before and after,
with the ``--out`` folder of the run that gave the final figures. "Before"
is release 1.2's bench for the default draw and seeds 96 and 10, the bench
with the top, windows and rebuild cases for seeds 25 and 136, and that bench
with a first version of the openers case (its first two field pairs and a
third at offset 1, without the reads) for seeds 162 and 276.

=======  ===============================  ===============================  ==============================
Draw     Before: all / control            After: all / control             ``--out``
=======  ===============================  ===============================  ==============================
default  30 of 30 / 20 of 20              30 of 30 / 20 of 20              build/signoff/tests-default
96       25 of 30 / 19 of 20 (FAIL)       28 of 30 / 20 of 20 (2.1)        build/signoff/tests-seed96
10       30 of 30 / 18 of 20              30 of 30 / 19 of 20 (2.2)        build/signoff/tests-seed10
25       28 of 30 / 19 of 20              29 of 30 / 19 of 20 (2.3, 2.7)   build/signoff/tests-seed25
136      30 of 30 / 17 of 20              30 of 30 / 17 of 20 (2.4, 2.5)   build/signoff/tests-seed136
162      29 of 30 / 16 of 20              30 of 30 / 18 of 20 (2.1, 2.6)   build/signoff/tests-seed162
276      26 of 30 / 17 of 20              29 of 30 / 18 of 20 (2.6, 2.7,   build/signoff/tests-seed276
                                          2.1)
=======  ===============================  ===============================  ==============================

Every draw passes its bars (26 of 30 and 14 of 20). The draws left below
100% are so because of the survivors of section 2, whose sections the
"after" column names. The mutant check of the function run (section 5) is
the default draw and gives the same figures. Seed 276's report reads::

    PASS  mutants      2 of 2 items passed, 373 s
          note: survivor 24 (all): rtl/imb_energy.sv:128: u_energy.flush stuck at 0 as the condition of 'if (flush) begin', ...
          note: survivor 104 (control): rtl/imb_update.sv:1133: '~rb_wait' stuck at 1 in 'rb_req & ~rb_wait', ...
          note: survivor 109 (control): rtl/imb_lag.sv:144: 'flush | select_sum | select_diff' stuck at 1, ...

5. Function check and cases
===========================

``signoff run signoff/imb.toml --only lock,design,bench,coverage,mutants -j 4
--out build/signoff/tests-function`` passes all five checks. The bench's 12
runs pass, with field_cycles 32, field_updates 32 and update latency 59
cycles, and together simulate for 5.1 s. Coverage is 771 of 771 lines and
245 of 246 branches (99.593%). The branch left is the zero answer for
``rb_null`` in the read-back's direct path, which no address reaches: the
register file sends only addresses that decode as a window, and none of
those sets ``rb_null``. ``make model-test`` (63 tests) and ``make
cases-check`` pass.

The generated cases take 499,568 bytes against the model test's allowance of
500,000. The openers case adds 6,132 bytes and the windows case 132. To stay
within the allowance, the openers case runs its stalled pair at lag 0 only
once, with 17 lanes, instead of two full pairs as at lag 1.

6. Open
=======

The following are not done or rest on reasoning alone:

- Three survivors stay: 98 of seed 25 and 104 of seed 276, which change only
  the read-back latency in the way that the RTL shows for reads of the
  working share word, and 98 of seed 136, which shows only from a random
  power-up state (section 2). The interface document (sections 6 and 9)
  gives 4 ``cfg_clk`` cycles for every window read with its macro free and
  does not describe the answer from the working register, which comes one
  cycle sooner. The document is not changed by this run.
- The equivalence of mutants 20 and 24 of seed 96, 107 of seed 10, 12 of
  seed 25, 105 and 107 of seed 136, 93 and 105 of seed 162 and 24 and 109
  of seed 276 rests on the reasoning of section 2 and was not proved by a
  tool. Mutant 98 of seed 136 was run from four random power-up states only.
- At lag 0 the openers case opens windows on the high sample in 17 lanes
  with one level, so bit 0 of the opener is checked there in one part (I or
  Q) of each lane, and in both parts for chain 2.
- The testbench runs were not judged on the synthesized or routed netlists
  (gatesim), whose release 1.1 layout lacks the average floor.
- The design review's runs table does not yet name the top, windows,
  rebuild and openers cases.
