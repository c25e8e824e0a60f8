..
   ============================================================================
   tests-2.1.rst : tests of release 2.1's patched model, bench and cases
   ============================================================================

=========================================
Run tests-2.1: SAMPLE_HELD and ID tested
=========================================

The patches ``eco/02-model-sample-held.patch`` and
``eco/03-bench-sample-held.patch`` give the reference model the flag, its
clear and ID 0x494D4202 (13 new model tests), and the bench the case
``held``, which runs after ``quarter`` (``+test=quarter +then=held``), so the
bench keeps its 12 runs. The bench keeps its own account of the flag from the
ports, cycle by cycle, and judges every STATUS read by it, also where the
model cannot know the flag (update port driven at random). The cases take
543,532 bytes, and the patched model's test raises the allowance to 550,000
bytes with its reason. All runs below were made on the patched copy of
commit 93d8765 (``make eco-src``).

1. Runs
=======

The following table gives the runs and their results.

=====================================  ==============================================
Run                                    Result
=====================================  ==============================================
``make eco-model-test``                76 passed
Patched bench on the patched RTL,      12 of 12 runs pass in each; held 11,766 cycles,
Verilator and the simulator            0 errors
Patched bench on release 2.0's RTL,    0 of 12 pass in each (ID in every run,
Verilator and the simulator            SAMPLE_HELD in clear and slots); held alone
                                       stops at the 20-error limit
Sign-off function checks of            design, bench, coverage and mutants pass
imb_eco (``--only`` design, bench,
coverage, mutants)
=====================================  ==============================================

The following table sets the function figures beside release 2.0's.

============================  ==================  ==================
Figure                        Release 2.0         Release 2.1 copy
============================  ==================  ==================
Lines covered                 771 of 771          778 of 778
Branches covered              245 of 246          247 of 248
Mutants, default draw         30/30, 20/20        30/30, 20/20
Field cycles, updates,        32, 32, 59          32, 32, 59
latency
============================  ==================  ==================

The branch left is the same in both, in the update engine's read-back. The
default draw placed no mutant in the changed lines, so the hand faults below
stand in for them there. No other seed was drawn for release 2.1, and the
six draws of release 2.0 below 100% stay as run mutants-2.0 gives them.

2. Hand faults
==============

Each fault was applied to a scratch copy of the patched RTL, outside the
project, and all 12 runs were made on it. Every fault fails at least one
run, as the following table gives.

===  ========================  ===========================================  ==============================
No.  Line                      Fault                                        First failing check
===  ========================  ===========================================  ==============================
1    ingress, set term         slot_open dropped                            held, flag read 1 for 0
2    ingress, set term         ``~s_axis_tready`` dropped                   held
3    ingress, set term         ``s_axis_tvalid`` dropped                    held, hold with no beat
4    ingress, clear edge       acts in both core_clk cycles                 held, transfer sweep
5    ingress, clear edge       acts one core_clk edge late                  held
6    ingress, clear seen       stuck at 0                                   held, transfer sweep
7    ingress, flag reset       core reset lost                              held, backpressure, clear
8    ingress, flag update      clear ignored                                held
9    ingress, flag update      clear wins over set                          held
10   ingress, flag update      not sticky                                   held, clear, slots
11   register file, ID         0x494D4203                                   every run
12   register file, clear      region not decoded                           held, write to EMA_SHIFT
13   register file, clear      CONTROL for STATUS                           held
14   register file, clear      ``wstrb[0]`` not decoded                     held, write with 0xE
15   register file, clear      data bit 2 for bit 3                         held
16   register file, clear      ``w_data[3]`` for the write value            held, write in the control
                                                                            reset's first cycle
17   register file, clear      write_now dropped                            held, control reset
18   register file, STATUS     flag at bit 4                                held, clear, slots
19   top, ingress port         clear tied low                               held
20   top, register file port   flag tied low                                held, clear, slots
21   ingress, set term         no set in a clear's first cycle              held, beat at the clear
22   register file, write      value not forced to 0 in control reset       7 runs
23   ingress, set term         set while a clear runs                       held, resets
===  ========================  ===========================================  ==============================

Fault 16 survived the first pass of the bench, whose master dropped its
valids when it lowered the control reset, so that no write ever took effect
in the reset's first cycle. The case now keeps a write of STATUS in flight
across the reset's assertion, taken once in the reset's first cycle (the
flag stays set) and once in the cycle before (the flag is cleared). Faults
21 to 23 test the clear's first ``core_clk`` cycle of review row R8, with a
beat first offered at four delays after a write of CONTROL.CLEAR.

3. Not run
==========

The runs above are RTL runs. The bench on the ECO's routed netlist is the
sign-off's gatesim check of configuration imb_eco. Only the default mutant
draw was made for release 2.1.
