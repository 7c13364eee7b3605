==========================================================================
022 Ready until the last transfer, ring runs after reset, full stall group
==========================================================================

What changed
============

Three faults of release 1.3 were mended, each with its own commit:

* ``sf_ready`` and ``ld_ready`` assumed a transfer at every edge at which
  they were high. With 4,095 samples (1,535 words) taken, ready fell after
  every high cycle and rose after every low one, so a source that offered
  the last sample every second cycle, in the other phase, was refused for
  ever. Both units now count the transfer at the current edge from the
  pins (``sf_valid & sf_ready``, ``ld_valid & ld_ready``), and ready stays
  up until the last one is taken (08bb905).
* After a ring reset the node's output valid register opened one edge
  before its data register left reset, and the node passed on runs that its
  decode ignored: a CTRL write whose byte 0 came at the fourth edge after
  the release returned intact, so the master counted it done while ENABLE
  stayed 0. A flag reset with the ring logic and set by the first idle
  cycle (``idle_seen``) now gates ``ring_out_valid``, so such a run is
  dropped whole and the master sends it again (08bb905).
* The ``stall`` group held only the clock-gate enables and ``A_MEN`` pins
  (32 endpoints). It is now every path that ``u_out.stall_reg`` starts, and
  ``broadcast`` adds each lane's ``first_q`` and ``last_q`` (d1fb319).

The locked bench adds a case for each fault. On the RTL of release 1.3 it
failed three runs, on the mended RTL none::

   fail run/test=reset_ring: ... ring packet 5c810001 came back as 3 bytes 00000100 ...
   fail run/test=backpressure,seed=1: ... watchdog after 45000 cycles: ... sample 4095, load word 1535
   fail run/test=backpressure,seed=2: ... (the same)

   PASS  bench        16 of 16 items passed, 27 s
   PASS  coverage     3 of 3 items passed, 52 s
   PASS  mutants      2 of 2 items passed, 297 s

A change to the reset synchronizer, taking the port clear from the second
and third stages together, was tried first and taken out before layout: with
the flag in place no port could show it, since every port control also takes
registers of the logic behind it, which hold their reset values until the
third stage releases them.

Global routing at density 0.65
==============================

The first build of this netlist (the README's thread counts, placement at
0.65) stopped in the routing stage after 36 minutes::

   Metal3          275959        173772           62.97%             1 /  0 /  1
   Metal5          552745        159872           28.92%             1 /  1 /  7
   TopMetal1          87880          4906            5.58%             0 /  1 /  3
   Total          1332765        501998           37.67%             2 /  2 / 11
   [ERROR GRT-0116] Global routing finished with congestion.

Every overflow was of one track: horizontal ones at both mouths of the
middle channel in the north strip (x 770 to 778 um and 1,166 to 1,188 um, y
1,123 to 1,217 um), among bank read data, load data and drain-buffer nets,
and vertical ones along the core's west edge beside bank A's R macro. Its
clock tree had also left ``u_select.replace_q`` at -0.850 ns, behind a
chain of nine ``rebuffer`` cells of the tree stage's setup repair; removing
the chain (a trial on ``cts.odb``) gained only 0.14 ns.

Trials on the same netlist, global routing in 100 rounds with
``-allow_congestion``:

.. list-table::
   :header-rows: 1

   * - trial
     - overflow
     - time
     - setup at slow
   * - layer adjustments 0.45, 0.20, 0.10 on Metal2 to Metal4 (0.5, 0.25,
       0.15 in the flow), placement at 0.65
     - 0
     - 857 s
     - -0.850 ns after the tree, -1.170 ns on global-route parasitics
   * - placement at 0.63 (placement, scan and tree at 4 threads), routing
       settings of the flow
     - 0
     - 713 s
     - -0.025 ns after the tree, -1.443 ns on global-route parasitics
   * - 250 rounds, placement at 0.65
     - stopped at round 48 after 25 minutes
     -
     -

The flow now places at 0.63 (commit 24064be) and keeps its routing settings,
with which the detailed router has converged since run 020; smaller
adjustments would leave Metal2 more crowded for it. The build went on from
the 0.63 trial's clock-tree database, which ``make`` took as up to date,
so this run's thread counts are ``THREADS=4 ROUTE_THREADS=8
FINISH_THREADS=4 VIEW_THREADS=4 SIGNOFF_THREADS=8``.

What ran
========

The database to ``cts.odb`` is the 0.63 trial's (22:53 to 22:58, 4
threads). From it, ``make views THREADS=4 ROUTE_THREADS=8 FINISH_THREADS=4
VIEW_THREADS=4`` in this checkout's build folder at commit 24064be ran
routing, ECO, finish and views from 23:16 to 01:30. ``make update-models``
then copied the models, which were committed (the next commit), and ``make
signoff`` with the same counts, ``SIGNOFF_THREADS=8 SIGNOFF_ARGS=--record``,
rebuilt nothing and ran sign-off and the own checks in 32 min 41 s.

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - routing: global route (0 overflow after 713 s), repair on its
       parasitics, decaps, detailed route and antenna repair
     - 78 minutes (to 00:33); 0 router violations, 1 antenna net left
   * - ECO (three rounds, the last in three passes)
     - 49 minutes (2,962 s); 0 router violations, 0 antenna nets
   * - finish and views
     - 8 minutes
   * - sign-off (the DRC deck last, at 1,577 s) and own checks
     - 33 minutes

