..
   ============================================================================
   tests-3.0.rst : the tests of release 3.0
   ============================================================================

=====================================================================
Runs fold-3.0, tests-3.0 and signoff-3.0-a4: the tests of release 3.0
=====================================================================

These runs check the fold-in of release 2.1 and the new pipeline of release
3.0. Each section names its commit and its command.

1. Run fold-3.0: the fold-in
============================

At commit 5aaf1eb, which folds release 2.1's patches into the RTL, the
model, the bench and the cases, ``signoff run signoff/imb.toml --only
lock,design,bench`` and the same run of ``signoff/imb_1600.toml`` ran in a
checkout beside the locked files, so that the lock check had them to
compare.

==============  ==============================  ==============================
Check           ``imb`` (680 ps)                ``imb_1600`` (625 ps)
==============  ==============================  ==============================
lock            0 of 57 locked files missing    the same
                or changed, 0 pending rows off
                the locked list
design          14 of 14 items                  14 of 14 items
bench           16 of 16 items, every run       16 of 16 items, every run
                passes                          passes
Figures         32 cycles, 32 updates, 59       the same
                cycles of latency
==============  ==============================  ==============================

The folded RTL is release 2.1's in function: the lock's bench and cases,
the held case among them, pass on it at both grades with release 2.1's
latency of 59 cycles.

2. Run tests-3.0: bank assertions, latency at LAGS 5
====================================================

At commit c50a919, in the checkout of the release.

``make bank-assert-test`` builds three copies of the RTL in which one bank's
read request is also raised in its write cycles, and runs the workload on
each. Each copy must stop on its own wrapper's assertion and must not pass.

=====  ==========================================================================
Bank   First message of the run
=====  ==========================================================================
power  ``imb_power_bank.sv:140: Assertion failed in imb_tb.dut.u_update.g_power[0].u_power``
sinr   ``imb_sinr_bank.sv:109: Assertion failed in imb_tb.dut.u_update.g_sinr[0].u_sinr``
share  ``imb_share_bank.sv:110: Assertion failed in imb_tb.dut.u_update.u_share``
=====  ==========================================================================

``make lags-latency`` runs the workload on a copy of the RTL at LAGS = 5,
with the workload case generated for that size: field_cycles 32,
field_updates 32, update_latency_cycles 62 and BENCH PASS, within the
bound of 64. The make target ends with ``BANK ASSERTIONS FIRE`` and the
bench's pass line respectively. Synthesis at
LAGS = 5 and 625 ps gives 133,696 cells (run pnr-3.0, section 5).

3. Run signoff-3.0-a4: mutants and coverage
===========================================

The whole sign-off of layout step a4 at 1.6 GHz (commit 583faee with the
build of run pnr-3.0-a4) passed every check but the record, which only a
run with ``--record`` writes. Its function checks, which the layout does
not change, gave the following.

==============  ==========================================================
Check           Result
==============  ==========================================================
bench           12 runs pass (16 of 16 items), the resets run with the
                pipeline case among them
gatesim         24 of 24: the 12 runs on the synthesized and on the routed
                netlist, each from four starts
coverage        831 of 831 lines, 276 of 277 branches (release 2.1: 778
                of 778, 247 of 248); the branch left is
                ``rtl/imb_update.sv``, line 1205 (its then branch)
mutants         all: 30 of 30 (bar 85%); control: 19 of 20 (bar 70%)
==============  ==========================================================

The control draw's survivor 107 holds ``u_energy.select_on`` at 1
(``rtl/imb_energy.sv``, line 222). That flag opens the gates of the square
and lag registers for the pair being read. With it held at 1, those
registers are also loaded when both lanes of the pair are disabled, from
the select register, which only an enabled pair's read loads, so they load
again the values that they hold. The energies of disabled lanes are
discarded by the update engine. The mutant therefore changes clock activity
alone, and it is reasoned equivalent at every port; no tool proved it. No
better test was written: the bench observes the ports only and runs on the
flat routed netlist too, and the power check sees such a change only in its
ratios. It is listed in the pending item mutant-draws.

4. Not run
==========

No draw of the mutant check other than the default one was made for
release 3.0. The update latency at LAGS = 3 and 4 is derived, not run.
