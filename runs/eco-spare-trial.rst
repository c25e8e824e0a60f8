..
   ============================================================================
   eco-spare-trial.rst : a trial metal-only ECO with one spare cluster
   ============================================================================

==================================================
Run eco-spare-trial: one cluster taken by an ECO
==================================================

The plan review of the spare cells (design review, section Review of the
spare cells and decap) found that the steps of the integration notes had
never been tried. This run tries them on the routed block of run route-2.0
(``make spare-trial``, script ``flow/spare_trial.tcl``). The change keeps the
function, so that equivalence can judge it: the two inverters of cluster
``spare_c32`` go in series into the data input of the register within 20 um
that has the most setup slack, and the cluster's flip-flop is clocked from
that register's leaf, with its scan enable. No release carries it.

1. Steps and result
===================

The script cleared dont_touch on the three cells and the two tie nets,
moved the inputs, renamed the taken cells to ``eco_c32_*``, set dont_touch on
the tie nets again, took up the wires of the seven touched nets and routed
them incrementally. The following table gives the result.

================================  ================================================
Figure                            Value
================================  ================================================
Register changed                  ``u_regs.g_schedule[190].value[4]``, 908 ps of
                                  setup slack at D before
Nets rerouted                     7 (the data net, two new nets, both tie nets,
                                  the clock leaf and the scan enable)
Router violations                 0
Worst setup, hold (flow)          +8.4 ps, +9.1 ps, as before
Inverter pair on the path         30 + 40 ps at the slow corner, path still
                                  +855 ps
Equivalence with the RTL          EQUIVALENT (``make spare-trial-checks``)
================================  ================================================

2. What the checks found
========================

The sign-off's frozen check, started from route-2.0's DEF, passed base
layers (the same cells in the same places, fill included), ports, pins,
pin order and outline. Two of its settings had to change from what the
integration notes first said:

- M1 cannot be kept. Each connection to a cell pin needs a new via from M1
  to M2, which the check counts on M1 (four such vias here). Only M8 and M9
  stay as they are.
- A taken flip-flop shows twice in the clock-tree keep, as removed under its
  spare name and added under its new one, so its ``except`` needs both
  names.

The spare-cell check failed on the trial as the review expected, because
it reads no list of taken spares: cluster c32 is short of three cells (mix
and placement), the sites near it then lie 25.5 um from the next whole
cluster (reach), and the taken flip-flop's scan input, left on the tie net,
makes that net a scan net (tied inputs, scan and clock). The trial did not
stitch the flip-flop into a chain.

3. What stays open
==================

- The spare-cell check needs a list of taken spares, and the reach of a
  whole cluster must then allow a cluster that an ECO has opened. With the
  worst site at 23.9 um, one taken cluster already breaks the 25 um reach
  near it.
- Stitching a taken flip-flop into the shortest chain, and the shift
  simulation after it, were not tried.
- The trial ran the flow's timing only. No sign-off timing, routing or DRC
  run was made on it, and no GDS was written.
