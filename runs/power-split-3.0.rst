..
   ============================================================================
   power-split-3.0.rst : release 3.0's power by class
   ============================================================================

=================================================
Run power-split-3.0: release 3.0's power by class
=================================================

The power check and report now split the ingress and the lanes by class
(commit 6d0e010). Release 3.0's routed block (routed DEF MD5
1fe696fefbda9d98d00034268adfe4de) was measured with them at commit e1e935d,
by the power report rules of the views: ``build/views/power_report.rst`` at
1.6 GHz, and ``build/views-1470/power_report.rst`` with the variables that
``views-slow-grade`` gives it at 1.47 GHz. The layout files were marked as
up to date (``make -o``), so that nothing was rebuilt. The check's reports
are kept as ``reports/power-3.0-1600.txt`` and ``reports/power-3.0-1470.txt``,
and the Makefile gives later power reports the one of their own grade as
their release 3.0 baseline.

1. Totals
=========

Both grades give exactly the published figures of run views-3.0, as the
following table shows. On three cores each grade took about 26 s for its six
simulations, 20 s to map the activity onto the pins, 5 minutes for the three
power sessions side by side and 25 s for the split and the report.

==========  =========  ============  =========  ===========  ==============  ======
Grade       Idle (mW)  Quarter (mW)  Full (mW)  Idle / full  Quarter / full  Time
==========  =========  ============  =========  ===========  ==============  ======
1.6 GHz         5.460        30.424     89.885        6.07%          33.85%  377 s
1.47 GHz        5.040        28.019     82.761        6.09%          33.86%  378 s
==========  =========  ============  =========  ===========  ==============  ======

The unit rows and every other table of both reports are those of run
views-3.0, figure for figure.

2. Classes
==========

The following table gives the classes of the ingress and the lanes in mW,
at 1.6 GHz in its first three columns of figures and at 1.47 GHz in the last
three. The lanes' clock subtrees are the lane gates with every clock gate
and clock buffer below them, which the unit split counts in its clock rows.

===============================  ======  =====  =======  ======  =====  =======  ======
Class                             Cells   Idle  Quarter    Full   Idle  Quarter    Full
===============================  ======  =====  =======  ======  =====  =======  ======
Ingress, port registers           2,364  1.521    2.217   3.222  1.402    2.042   2.967
Ingress, feed registers           1,786  0.006    1.564   3.086  0.006    1.440   2.841
Ingress, broadcast                  868  0.000    2.137   3.805  0.000    1.967   3.503
Ingress, rest                       454  0.445    0.432   0.432  0.410    0.398   0.398
Ingress, total                    5,472  1.973    6.350  10.545  1.818    5.847   9.709
Lanes, term registers            12,098  0.008    2.536  10.172  0.008    2.335   9.364
Lanes, accumulators              21,079  0.039    3.632  14.532  0.039    3.347  13.380
Lanes, chip sequencer            10,194  0.005    2.997  12.205  0.005    2.759  11.236
Lanes, sample copies              3,277  0.001    3.167  11.354  0.001    2.916  10.452
Lanes, total                     46,648  0.053   12.332  48.262  0.053   11.357  44.433
Lanes, clock subtrees             1,914  0.041    3.478  14.050  0.041    3.205  12.935
===============================  ======  =====  =======  ======  =====  =======  ======

The term stage takes 10.17 mW of full load at 1.6 GHz, 11.3% of the
standard cells. The port registers are the largest part of the ingress at
idle (1.52 of 1.97 mW). Their 385 flip-flops take 0.80 mW on the clock,
since the port gates run while ``s_axis_tready`` is high outside a slot,
and the input buffers of ``s_axis_tdata`` take 0.71 mW, as the data pins
toggle in the idle run.

3. Without the term stage
=========================

The RTL of commit 8dab7ce, the last before the term stage, has no term
registers and no ``opener_sample``. Its synthesized netlist (78,666 cells,
no layout) was checked at 1.6 GHz by the power check of commit 6d0e010. The
class of the term registers shows 0 cells and 0.000 mW in every run, each
unit's classes add up to it, and the check passes. The report took that
check's output as a baseline and showed the class with a dash. A copy of
release 3.0's routed netlist in which one lane register was renamed to match
no class made the split stop with an error.

4. Bad inputs and the baseline
==============================

``make power-report-test`` passed at both grades at commit 6a60d05. The
report refuses a check report without the class line of the lanes' term
registers, as it refuses one without a unit line. The power report rule of
the views, run again at that commit, set each grade's report beside release
3.0 at the same grade, equal in every total and class.
