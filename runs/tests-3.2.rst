..
   ============================================================================
   tests-3.2.rst : the clear request test of release 3.2
   ============================================================================

=====================================================================
Run tests-3.2: CONTROL.CLEAR written as a running clear ends
=====================================================================

Release 3.1 could start a second clear from one write of CONTROL.CLEAR and
lose the slot that a waiting field_start opened. These runs show the fault
on release 3.1's RTL, the mend of commit 1adb533 and the test that holds it.

1. Cause
========

``clear_request`` is a ``cfg_clk`` flip-flop of the register unit and is
high for one whole ``cfg_clk`` cycle, so the update engine sees it at two
``core_clk`` edges: the edge in the middle of the ``cfg_clk`` cycle and the
edge that ends it. Release 3.1 took it as ``clear_request && !clearing``.
Let E be the edge at which a running clear writes its last word. A request
first seen at E was ignored there (``clearing`` still 1), and taken at
E + 1, where ``clearing`` had fallen. A second clear of 256 writes then
began, ``s_axis_tready`` was high for the one cycle after E + 1, and a
waiting field_start accepted at E + 2 opened a slot that the second clear
abandoned. The field's 32 messages never left, and STATUS.CLEAR_BUSY rose
again. The specification's crossing paragraph claimed that the second sight
had no effect.

The mend adds ``clear_request_seen``, loaded with ``clear_request`` at every
``core_clk`` edge, and takes the request as ``clear_request &&
!clear_request_seen && !clearing``, so only at its first edge. A write waits
for the response to the previous write (``s_axil_awready`` is low while
``s_axil_bvalid`` is pending), so the request is never high in two
``cfg_clk`` cycles in a row, and the flip-flop is 0 at every first edge.

The other signals that cross from ``cfg_clk`` into the core were read for
the same fault (specification, section 2.8, crossing table).

=====================  =====================================================
Signal                 How the core takes it
=====================  =====================================================
``cfg_*``              Latched once, at the edge after the accepted
                       field_start (``config_load`` is a one-cycle pulse), so
                       one sight only.
``rb_req``             A level of a four-phase handshake. The core accepts it
                       only with ``rb_wait``, ``rb_issue``, the two flight
                       flags and ``rb_ack`` all low, and ``rb_ack`` stays high
                       while ``rb_req`` does, so one request is taken once.
``held_clear``         Compared with its value one ``core_clk`` cycle earlier
                       (``held_clear_seen``), as the mend now does for the
                       clear.
``cfg_rst``            A level that closes the open slot at every edge at
                       which it is seen, which a second sight repeats without
                       a further effect.
=====================  =====================================================

No other crossing needed a change.

2. The test
===========

``make clear-request-test`` builds ``checks/clear_request_tb.sv``, a
directed bench of its own beside the locked bench, with Verilator at 625 ps.
Each of its 36 trials starts from a core reset, holds a field_start on the
sample port through the clear, and writes CONTROL.CLEAR so that the core
first sees the request from 8 edges before E to 3 edges after it. The bench
probes ``u_regs.clear_request`` and the update engine's clear signals to
measure that offset, and fails unless every offset from −5 to +1 is reached
for each kind of clear. Since a request is always first seen at a middle
edge, E on a ``cfg_clk`` edge gives odd offsets and E on a middle edge even
ones, so both phases are needed:

- the clear after a core reset, released on either ``cfg_clk`` phase
  (12 trials, E on both phases);
- a clear written after one field, at once or after a gap of one to three
  ``cfg_clk`` cycles (24 trials). With gaps of 2 and 3 the clear waits 11
  more cycles for the field's issued slots, and E falls on a middle edge.

For a request seen up to E the bench expects one clear, CLEAR_BUSY read as
0 after the field_start and at the end, no low stretch of the ready as long
as a clear, and the field's 32 messages with correct chain, code and beams,
P' of at least 1, bits 47:44 at 0 and the last-of-field flag on lane 31
only. For a request seen at E + 1 or later it expects a second clear,
CLEAR_BUSY read as 1 and no message. E + 1 and E + 2 are meeting case 13 of
the interface document (a field_start in the cycle in which a clear starts,
accepted and abandoned here) and E + 3 is case 8.

The following table gives the results. The copy is the RTL with the guard of
release 3.1 put back by ``sed``.

==========  =======================  ===============================  ===============================
Offset      Trials (reset / write)   RTL (commit 1adb533)             Copy with release 3.1's guard
==========  =======================  ===============================  ===============================
+3          0 / 4                    2 clears, no message, PASS       2 clears, no message, PASS
+2          1 / 2                    2 clears, no message, PASS       2 clears, no message, PASS
+1          1 / 2                    2 clears, no message, PASS       2 clears, no message, PASS
0           1 / 2                    1 clear, 32 messages, PASS       **2 clears, no message, FAIL**
−1 to −8    8 / 16                   1 clear, 32 messages, PASS       1 clear, 32 messages, PASS
==========  =======================  ===============================  ===============================

The copy fails at offset 0 in all three trials that reach it, each with a
ready low for 257 cycles, CLEAR_BUSY read as 1 and no message of the field,
which is the fault described in section 1. The target requires that failure
and prints ``before: failed as expected at offsets +0``, then ``CLEAR
REQUEST PASS``. It takes 37 s (two builds at 4 jobs, each run about 1 s).
The bench's own checks were seen to fail on two edits of it that were not
kept: a sweep that starts too late to reach offsets 0 and +1 (both reported
as not reached), and wrong transmit beams expected (756 messages flagged).

The locked bench's 12 runs (``make sim``, 4 threads) pass on the mended RTL
in 26 s. The locked bench never writes CONTROL.CLEAR in the last cycles of
a clear, which is why release 3.1 passed it.

3. What is not checked
======================

- The bench reads four internal signals, so a renamed signal stops its build.
  Which phase a written clear ends on depends on the 11 cycles that the
  field's slots take to finish; a change there fails the coverage check
  rather than passing with an offset missing.
- The values of P' and SINR are not compared with the reference model,
  SLVERR on window reads during the second clear is not read, and the bench
  runs at 625 ps and LAGS = 2 only.
- The outcome at offsets +2 and +3 follows from meeting cases 13 and 8;
  the documents give no cycle for it.
- The sign-off's mutant check runs the locked bench only, which never
  reaches the race, so a mutant of the new flip-flop can survive there.
