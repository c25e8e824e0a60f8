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
survivors. The testbench now has three more cases, each run after a passed
case in the same simulation, so the bench still holds twelve runs. The RTL
is unchanged, and so is every case that was there before (the generator
writes them byte for byte as before).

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
          +then=windows``                      word; share windows between a write of
                                               SCHEDULED_BEAM and the next slot start, at the slot
                                               start during the rebuild, and after a write during
                                               a slot; window reads that must answer within 4
                                               ``cfg_clk`` cycles at a slot start without a rebuild
                                               and while a full egress queue stops slot issue;
                                               reads of chain 0's share word started one cycle
                                               apart across chain 1's takeover of the working word.
rebuild   ``+test=backpressure +seed=4         A clear written 0 to 34 cycles after a slot start
          +then=rebuild``                      that changed the scheduled beams. The core takes it
                                               at rebuild reads 2, 10, 18 and 26, during the last
                                               share writes, and just after the rebuild ends.
                                               Every share window then reads 0, and the next slot,
                                               with the same beams, puts only its own updates
                                               there. Then a clear while idle with the last
                                               group's beam in the working word.
========  ===================================  ====================================================

The testbench gained two things for these cases: a field of constant samples
(one extra program word with I and Q of each chain) and a read flag that
fails the run unless ``s_axil_rvalid`` is high 4 ``cfg_clk`` cycles after
the address, the figure of the interface document (section 6) for a window
read whose macro is free.

2. Survivors and the tests that catch them
==========================================

The survivors of seeds 96 and 10 are given in the following table with the
part of the specification each new test rests on.

=====  =======  ===============================================  ==================================================
Draw   Mutant   Change                                           Caught by
=====  =======  ===============================================  ==================================================
96     8        Share read-back register bit 22 stuck at 0       top: share windows of 0x400000, 0x640000 and
                                                                 0xC40000 read from the macro
96     10       SINR bank 4 address bit 3 (tx bit 0) stuck       windows: adjacent beams 4n + 2 and 4n + 3 of every
                at 0                                             code share a word pair, and both SINR windows are
                                                                 read
96     20, 24   Lag 0 accumulator clock enable stuck at 1        Not caught, equivalent (below)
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
10     107      ``rst`` stuck at 0 in the slot sequencer's       Not caught, equivalent (below)
                reset
=====  =======  ===============================================  ==================================================

Mutants 20 and 24 keep the lag's accumulator clock running in every lane
clock cycle. In a cycle with no select, the term and its carry are 0, and
no window closes, because every close and every carry is decoded together
with a select. The accumulator then only takes its pending carry one cycle
early and clears it, so the sum of accumulator and pending carry, which is
all that the next select or snapshot reads, is the same in every cycle. The
snapshot and the energy are therefore unchanged for any input.

Mutant 107 leaves the sequencer unreset in the first cycle of a core reset
only. That first reset cycle also sets ``clear_pending``, so ``halt`` resets
the sequencer one cycle later, and in between ``can_pop``, ``pop_possible``
and read-back acceptance are held off by ``rst`` and ``halt``. Nothing
reads the unreset state.

3. Top of range
===============

At LAGS = 2 an energy is at most 2 × 2^23 = 2^24, and an average never
exceeds the largest energy, so bits 25 to 31 of P and bits 25 to 27 of the
energy cannot be set at the size built. Faults of the floor's zero tests in
those bits are equivalent at LAGS = 2, and the 2^28 − 1 bound on P' is not
reached. The case reaches bits 23 and 24 of both.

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

Each draw was run with ``signoff run signoff/imb.toml --only mutants`` and
its seed, on the final testbench and cases. The default draw is the mutant
check of the function run (section 5). The following table gives the mutants
caught before (release 1.2's bench) and after.

=======  ===============================  ===============================  ==============================
Draw     Before: all / control            After: all / control             ``--out``
=======  ===============================  ===============================  ==============================
default  30 of 30 / 20 of 20              30 of 30 / 20 of 20              build/signoff/tests-function
96       25 of 30 / 19 of 20 (FAIL)       28 of 30 / 20 of 20              build/signoff/tests-seed96
10       30 of 30 / 18 of 20              30 of 30 / 19 of 20              build/signoff/tests-seed10
25       not run                          28 of 30 / 19 of 20              build/signoff/tests-seed25
136      not run                          not run                          build/signoff/tests-seed136
162      not run                          not run                          build/signoff/tests-seed162
276      not run                          not run                          build/signoff/tests-seed276
=======  ===============================  ===============================  ==============================

The "before" figures of seeds 96 and 10 and of the default draw come from
the same command on release 1.2's bench at the start of this work. Mutants
20 and 24 of seed 96 and 107 of seed 10 survive, and section 2 shows them to
be equivalent. Seed 25 passes its bars but leaves three survivors, which
were found after the other changes and have no test yet (section 6). Seed 96's report reads::

    PASS  mutants      2 of 2 items passed, 456 s
          note: survivor 20 (all): rtl/imb_lag.sv:144: 'flush | select_sum | select_diff | select_lo' stuck at 1, ...
          note: survivor 24 (all): rtl/imb_lag.sv:144: 'flush | select_sum' stuck at 1, ...

5. Function check and cases
===========================

``signoff run signoff/imb.toml --only lock,design,bench,coverage,mutants -j 4
--out build/signoff/tests-function`` passes all five checks. The bench's 12
runs pass, with field_cycles 32, field_updates 32 and update latency 59
cycles. Coverage is 771 of 771 lines and 245 of 246 branches (99.593%). The
branch left is the zero answer for ``rb_null`` in the read-back's direct
path, which no address reaches: the register file sends only addresses that
decode as a window, and none of those sets ``rb_null``. ``make model-test``
(63 tests) and ``make cases-check`` pass.

The generated cases take 493,304 bytes. The model's test allowed 450,000
and now allows 500,000, with the reason beside it, since the three cases
add 38,575 bytes and the existing cases were kept as they were.

6. Open
=======

Seed 25 leaves three survivors without a new test:

- 12, bit 28 of P' stuck at 0 in the leading-one search of log2 P'. P'
  never exceeds 2^24 at LAGS = 2, so this one is equivalent at the size
  built.
- 26, bit 0 of the window opener of lane 16, lag 1, stuck at 0. It shows
  only when a window opens on a negated high sample in back-to-back fields
  and the error of 1 moves the sum across a multiple of 64. Back-to-back
  fields of constant samples of −2048 on chain 2 would catch it, and were
  not added.
- 98, ``~rb_share_hit`` stuck at 0 in the read-back wait logic, not yet
  analysed.

The draws of seeds 136, 162 and 276 were not run on the final bench in the
time given, and neither they nor seed 25 were run before the change. The
testbench runs were not judged on the synthesized or routed netlists
(gatesim), whose release 1.1 layout lacks the average floor. The
equivalence of mutants 20, 24 and 107 rests on the reasoning of section 2
and was not proved by a tool. The design review's runs table does not yet
name the three cases.
