..
   ============================================================================
   release-1.0.rst : release 1.0 of the imb block
   ============================================================================

====================
Release 1.0 of imb
====================

Release 1.0 is the block built from commit 2b08f52: the RTL frozen at commit
060ccd8 and the layout's scripts and settings of commit a29ad17 (outline at
1.6:1). Later commits add records and documents only. The block is signed
off.

1. Runs
=======

The release rests on the runs of the following table.

==============  =======================================  ==============================================
Run             What was run                             Result
==============  =======================================  ==============================================
signoff-clean   ``make signoff`` in a fresh clone of     SIGNOFF PASS (28 checks), own checks pass,
                2b08f52 with an empty build folder       28 minutes; figures equal to the README's
                                                         (runs/signoff-clean.rst)
release-1.0     ``signoff run signoff/imb.toml -j 8      SIGNOFF PASS (29 checks, lock included),
                --release`` in the project's checkout    20 minutes (runs/reports/
                (commit 2b08f52) on the same layout      signoff-release-1.0.txt)
views           ``make views``, ``make views-check``     VIEWS PASS, and the check failed on its
                and ``make views-check-test`` in the     damaged copies
                clone of run signoff-clean
drc-seeds       The drc check with seeds 2 to 11, each   No violation, 349 of 522 windows covered
                in a folder of its own                   (runs/drc-seeds.rst)
==============  =======================================  ==============================================

The routed DEF of runs route-fp16 and signoff-clean is one file (MD5
d7748663cf157e43b893ba41d1e0c5c7), so the README's figures, taken on run
route-fp16, are those of the release.

2. Views
========

``make views`` built the following files in the clone of run signoff-clean.
They are not committed; the committed copy of the power report is
``doc/power_report.rst``.

=====================  ===============
File                   Size (bytes)
=====================  ===============
``imb.gds``            142,562,400
``imb.lef``            73,068
``imb.v``              11,738,183
``imb_lvs.v``          27,658,548
``imb_slow.lib``       1,169,869
``imb_fast.lib``       1,166,576
``imb_slow.spef``      147,673,487
``imb_fast.spef``      147,673,487
``imb_func.sdc``       214,908
``imb_shift.sdc``      118,095
``power_report.rst``   6,436
=====================  ===============

3. Open items
=============

One row stays in ``signoff/pending``. It is one of the project's own items,
not a sign-off check:

- ``grt-overflow``: the global route leaves 4 gcell edges one track over
  their capacity (2 on M2, 2 on M4). Detailed routing ends with no
  violation (runs/route-fp16.rst).

Known weaknesses are listed in the README of the release (from release 2.0 on, in
doc/releases.rst): glitch power and the SRAM macros
are left out of the power figures, timing through the SRAM macros rests on
typical-only views, the DRC deck checks samples of the die's windows, both
hand-off SPEF files hold one nominal extraction, and the SRAM macros are
black boxes in the GDS.
