..
   ============================================================================
   tests-3.1.rst : the tests of release 3.1's RTL
   ============================================================================

======================================================================
Run tests-3.1: select gate, latency at LAGS 2 to 5, latest clock sinks
======================================================================

These runs check the RTL of release 3.1, in which the lanes' term stage is
removed (specification, section 2.3), and the stage timing report's latest
clock sinks on release 3.0's routed block. The RTL of release 3.1 stood in
the working tree of a checkout of commit dcd5c10 with the commits of this
run, and is not part of them.

1. Select gate on disabled pairs
================================

The control draw's survivor 107 of release 3.0 (run tests-3.0, section 3)
is given in the sign-off's mutant report as ``rtl/imb_energy.sv:222:
u_energy.select_on stuck at 1 in 'select_on <= read_on;', in the logic of
u_energy.select_on``. In the mutated netlist the 1 enters the hold input of
the flag's multiplexer, so the flag still takes ``read_on`` at each read and
loads 1 in every cycle without one. ``make select-gate-test`` makes that
change in a copy of the RTL (an ``else`` branch that loads 1). The copy
passes the quarter-load and fields runs of the bench without the checker,
as the survivor passed the sign-off's bench.

The checker ``checks/select_gate_check.sv`` is bound into the energy unit.
It follows each read pair through the select and square stages, with the
lane enables at the read, and asserts that the enables of ``u_square_gate``
and ``u_lag_gate`` are low while a pair with both lanes disabled is in the
stage before them. The target builds the locked bench with it on the RTL
and on the copy.

The following table gives the bench runs of the sign-off at 625 ps, the
pairs that each reads with both lanes disabled, and the results. The target
runs the eight that read such pairs on the RTL, each of which must read at
least one, and the quarter-load run on the copy.

==================================================  ==============  ===========  ====================
Run                                                 Disabled pairs  RTL          Copy, select_on
                                                                                 loads 1
==================================================  ==============  ===========  ====================
``quarter``, then ``held``                          1,812           BENCH PASS   stops on the checker
``fields``, then ``openers``                        14              BENCH PASS   stops on the checker
``clear`` seed 5, then ``floor``                    494             BENCH PASS   BENCH PASS
``readback`` seed 6, then ``windows``               254             BENCH PASS   BENCH PASS
``resets``, then ``pipeline``                       290             BENCH PASS   BENCH PASS
``slots`` seed 7                                    523             BENCH PASS   BENCH PASS
``random`` seed 1                                   157             BENCH PASS   BENCH PASS
``random`` seed 2, then ``top``                     213             BENCH PASS   BENCH PASS
``backpressure`` (2 runs), ``idle``, ``workload``   0               BENCH PASS   BENCH PASS
==================================================  ==============  ===========  ====================

The copy stops with ``select_gate_check.sv:52: Assertion failed in
imb_tb.dut.u_energy.u_select_gate_check: square registers clocked for a pair
with both lanes disabled``. Since the flag is right after every read, the
copy opens the gates only where a disabled pair waits in the select stage
on a full queue, which two runs reach. A copy whose lag-sum gate ignores
``square_on`` stopped the quarter-load and slots runs on the second
assertion (line 56). The target was seen to fail with the workload run,
which reads no disabled pair, in place of the eight (``reads no disabled
pair``), and with the workload run on the copy (``the select gate check did
not fire``).

2. Latency at LAGS 2 to 5
=========================

``make lags-latency LAGS_CHECK=N`` runs the workload on a copy of the RTL at
LAGS = N with its case generated for that size. Every run gives
field_cycles 32, field_updates 32 and BENCH PASS.

=====  ======================  =======
LAGS   update_latency_cycles   Bound
=====  ======================  =======
2      60                      64
3      61                      64
4      61                      64
5      62                      64
=====  ======================  =======

The figures are those of release 3.0, so the removed term stage leaves the
latency unchanged at every LAGS.

3. Latest clock sinks of release 3.0
====================================

The stage timing rules ran with PNR_WORK at a copy of release 3.0's
databases (step a6 of run pnr-3.0): the tree stage and the final stage
after the ECO.

==========  ========================================  ========================================
Stage       core_clk                                  cfg_clk
==========  ========================================  ========================================
4_cts       374.6 ps, ``u_update.g_power[0]``         361.4 ps, a ``u_regs`` noise floor flop,
            macro, margin 5.4 ps                      margin 18.6 ps
final       372.6 ps, ``u_update.g_power[0]``         360.8 ps, a ``u_regs`` lane enable flop,
            macro, margin 7.4 ps                      margin 19.2 ps
==========  ========================================  ========================================

The final figure for ``core_clk`` is within 0.3 ps of release 3.0's latest
sink, 372.3 ps from the own clock check, which reads the routed SPEF where
the report extracts in its own session. The register mean differs by as
much (351.4 ps against 350.9 ps). The report counts 23,252 sinks of
``core_clk`` (the 22,662 of the clock check and 590 clock gates) and 2,624
of ``cfg_clk``. On a copy of the final database whose ``cfg_clk`` port
drives nothing, the report printed ``error: cfg_clk reaches no sink`` and
the rule failed.

4. Function, latency check and equivalence
==========================================

``make signoff-function`` (lock, design, bench, coverage and mutants of
configuration ``imb``) ran on release 3.1's RTL at commit 710495e, with the
results of the following table. Both equivalence runs took the netlists of
run pnr-3.1-b1, which have the same RTL.

=============================  ===============================  ===============================
Item                           Release 3.0 (signoff-3.0-a4)     Release 3.1
=============================  ===============================  ===============================
Bench runs                     12 of 12                         12 of 12, 32 cycles, 32 updates,
                                                                latency 60
Coverage, lines                831 of 831                       805 of 805
Coverage, branches             276 of 277                       272 of 273
Mutants, all / control         30 of 30 / 19 of 20              30 of 30 / 19 of 20
Equivalence, synthesized       equivalent                       equivalent (``make equiv``)
Equivalence, routed            equivalent                       equivalent (``make equiv-routed``)
=============================  ===============================  ===============================

The branch left uncovered is the same in both releases, the null read-back
arm at ``rtl/imb_update.sv`` line 1205. The lines and branches of the term
stage left with it, so both counts fall. The control draw's survivor is
number 105 in release 3.1, the same mutant as release 3.0's survivor 107
(``u_energy.select_on`` stuck at 1, now at line 223), which the select gate
test catches.

``make latency-check`` runs the workload at LAGS 2 to 5 and requires the
specification's 60, 61, 61 and 62 cycles: it passes. ``make
latency-check-test`` runs it at LAGS 2 on a copy whose energy unit starts
reading one cycle early (``close_delay[0]`` in place of ``close_delay[1]``).
That copy passes the bench with 59 cycles, under its bound of 64, and the
check fails on it with ``LAGS 2: latency '59' cycles, specified 60: FAIL``.

5. Not run
==========

The sign-off's mutant check runs the bench without the checker, so the
select gate survivor still survives there. The select gate test and the
latency check ran in Verilator only.
