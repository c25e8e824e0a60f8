..
   ============================================================================
   release-1.1.rst : release 1.1 of the imb block
   ============================================================================

====================
Release 1.1 of imb
====================

Release 1.1 is the block built from commit 9088fb2. Against release 1.0
(commit 2b08f52) it measures power with SRAM models that hold their read
data and splits the power by unit, puts lane pairs behind gates of their
own, holds the energy unit's multiplexer select on disabled pairs, hands off
one nominal SPEF, and runs CI in lanes side by side. The layout's scripts and
settings are those of release 1.0. Later commits add records and documents
only. The block is signed off.

1. Runs
=======

The release rests on the runs of the following table.

===================  =======================================  ==============================================
Run                  What was run                             Result
===================  =======================================  ==============================================
power-baseline       The corrected power check on release     34.75% at quarter load, full load 72.806 mW,
                     1.0's layout                             no net unknown (runs/power-baseline.rst)
power-feed-pairs     First attempt: feed groups of two lanes  31.11%, but full load 83.071 mW: rejected
power-clock-buffers  Second attempt: trunk of smaller         34.78%, full load 73.254 mW: rejected
                     buffers
power-select-pairs   Third attempt: held select and lane      34.48%, full load 72.728 mW: kept
                     pair gates; the SRAM clock gates of a
                     fourth build were dropped
signoff-clean-1.1    ``make signoff SIGNOFF_ARGS=--record``   SIGNOFF PASS (27 checks), own checks pass,
                     in a fresh clone of 9088fb2 with an      35 minutes, figures written to
                     empty build folder                       ``runs/signoff.csv`` (runs/signoff-clean-1.1.rst)
release-1.1          ``signoff run signoff/imb.toml -j 8      SIGNOFF PASS (29 checks, lock and record
                     --release`` in the project's checkout    included), 22 minutes (runs/reports/
                     at ccc36e4, on the same layout           signoff-release-1.1.txt)
views-1.1            ``make views``, ``make views-check``     VIEWS PASS, and the check failed on its
                     and ``make views-check-test`` in the     damaged copies
                     clone of run signoff-clean-1.1
ci-1.1               ``.ci/run`` in a fresh clone of ccc36e4  12 of 12 steps passed in 1,474 s (25 minutes),
                     with an empty HOME                       against 2,444 s for release 1.0; the routed
                                                              DEF is the one above (runs/reports/ci-1.1.txt)
===================  =======================================  ==============================================

The routed DEF of runs power-select-pairs, signoff-clean-1.1 and ci-1.1 is one file
(MD5 a7bf3d286c4a4469af86c56ee58ac2a4).

2. Power
========

The following table gives the power figures of the standard cells at the
typical corner, with the SRAM macros left out.

==============================  =========  ============  =========  ===========  ==============
Build                           Idle (mW)  Quarter (mW)  Full (mW)  Idle / full  Quarter / full
==============================  =========  ============  =========  ===========  ==============
Release 1.0, published          3.782      25.249        72.752     5.20%        34.71%
Release 1.0, corrected          3.782      25.297        72.806     5.19%        34.75%
Release 1.1                     3.828      25.075        72.728     5.26%        34.48%
==============================  =========  ============  =========  ===========  ==============

The goal of 32% at quarter load is missed, and full load stays under the
corrected baseline. The power report (``doc/power_report.rst``) gives the
split by unit.

3. Views
========

``make views`` built the following files in the clone of run
signoff-clean-1.1. They are not committed; the committed copy of the power
report is ``doc/power_report.rst``.

======================  ===============
File                    Size (bytes)
======================  ===============
``imb.gds``             149,759,196
``imb.lef``             73,052
``imb.v``               11,934,923
``imb_lvs.v``           28,216,359
``imb_slow.lib``        1,187,632
``imb_fast.lib``        1,177,126
``imb_nominal.spef``    150,578,604
``imb_func.sdc``        225,452
``imb_shift.sdc``       119,119
``power_report.rst``    9,751
======================  ===============

4. Open items
=============

Two rows stay in ``signoff/pending``. Both are the project's own items, not
sign-off checks:

- ``quarter-target``: quarter load is 34.48% of full load against the goal
  of 32%, after three attempts (runs power-feed-pairs, power-clock-buffers
  and power-select-pairs).
- ``grt-overflow``: the global route leaves 6 gcell edges one track over
  their capacity, against 4 in release 1.0. Detailed routing ends with no
  violation.

Known weaknesses are listed in the README of the release (from release 2.0 on, in
doc/releases.rst): glitch power and the SRAM macros
are left out of the power figures, timing through the SRAM macros rests on
typical-only views, the DRC deck checks samples of the die's windows (one
draw of 105 windows on this layout), the hand-off SPEF holds one nominal
extraction, and the SRAM macros are black boxes in the GDS.
