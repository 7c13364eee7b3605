===================================================
019 ECO-ready base: revision cells, spares, decaps
===================================================

What ran
========

The candidate build of release 1.3 in one build folder, ``make signoff
THREADS=6 ROUTE_THREADS=8 FINISH_THREADS=4 VIEW_THREADS=4 SIGNOFF_THREADS=8
SIGNOFF_ARGS=--record``. It holds the revision cells of the ring's ID, 66
clusters of spare cells, decaps in the free sites and the stall distribution
that sees through the global placer's buffers. The stages were run again
from the one whose inputs had changed, each time the flow changed:
placement (the stall distribution, commit 4f56143), then routing twice
(global routing, commits 2ca9585 and 8df57db). The stages from routing on
ran from commit 8df57db, and every earlier stage's inputs are the same in
that commit (the stamps hold the inputs' content). Placement, scan and clock tree took 6 minutes (22:59 to 23:05). The
routing stage of commit 8df57db started at 00:40; global routing and the
repair on its parasitics took 18 minutes, and detailed routing was still
running at 02:35, when the run was stopped.

Verdict
=======

None: the run did not reach sign-off. No models were written, so the
committed Liberty models are still those of run 017, and ``runs/signoff.csv``
and the pictures in ``runs/`` are also run 017's. The release run of 1.3 has
not been made.

Revision cells
==============

Synthesis keeps the four revision cells, each driving an input of the ring's
read multiplexer (two loads a bit), and the floorplan's tie repair keeps
them. After placement each stands at the west end of the central band with
its partner abutting it on the east::

   u_ring.u_revision_0    sg13g2_tiehi      61.44   563.22 R0
   revision_spare_0       sg13g2_tielo      63.36   563.22 R0
   u_ring.u_revision_1    sg13g2_tielo      42.24   570.78 R0
   revision_spare_1       sg13g2_tiehi      44.16   570.78 R0
   u_ring.u_revision_2    sg13g2_tielo      35.52   570.78 R0
   revision_spare_2       sg13g2_tiehi      37.44   570.78 R0
   u_ring.u_revision_3    sg13g2_tielo      57.12   578.34 R0
   revision_spare_3       sg13g2_tiehi      59.04   578.34 R0

``make ring-revision-equiv`` proves the ring unit equal before and after
the change (k-induction, depth 20, in about 1 s), and fails at step 9 on a
copy whose bit 1 is driven by sg13g2_tiehi. The bench passed all 16 items
on the new RTL, and CI's model, lock, design, bench, coverage and mutant
checks passed (``make ci``, in a separate build folder).

Spare cells
===========

The placement created 66 clusters of 11 cells (726 cells): 10 in each
strip, 28 in the band and 9 in each half of the channel. On the clock-tree
database ``checks/floorplan_targets`` reads::

   spare clusters, each of the 11 cells of the mix        66 clusters, 726 cells                       PASS
   every standard cell within 150 um of a spare cluster   worst 139.4 um at u_window.sample_line[19]   PASS
   spare cells, share of the standard cells               726 spares, 39,333 other cells, 1.85%        PASS
   spare gates and ties dont_touch, flip-flops free       664 of 664 held, 66 of 66 free               PASS
   spare inputs tied                                      1122 of 1122                                 PASS
   revision cells, each abutting a partner of the other value 4 of 4, worst 1.9 um at bit 0                PASS
   spare flip-flops out of the chains                     66 of 66                                     PASS

In the first build of this flow a legalization at the clock tree had moved a
north-strip cluster so that ``u_dma.st_data[21]`` lay 146.8 um from it, so
the spare cells and the revision pairs now stand FIRM after placement
(commit b42e201), and the worst distance stays that of the boxes' corners.
``tests/cases/spare_reach/run`` on a placed database without cluster
``spare_0`` gives ``worst 314.0 um at u_bank_a.din_q[192]  FAIL``. The scan
stage left the 66 spare flip-flops out of the chains, and ``make
check-scan`` on this build's scan netlist passed all nine chains with them
left out (79 s).

Decoupling cells
================

The routing stage places the decaps after its first antenna repair, and this
run's routing stage had not written its database. Their figures below come
from ``insert_decaps 3`` and the finishing stage's fill and figures, run on
this build's clock-tree database in a scratch session: before the routing
stage's repair and diodes, so the counts of a routed build will be somewhat
lower.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - sg13g2_decap_8 / sg13g2_decap_4
     - 16,756 / 4,349
   * - capacitance, 35.47 and 17.92 fF a cell (``make decap-capacitance``:
       ngspice AC at 1 MHz, the kit's netlist and typical models, 1.2 V,
       25 C)
     - 672 pF
   * - switched capacitance per cycle on the workload, 41.28 mW / (1.2 V\ :sup:`2`
       x 120 MHz), run 017's power
     - 239 pF
   * - ratio
     - 2.8
   * - share of the free site area held by decaps
     - 67.5% (north strip 73.9%, upper channel 59.0%, band 65.7%, lower
       channel 61.3%, south strip 79.8%)
   * - plain fill in runs narrower than a sg13g2_decap_4
     - 7.1%
   * - plain fill in wider runs (the 3-site diode reserves)
     - 25.3%
   * - leakage at typical, 395.59 and 791.20 pW a cell (Liberty)
     - 15.0 uW

The diode reserve takes a quarter of the free sites. It was set to one
diode's width in every free run before the routing stage's antenna diodes and
the ECO's cells were counted on a routed build of this flow, so whether it
can be narrowed is open.

Stall group
===========

The ``stall`` group fell from +1.147 ns (run 011, release 1.1) to +0.296 ns
(run 017, release 1.2). The flows of both releases were rebuilt through the
clock tree (commits d702dea and b31ca5c, ``make cts THREADS=4``), and their
stall paths were timed there on placement parasitics.

.. list-table::
   :header-rows: 1

   * - flow
     - worst stall endpoint at the clock tree
     - slack at slow
     - endpoints
   * - release 1.1 (d702dea)
     - ``u_bank_b.u_gate_r.u_cell/GATE``
     - +1.645 ns
     - 22
   * - release 1.2 (b31ca5c)
     - ``u_bank_b.port[3].u_gate_pin.u_cell/GATE``
     - +0.748 ns
     - 32
   * - this run
     - ``u_bank_b.u_s.u_macro/A_MEN``
     - +1.490 ns
     - 32

In release 1.2 the worst endpoint is the enable of bank B's pin-register gate
for port 3, one of the load-enable gates that 1.2 added. Its path, from the
report at the clock tree::

   4.318 v u_out.stall_reg/Q (sg13g2_sdfrbpq_1)
   5.369 ^ stall_leaf_13/X (sg13g2_buf_4)          cluster leaf, x = 1352 um
   6.276 ^ place12888/X (sg13g2_buf_1)    0.188 pF, 1.185 ns slew
   7.346 ^ place12887/X (sg13g2_buf_1)    0.135 pF, x = 495 um
   8.243 v _41825_/Y (sg13g2_nand2_2)
   9.659 ^ u_bank_b.port[3].u_gate_pin.u_cell/GATE
  10.407   data required time

``place12888`` is a buffer that the timing-driven global placement had left
on the stall's net. It stood beside the net's driver in bank B's half of the
band, and bank A's hold logic, 1.26 mm to the west, lay behind it. The
distribution took it for one near load, built a leaf for it, and left the
1.26 mm net to two sg13g2_buf_1 (2.0 ns of the path). The new enable loads
of 1.2 are the endpoints, and placement hid their net from the distribution,
so the fault is in the distribution. It now removes the placer's buffers on
the stall's cone before it builds the trees, follows the cone through eight
levels of gates in place of four, and starts each trunk with a
sg13g2_buf_8 at its driver (commit 4f56143). On this run's placed database,
before detailed placement with ideal clocks, the group went from +3.52 ns
with the old distribution to +3.85 ns, with 76 distribution buffers in
place of 24 and 36 placer buffers removed. On release 1.2's own placement (same global placement), the new
distribution alone took the group at the clock tree from +0.748 to +1.583 ns
(74 distribution buffers, 37 placer buffers removed). This run's group was
+1.490 ns at the clock tree; its routed and signed-off figure is open, since
the run stopped in detailed routing.

Global routing
==============

The first routing of this build did not converge. After 100 rip-up rounds
the global router dropped the double spacing of one clock net of the drain
buffer (``u_dma.u_entry[k].u_gate.gclk``) and began again, five times in 45
minutes, and the overflows at the mouths of the channel beside the R macros
stayed. Trials on the clock-tree database (``global_route
-allow_congestion``):

.. list-table::
   :header-rows: 1

   * - rounds
     - clock spacing
     - overflows
   * - 5, repeated by the router ten times as it dropped the spacing of nine
       clock nets
     - as built
     - 17, none over 2, at the mouths
   * - 30
     - dropped on the 49 clock nets that reach the north strip
     - 250, mostly Metal5 over the macros
   * - 100
     - the same
     - 249
   * - 30
     - dropped on every clock net
     - 265
   * - 50 (release 1.2's placement, built at 4 threads)
     - as built
     - 4

More rounds piled detours onto Metal5 over the macros. Two changes were
then tried alone on release 1.2's placement, whose global placement they do
not touch (both come after it): with the spare clusters added, 50 rounds
left 3 overflows, and with the new stall distribution 3, against 4 without
either. This run's placement of the same flow without spares also kept
overflows after 50 rounds. So neither change is the cause, and the mouths
are crowded in this run's global placement itself, which the RTL's revision
cells changed from 1.2's (the netlist differs, and the placer with it).

For this run the routing stage was changed to take five rounds and allow up
to 50 overflows for the detailed router (commit 8df57db). This run started detailed routing with 18
overflows at the channel's mouths, against the rule of starting it with
none, and the detailed router converged slowly on the guides of so few
rounds. Its violations by iteration::

   [INFO DRT-0199]   Number of violations = 27741.    (iteration 0)
   [INFO DRT-0199]   Number of violations = 9057.
   [INFO DRT-0199]   Number of violations = 7451.
   [INFO DRT-0199]   Number of violations = 2691.
   [INFO DRT-0199]   Number of violations = 2250.
   [INFO DRT-0199]   Number of violations = 1958.
   [INFO DRT-0199]   Number of violations = 1790.
   [INFO DRT-0199]   Number of violations = 1718.
   [INFO DRT-0199]   Number of violations = 1662.
   [INFO DRT-0199]   Number of violations = 1563.
   [INFO DRT-0199]   Number of violations = 1165.
   [INFO DRT-0199]   Number of violations = 1064.
   [INFO DRT-0199]   Number of violations = 1000.    (iteration 12)

At iteration 7 the 1,718 violations were::

   Viol/Layer      Metal2 Metal3 Metal4   Via4 Metal5 To..l1
   Cut Spacing          0      0      0      9      0      0
   Metal Spacing       30      1    137      0     81      3
   Short               28     18    576      0    835      0

A last trial placed the same flow at a target density of 0.65 in place of
0.70 (the whole placement, scan and clock tree at 6 threads, then the global
route on the clock-tree database): after 100 rounds and one drop of a clock
net's double spacing, no overflow was left::

   Total          1332765        460616           34.56%             0 /  0 /  0

with setup at slow +0.086 ns and hold at fast +0.048 ns at the clock tree.
The flow now places at 0.65 and routes globally in 100 rounds without
allowing overflow again, as release 1.2 did (commit e8a7315). No
detailed routing has been run on it.

The shorts lie on Metal4 and Metal5, not on Metal1, so the decaps that the
stage placed ahead of detailed routing are not what the router fights. The
stage was still in detailed routing when the run was stopped, and the
run has no routed database, ECO, views or sign-off.

Margins and power
=================

Not measured: the run reached no extraction or sign-off, so the setup margin
at slow (+0.259 ns in 1.2), the hold margin at fast (+0.047 ns), the path
groups, port skew and power of 1.3 are open. At the clock tree, on placement
parasitics, setup at slow was +0.054 ns and hold at fast +0.050 ns, as in
the first build of this flow. The leakage that the decaps add, about 15 uW
at typical, is small against the 8.7 mW of margin to the 50 mW goal.

Not run or open
===============

* The routing stage: at a density of 0.70 the global route of this
  placement does not converge at the channel's mouths, and the detailed
  router converged slowly on guides of five rounds. At 0.65 the global route
  was clean in a trial, and the flow now places at 0.65; a build through
  detailed routing, the ECO and sign-off at 0.65 is the next run.
* The ECO with the decaps taken out and put back, finish, views, models,
  sign-off and the release run of 1.3 were not reached.
* ``tests/cases/spare_reach/run`` on ``final.odb``: run only on a placed
  database.
* The decap reserve of 3 sites a run is not yet sized from the diodes and
  ECO cells of a routed build.
