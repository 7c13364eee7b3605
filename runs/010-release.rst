====================================
010 Release run and the ECO round
====================================

One ``make signoff THREADS=6 ROUTE_THREADS=8 FINISH_THREADS=4
VIEW_THREADS=4 SIGNOFF_THREADS=8 SIGNOFF_ARGS=--record`` from a fresh clone
of commit 09c56f7 into an empty build folder. Commit 7389bc4, which only
removes the routing stage's antenna diodes in the ECO before its reroute, was
pulled into the clone while routing ran and before the ECO stage started.
The run took 143 minutes. A trial of the same flow in another build folder
(before 7389bc4) gave the same global routing and repair figures.

Flow
====

Global routing converged after 37 extra rounds with no overflow, once the
channel mouths were kept clear (run 009). The flow's own slack after the
repair on global-route parasitics was +0.103 ns setup and +0.087 ns hold.
Detailed routing ended with 0 violations and 163 diodes.

.. list-table:: ECO round, its own extraction before and after
   :header-rows: 1

   * - figure
     - route.odb
     - after the ECO's reroute
   * - setup WNS / TNS, slow (ns)
     - +0.111 / 0
     - -1.147 / -10.564
   * - hold WNS, slow / fast (ns)
     - -0.269 / -0.255
     - +0.021 / +0.009
   * - slew / capacitance violations
     - 5 / 1
     - 27 / 16

The routed database met setup on extracted parasitics, within 0.01 ns of
the flow's global-route figure, which is what the layer RC of run 007 aimed
at. The ECO repaired hold and the few electrical misses with 73 new or
resized cells. Rerouting only the changed nets had stopped on pins of
untouched nets left without an access point (DRT-1231), and again after
those nets were cleared, so the ECO reroutes every net from fresh global
routes. Those routes differ from the ones repaired, and setup and the slew
and capacitance of a few long nets across the channel mouths were lost
again.

Sign-off
========

::

    SIGNOFF FAIL sce (not signed off): 25 passed; failed: drc, slack, rebuilt;
    open: clocks, electrical; not applicable: frozen, levels, faults, record

The drc and slack failures are pending rows that nothing fails under any
more: the deck found no marker, M2.b included, and hold passes at every
corner and mode (+0.0075 ns). The real misses are setup at slow (-0.979 ns,
24 endpoints, ``u_bank_b.rdata_q[235]`` to ``u_merge_b.sum_range_reg``),
27 slew and 16 capacitance pins, and port skew 0.589 ns against 0.5 on
``st_data`` registers. ``rebuilt`` failed because the committed models were
still run 006's; this run's models are committed now. IR drop 0.26% VDD and
0.18% VSS, power 63.16 mW (typical, workload), LVS clean.

Own checks: scan_shift, reset_x, floorplan_targets on every database,
standalone_sdc at both corners and lef_abstract pass. path_groups fails
(stall -0.640 ns, one driver without parasitics), and liberty_model fails at
slow on hold at 18 ``ld_data`` inputs (up to 93.2 ps against 60 ps).

Next
====

An ECO that keeps the routes it repaired: new cells placed with a site of
padding so that no untouched pin loses its access, and a reroute of the
changed nets only. Not tried yet.
