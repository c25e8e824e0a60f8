..
   ============================================================================
   flow-rtl2.rst : first full-size run from the fixed RTL to a routed GDS
   ============================================================================

=====================================
Run flow-rtl2: RTL to routed GDS
=====================================

The RTL after the part-select, ``upd_ready`` and squarer fixes was
synthesized at LAGS 2 (run synth-lags2-rtl2) and taken through floorplan,
placement, clock tree, global and detailed routing, the ECO stage and the
final stage by ``make pnr-final`` with 8 threads. The whole layout flow took
about four minutes.

The following table gives the figures by stage, as the flow's own timing
report reads them (slow and fast corners, ideal clocks before the tree).

===========  ===========  ===========  ==========================================
Stage        Setup (ps)   Hold (ps)    Other
===========  ===========  ===========  ==========================================
Synthesis    -84.2        n/a          74,066 cells, 2.1% SLVT, report timing
Placement    +15.8        -3.4         before hold repair
Final        +26.6        +7.0         router: 0 violations
===========  ===========  ===========  ==========================================

The outline came out at 285.282 x 178.2 um (die), with a core of 280.962 x
173.88 um at 62% utilization of 11,879 um2 of cells and 18,410 um2 of macros.
The last global-route report still shows an overflow of 75 tracks on 75
gcell edges before the router's own repair; detailed routing ended with no
violation. The worst setup path of the final layout runs from ``upd_ready``
to the egress data register (+26.6 ps).

Not checked in this record: the clock tree against its 380 ps and 60 ps
bounds, and the sign-off figures, which the whole sign-off run gives.
