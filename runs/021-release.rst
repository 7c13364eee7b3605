=====================================================
021 Release run of 1.3: SIGNOFF PASS
=====================================================

What ran
========

A plain fresh clone of commit 5d0d922 into an empty build folder, beside the
locked files, with ``make signoff THREADS=6 ROUTE_THREADS=8 FINISH_THREADS=4
VIEW_THREADS=4 SIGNOFF_THREADS=8 SIGNOFF_ARGS=--record``, started at 08:28.
Nothing was pulled into the clone and no stage was rerun by hand. The make
ended with status 0 after 217 min 50 s.

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - synthesis, floorplan, power grid, placement, scan, clock tree
     - 5 minutes (08:28 to 08:33)
   * - routing: global route, repair on its parasitics, decaps, detailed
       route and antenna repair
     - 102 minutes (to 10:15)
   * - ECO (three rounds, the last in two passes)
     - 70 minutes (4,176 s)
   * - finish and views
     - 10 minutes (to 11:33)
   * - sign-off (its checks side by side, the DRC deck last at 1,604 s)
       and own checks
     - 33 minutes (to 12:06)

Every database equals that of run 020 (:doc:`020-eco-base-candidate`) byte
for byte: ``floorplan.odb`` to ``route.odb`` those of its first build
(``route.odb`` MD5 081abdd2…), and ``eco.odb`` and ``final.odb`` those of its
second build (8b51aeab… and 856e7484…), from which the committed models
come. The pictures drawn from this build's ``eco.odb`` equal the committed
ones byte for byte. So the figures below are run 020's second build's, now from a build of
one commit, and ``rebuilt`` passes.

Verdict
=======

::

   SIGNOFF PASS sce: 30 passed; not applicable: frozen, levels, faults, record

``lock`` passed (3 of 3 items) with the clone beside the locked files;
``record`` is not judged on a run with ``--record``, which wrote
``runs/signoff.csv`` (committed with this record). The ``--release`` run on
the same build is in the section Release bars.

Own checks
==========

Every own check of ``make signoff`` passed:

* ``scan_shift``: all nine chains, the 66 spare flip-flops left out, PASS
  (135 s).
* ``reset_x``: 0 unknown control outputs after reset, PASS.
* ``floorplan_targets`` on place, scan, CTS, route, ECO and final databases:
  PASS.
* ``path_groups`` at slow: ``stall`` +2.019 ns (32 endpoints),
  ``broadcast`` +4.518 (144), ``macro_pins`` +2.019 (608),
  ``clock_gating`` +0.540 ns setup and +0.594 ns hold (37); at fast
  ``clock_gating`` setup +2.537 and hold +0.256 ns; 0 unannotated drivers,
  532 outputs without a net; PASS.
* ``standalone_sdc`` at both corners, ``liberty_model`` at both corners,
  ``lef_abstract``: PASS.

Spare cells and revision cells
==============================

``checks/floorplan_targets`` on ``final.odb``::

   spare clusters, each of the 11 cells of the mix        66 clusters, 726 cells                       PASS
   every standard cell within 150 um of a spare cluster   worst 141.1 um at u_window.middle_column[87] PASS
   spare cells, share of the standard cells               726 spares, 40,478 other cells, 1.79%        PASS
   spare gates and ties dont_touch, flip-flops free       664 of 664 held, 66 of 66 free               PASS
   spare inputs tied                                      1122 of 1122                                 PASS
   spare flip-flops clocked from leaf nets                66 of 66                                     PASS
   revision cells, each abutting a partner of the other value 4 of 4, worst 1.9 um at bit 0            PASS

The revision cells stand where run 020 gives them, at the west end of the
central band, x 33.6 to 58.6 um and y 544.3 to 559.4 um (lower left corners),
each with its partner abutting it on the east, all FIRM. ``make
spare-reach`` and ``make spare-clock`` were not rerun on this build; on run
020's identical ``final.odb`` they failed as they must.

Decoupling cells
================

The ECO's rounds took out and put back the decaps exactly as in run 020::

   clocks: 19404 decaps taken out, 19356 put back
   repair: 19356 decaps taken out, 19174 put back
   last: 19174 decaps taken out, 19128 put back
   last: 19128 decaps taken out, 19125 put back

``final.odb`` holds 14,317 sg13g2_decap_8 and 4,808 sg13g2_decap_4, which
give 594 pF at 35.47 and 17.92 fF a cell (``make decap-capacitance``:
ngspice, the kit's transistor netlist and typical models, 1.2 V, 25 C).
That is 2.4 times the 249 pF switched per cycle on the workload (43.05 mW /
(1.2 V\ :sup:`2` x 120 MHz)). Decaps hold 63.3% of the free site area
(north strip 49.2%); plain fill takes the rest: 7.7% in runs narrower than
a sg13g2_decap_4, and 28.9% in wider runs, that is the 3-site diode reserve
of each free run and the sites that the 224 antenna diodes and the ECO's
cells left between decaps. The area shares are run 020's, measured on the
same ``final.odb``. Their leakage, 13.2 uW, is in sign-off's power figure.

Margins and power against release 1.2
=====================================

.. list-table::
   :header-rows: 1

   * - figure
     - run 021 (release 1.3)
     - run 017 (release 1.2)
   * - setup slack, slow, func
     - +0.235 ns (``u_bank_b.rdata_q[202]`` to ``u_merge_b.sum_range_reg``)
     - +0.259 ns (``st_ready`` to ``u_dma.reserved[2]``)
   * - hold slack, fast
     - +0.046 ns
     - +0.047 ns
   * - ``stall`` / ``broadcast`` / ``macro_pins`` / ``clock_gating`` setup
       at slow
     - +2.019 / +4.518 / +2.019 / +0.540 ns
     - +0.296 / +4.112 / +1.082 / +0.296 ns
   * - power on the workload, typical (estimate)
     - 43.05 mW
     - 41.28 mW
   * - synthesis cells / standard-cell area / wire length
     - 30,715 / 754,239 um2 / 3.298 m
     - 30,633 / 738,669 um2 / 3.355 m
   * - outline, strip period, stall run
     - 1,962.24 x 1,226.40 um, 4,321 cycles, 43,512 cycles bit-exact
     - the same

Setup at slow lost 24 ps to a path from bank B's read data into the merge
unit, which the placement at density 0.65 lengthened and the ECO repaired to
its margin; hold at fast lost 1 ps, within the ECO's hold margin of 0.05 ns.
Power rose 1.77 mW: 0.34 mW in the 66 spare flip-flops, 0.09 mW in their 17
leaf buffers, and the rest in the 132 more clock buffers and longer clock
wires of the spread placement, a split that was not separated. Run 020's
record gives the paths and the table by cell class.

Release bars
============

``signoff run signoff/sce.toml --release -j 8 --out build/signoff-release``
on the same build, with the recorded ``runs/signoff.csv``, in 9 min 52 s::

   SIGNOFF PASS sce: 31 passed; not applicable: frozen, levels, faults

``record`` passed 17 of 17 items, and ``lock`` and ``rebuilt`` passed again.

Not run or open
===============

* ``make spare-reach`` and ``make spare-clock`` were not rerun on this
  build (same ``final.odb`` as run 020, where both failed as they must).
* The VDD IR drop of 0.30% (limit 3%), twice 1.2's, was not traced.
* 76 registers of the design hang on clock nets that also feed clock
  buffers; they pass every clock check and were left as placed.
* The 3-site decap reserve of each free run was not narrowed.
