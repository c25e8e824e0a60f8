..
   ============================================================================
   release-2.0.rst : release 2.0 of the imb block
   ============================================================================

====================
Release 2.0 of imb
====================

Release 2.0 is release 1.2's function built in full from its own sources,
with spare-cell clusters and decap cells designed into the floorplan and
placement (specification, sections 8.4, 8.5 and 11.5, revision table in
section 13). The design commit is 67b68ef: its RTL is release 1.2's, equal to
the lock, and its layout is run route-2.0's, whose routed DEF has the MD5
fac21b6799b3761beaef1c4c63e4155b in every run below. Later commits add
tests, records and documents only. ``signoff/imb.toml`` is the one sign-off
configuration. Release 1.2's ECO, its configuration and its CI steps left
main, and release 1.2 is rebuilt at its own commits (README, section
Releases).

1. Runs
=======

The release rests on the runs of the following table.

======================  ============================================  ======================================================
Run                     What was run                                  Result
======================  ============================================  ======================================================
route-2.0-base to       Six passes of ``make pnr-final`` from the     route-2.0 kept: flow setup +8.4 ps, hold +9.1 ps, 5
route-2.0-margin25      merged netlist, from no spares to 121.7 pF    overflow edges, 0 router violations
                        of decap and a 15 ps setup margin             (runs/route-2.0.rst)
signoff-2.0-first       ``signoff run signoff/imb.toml -j 8`` on      every check passes but record, whose figures were
                        route-2.0's layout in the checkout            release 1.2's (runs/route-2.0.rst)
eco-spare-trial         ``make spare-trial spare-trial-checks``:      0 router violations, EQUIVALENT, frozen check passes
                        cluster c32 taken by a trial metal-only ECO   with base layers kept (runs/eco-spare-trial.rst)
mutants-2.0             Seven draws of the mutant check (default and  every draw passes its bars, the default at 100%, the
                        seeds 10, 25, 96, 136, 162, 276) on the       six others at 28 to 30 of 30 and 17 to 20 of 20
                        final bench, and the function run             (runs/mutants-2.0.rst)
signoff-clean-2.0       ``make signoff SIGNOFF_ARGS=--record`` in a   exit 0 in 35 minutes, every own check passes, SIGNOFF
                        fresh clone of 67b68ef with an empty build    PASS with 27 checks (runs/signoff-clean-2.0.rst)
                        folder
views-2.0               ``make views views-check views-check-test``   VIEWS PASS, and the check failed on its damaged copies
                        in the checkout at 67b68ef                    as it must; power report in doc/power_report.rst
equiv-routed-2.0        ``make equiv-routed`` in the checkout at      EQUIVALENT
                        24cc94b, on route-2.0's routed netlist
ci-2.0                  ``.ci/run`` in a fresh clone of 8c11dba with  12 of 12 steps pass in 1,376 s (23 minutes), within
                        an empty HOME, nothing else running           the aim of 30 (runs/reports/ci-2.0.txt)
release-2.0             ``signoff run signoff/imb.toml -j 8           SIGNOFF PASS with 29 checks, lock and record included,
                        --release`` in the checkout at 7f4cb61        in 22 minutes (runs/reports/signoff-release-2.0.txt)
======================  ============================================  ======================================================

2. Spare cells and decap
========================

The following table gives the spare-cell and decap figures of the routed
block (floorplan check in run signoff-clean-2.0, decap from run route-2.0).

==================================  ==========================================
Figure                              Value
==================================  ==========================================
Clusters                            91 (49 dense, 15 coarse, 27 for reach)
Spare cells, ties                   1,183 (1.33% of 89,202 cells), 182
Spare flip-flops                    91, on no chain and no tree
Farthest site from a whole cluster  23.9 um (limit 25 um)
Decap cells                         44,476, 7,847 um²
Decap capacitance                   121.7 pF (clock cells 78.2, lane
                                    accumulators 5.9, macro edges 37.7)
Fill after routing                  filler cells only
==================================  ==========================================

The spare cells are in the netlist, so the power figures include their
leakage. The kit gives the decap cells no Liberty view, so their leakage is
in no power figure.

The picture shows the clusters outlined in red and the decap cells in green
over the placed cells (``make runs/route-2.0-plan.png``).

.. image:: route-2.0-plan.png
   :width: 600

3. Views
========

``make views views-check views-check-test`` built the hand-off views from
release 2.0's layout in the checkout at 67b68ef (run views-2.0), with VIEWS PASS, and the check failed
on its damaged copies as it must. Their sizes are in the integration notes,
section Hand-off views. ``doc/power_report.rst`` is the power report of that
run.

4. Left open
============

The following rows of ``signoff/pending`` stay open, none of them a
sign-off check:

- ``quarter-target``: quarter load is 33.54% of full load, under the 35%
  limit but over release 1.1's goal of 32%.
- ``grt-overflow``: 5 gcell edges one track over at global route, against 6
  in release 1.2. Detailed routing ends with no violation.
- ``rtl-random-points`` (``tool:``): the sign-off's rtl check leaves 38 of
  68,241 compare points to random runs. The equivalence checker proves the whole routed
  netlist and stands in.
- ``decap-droop``: the 10% droop bound at the clock edges rests on more than
  the 121.7 pF placed, and no analysis of the block covers it.
- ``spare-taken``: the floorplan check reads no list of spares taken by an
  ECO (run eco-spare-trial).
- ``mutant-draws``: six of the seven mutant draws stay below 100% (run
  mutants-2.0).

The weaknesses of this release are rows 17 to 25 of the known weaknesses
in ``doc/releases.rst``, beside those of earlier releases that still hold:
six of the seven mutant draws below 100% (11 survivors reasoned equivalent,
three not caught), setup 2.0 ps below release 1.2's, a spare reach of 23.9
um that one opened cluster breaks, and the power report of run views-2.0
made in a checkout with testbench edits not yet committed, whose ratios
equal those of run signoff-clean-2.0.