After the global route's repair, setup at slow was -0.211 ns and hold
+0.097 ns. The ECO's own table::

   setup WNS slow (ns)                      -2.315        0.239
   hold WNS fast (ns)                       -0.082        0.038
   slew violations                             152            0
   capacitance violations                       34            0
   port registers, earliest from mean -0.862 / -0.421
   port registers, latest from mean   +0.548 / +0.220
   spare flops given a leaf buffer    19

Verdict
=======

::

   SIGNOFF PASS sce: 30 passed; not applicable: frozen, levels, faults, record

``lock`` passed (3 of 3) with the checkout beside the locked files, and
``rebuilt`` (2 of 2) with the committed models. ``record`` is not judged on
a run with ``--record``, which wrote ``runs/signoff.csv``.
``signoff run signoff/sce.toml --release -j 8 --out build/signoff-release``
on the same build, in 11 min 41 s::

   SIGNOFF PASS sce: 31 passed; not applicable: frozen, levels, faults

with ``record`` passing 17 of 17 items. The release bars are met by the
build, but the build is not a plain fresh clone of one commit.

Own checks
==========

Every own check of ``make signoff`` passed: ``scan_shift`` (all nine chains,
111 s), ``reset_x``, ``floorplan_targets`` on the place, scan, CTS, route,
ECO and final databases, ``path_groups``, ``standalone_sdc`` and
``liberty_model`` at both corners, and ``lef_abstract``. ``path_groups`` at
slow::

   setup slack, group stall, slow               1.086 ns (108 endpoints)                 PASS
   setup slack, group broadcast, slow           3.723 ns (154 endpoints)                 PASS
   setup slack, group macro_pins, slow          1.086 ns (608 endpoints)                 PASS
   setup slack, group clock_gating, slow        1.227 ns (37 endpoints)                  PASS
   hold slack, group clock_gating, slow         0.663 ns (37 endpoints)                  PASS

and at fast ``clock_gating`` setup +2.853 and hold +0.266 ns. The worst
stall endpoint is bank B's C1 ``A_MEN`` (arrival 7.518 ns, required 8.604
ns). ``make spare-reach`` and ``make spare-clock`` were run on this build
and failed as they must (worst reach 321.1 um without cluster ``spare_0``;
``spare_30_flop`` on a branch net). ``make dma-head-equiv`` and ``make
ring-revision-equiv`` pass on the units of release 1.3.

Figures against release 1.3
===========================

.. list-table::
   :header-rows: 1

   * - figure
     - run 022
     - run 021 (release 1.3)
   * - setup slack, slow, func
     - +0.408 ns (``u_bank_b.rdata_q[193]`` to
       ``u_merge_b.count_range_reg``)
     - +0.235 ns
   * - hold slack, fast
     - +0.018 ns (``sc_ready`` to ``u_out.count[0]``)
     - +0.046 ns
   * - ``stall`` / ``broadcast`` / ``macro_pins`` / ``clock_gating`` setup
       at slow
     - +1.086 (108) / +3.723 (154) / +1.086 / +1.227 ns
     - +2.019 (32) / +4.518 (144) / +2.019 / +0.540 ns
   * - port-register skew at slow, clock slew at typical
     - 0.472 ns, 121.8 ps
     - 0.207 ns, 68.0 ps
   * - IR drop VDD / VSS
     - 0.186% / 0.120%
     - 0.302% / 0.153%
   * - power on the workload, typical (estimate)
     - 43.49 mW
     - 43.05 mW
   * - synthesis cells / standard-cell area / wire length
     - 30,740 / 754,355 um2 / 3.302 m
     - 30,715 / 754,239 um2 / 3.298 m
   * - decaps
     - 14,043 sg13g2_decap_8 and 4,813 sg13g2_decap_4, 584 pF, 62.3% of
       the free site area (north strip 49.8%)
     - 14,317 and 4,808, 594 pF, 63.3% (49.2%)
   * - spare cells, worst reach
     - 726 in 66 clusters, 1.79%, 139.6 um
     - the same, 141.1 um
   * - outline, strip period, stall run
     - 1,962.24 x 1,226.40 um, 4,321 cycles, 43,512 cycles bit-exact
     - the same

The stall group's figure falls because the group now holds its whole fan-out;
its worst path, to an ``A_MEN`` pin, is the same path that sets
``macro_pins``. Hold at fast is 18 ps, 32 ps under the ECO's hold margin of
0.05 ns: the ECO read +0.038 ns on its own extraction, and sign-off's
extraction of the final database gives 20 ps less. The port
skew of 0.472 ns is within 28 ps of its limit of 0.5 ns, set by
``u_dma.st_data[41]`` at 4.073 ns against the mean of 3.601 ns. Neither was
traced further.

Not run or open
===============

* No release run (plain fresh clone of one commit) was made of this build,
  and no release was tagged.
* Hold at fast (+18 ps) and port skew (0.472 of 0.5 ns) have the smallest
  margins of any release so far; their causes were not traced.
* The 76 registers on clock nets that also feed clock buffers (release 1.3)
  were not counted again.
* ``.ci/run`` on a fresh clone of commit 3558585, with an empty
  HOME, passed in 349 s.
