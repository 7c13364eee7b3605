=====================================================
015 Release run of the clock-gated design (1.2)
=====================================================

What ran
========

Run 014 was ``make views`` from a fresh clone of main into an empty build
folder, with the fixes 7354181, f9a7806 and b7089ec pulled in before the
stages that they change began. It reached detailed routing (global route
with no overflow after 63 of 100 rip-up rounds, repair at global route
-0.551 ns on one endpoint) and was ended there, after about 80 minutes of
detailed routing, by a restart of the machine, which also emptied the build
folder. Nothing of it is kept.

Run 015 is ``make views THREADS=6 ROUTE_THREADS=8 FINISH_THREADS=4
VIEW_THREADS=4 SIGNOFF_THREADS=8`` from a fresh clone of commit b7089ec into
an empty build folder on the new machine, then ``make update-models``. A
``make signoff`` with ``SIGNOFF_ARGS=--record`` and ``signoff run
signoff/sce.toml --release`` on the same build were planned and not made. The sign-off runs below were made on copies of the
build folder, taken when the ECO had finished, with ``make signoff`` at the same thread counts and without
``--record``; no ``--release`` run was made, since the verdict was not a pass. The ECO stage stopped or missed four times, and each time a
fix to ``flow/eco.tcl`` (or a file that only the ECO reads) was committed,
pulled into the clone, and ``make views`` was started again. Every stage is
redone when the content of its inputs changes, and none of the fixes
touches an input of synthesis, floorplan, placement, scan, clock tree or
routing, so the stages kept from the first start have the stamps that a
fresh clone of the last commit gives them. Routing itself was started a
second time, 8 minutes in, when the stamp list of the ECO changed (4bda4fd),
so that the make that wrote the ECO's stamp read the new list.

.. list-table::
   :header-rows: 1

   * - ECO start
     - what stopped it or what it left
     - fix
   * - 1 (07:44)
     - stopped by hand: the routed database's electrical report showed
       ``clknet_4_2_0_clk_root_regs`` at a fanout of 12 against Liberty's 8,
       four leaf buffers and eight antenna diodes from the routing stage's
       antenna repair; the resizer leaves clock nets alone
     - ``flow/clock_fanout.tcl``: the net's driver gets a twin at its site
       that takes the eastern half of the sinks with their diodes, 6 loads
       each (93af826)
   * - 2 (07:50)
     - ``GRT-0703`` in round 2: removing chains of rebuffer cells merges
       nets under the incremental global router, as the setup repair's
       buffer removal did in run 012; and ``set_dont_touch`` by name had
       found none of the 1,199 macro pin registers (``STA-0349``), whose
       names carry an index
     - chain removal taken out again (it had gained 3 ps on the clock
       tree's database), the pin registers flagged through odb (0c55270)
   * - 3 (08:03)
     - ``RSZ-3006``: the repair cannot buffer the input net of a dont-touch
       register (``u_bank_a.u_r.wen``)
     - a macro pin register that the repair resizes gets its cell back
       after the repair, at its site (c321a40)
   * - 4 (08:18)
     - completed in 1,690 s with setup -0.432 ns at slow
       (``u_select.replace_q``), 7 capacitance pins over, port registers
       down to 0.509 ns before their mean; its sign-off, run on a copy of
       the build folder, gave the figures in the next section
     - delay chains ahead of the clock pins of early port registers and of
       registers still failing setup where the paths after them have the
       slack, a buffer beside a register or gate over its capacitance limit
       (1d1bd6b)
   * - 5 (09:18)
     - completed in 2,338 s; the sign-off below (SIGNOFF FAIL on port skew,
       clock slew and one capacitance pin)
     - the last round runs a second time on a miss (bc4465c); useful skew
       leaves the port registers alone (6ff5388)
   * - 6 (11:54, again at 12:32)
     - the first start was ended by the end of a session and left no
       result; started again from the same ``route.odb``, it completed in
       3,274 s: setup +0.059 ns at slow on the ECO's extraction, hold
       +0.050 ns at both corners, no slew or capacitance miss by OpenSTA's
       count, port registers from -0.264 to +0.222 ns about their mean. Its
       sign-off is in the next section but one
     - the ECO's last round also takes pins within 2% of a slew or
       capacitance limit as misses (c181b83); models rebuilt from this
       start's views (66d4e5e)

Sign-off of ECO start 4 (flow of c321a40, models not yet rebuilt)
=================================================================

``SIGNOFF FAIL sce (not signed off): 26 passed; failed: clocks, rebuilt;
open: slack, electrical, record``. Setup -0.288 ns at slow
(``u_select.prior_carry[6]`` to ``u_select.replace_q``, one endpoint), 7
capacitance pins over at slow (worst ``_44832_/X`` 335.4 fF of 300), port
skew 0.378 ns (the pending row for it no longer failed, hence ``clocks``),
power 41.23 mW.

Sign-off of ECO start 5 (flow of 1d1bd6b, models of 6c02405)
============================================================

``SIGNOFF FAIL sce (not signed off): 28 passed; failed: clocks; open:
electrical, record; not applicable: frozen, levels, faults``. Every own
check passed (scan shift, reset, floorplan targets on six databases, path
groups, standalone SDC, Liberty models at both corners, LEF abstract).

.. list-table::
   :header-rows: 1

   * - figure
     - run 015, ECO start 5
     - run 011 (release 1.1)
   * - setup slack, slow, func
     - +0.215 ns
     - +0.183 ns
   * - hold slack, fast
     - +0.047 ns
     - +0.026 ns
   * - ``stall`` / ``broadcast`` / ``macro_pins`` setup at slow
     - +0.293 / +4.113 / +1.078 ns
     - +1.147 / +4.638 ns /
   * - ``clock_gating``, setup slow / fast, hold fast, 37 endpoints
     - +0.293 / +2.588 / +0.254 ns
     -
   * - port skew at slow
     - 0.727 ns (**fails**, against 0.5)
     - 0.411 ns
   * - clock slew at typical
     - 154.6 ps at ``u_dma.st_last_reg/CLK`` (**fails**, against 150)
     - passed
   * - capacitance
     - 1 pin over at slow, ``_43890_/X`` 301.7 of 300 fF (open)
     - 0 pins
   * - power on the workload, typical corner (estimate)
     - 41.35 mW
     - 62.62 mW
   * - synthesis cells / placed cells
     - 30,633 / 40,289
     - 32,651 /
   * - standard-cell area
     - 738,499 um2
     - 742,765 um2
   * - wire length
     - 3.364 m
     - 3.420 m
   * - IR drop, DRC
     - 0.148%, 0 markers
     - 0.21%, 0 markers

Setup moved from +0.183 ns (run 011) to +0.215 ns: the one-hot head select
took the drain buffer's read path off the list, and the selector's
``replace_q`` path, which missed by 0.43 ns on the ECO's extraction, met
with a seven-buffer delay chain ahead of its clock pin (its clock was
0.68 ns earlier than that of the registers that launch the path, and the
paths after it had 1.33 ns). Hold at fast moved from +0.026 to +0.047 ns,
set by the ECO's hold margin of 0.05 ns. The ``stall`` group fell from
+1.147 to +0.293 ns; it stays above 0.

Both failures at ``u_dma.st_last_reg`` come from the useful skew of commit
1d1bd6b, which also delayed that register, a port register: its clock
arrived 0.73 ns after the port registers' mean. Commit 6ff5388 leaves port
registers out of the useful skew, and bc4465c repeats the ECO's last round
where it leaves a capacitance miss; neither has been through a run.

Sign-off of ECO start 6 (flow of 6ff5388, models of 6c02405)
============================================================

``make signoff`` in the clone, at the same thread counts and without
``--record``: ``SIGNOFF FAIL sce (not signed off): 27 passed; failed:
clocks, rebuilt; open: electrical, record; not applicable: frozen, levels,
faults``.

- ``clocks`` failed only on its pending row: port skew 0.377 ns at slow
  (``u_stage.sample[7]``), 0.299 at typical, 0.278 at fast, clock slew
  97.1 ps at typical, so nothing failed under the row.
- ``rebuilt``: the committed models were those of ECO start 5; the
  ``st_last`` clock-to-output and the ``st_ready`` constraints moved with
  ``u_dma.st_last_reg``'s clock. The models were rebuilt from this start
  (66d4e5e).
- ``electrical``: one capacitance pin at slow, ``place9041/X`` (an
  ``sg13g2_buf_1`` driving a 420 um wire to ``u_bank_a.din_q[224]``) at
  300.3 fF against 300. The ECO's extraction gives the same 0.30047 pF, and
  OpenSTA's report of the worst pin marks it VIOLATED, but its violator
  list and its violation count leave it out, so the ECO took the round as
  clean. With every capacitance 2% higher the list names it and one more
  pin (``_44805_/X``, 295.8 fF), which is what commit c181b83 uses.
- Setup +0.276 ns at slow (``st_ready`` to ``u_dma.st_last_reg``), hold
  +0.047 ns at fast, power 41.30 mW, IR drop 0.148%, every own check
  passed.

Power
=====

Sign-off's power check, per-instance table through ``make power-breakdown``
(41.35 mW at ECO start 5; 41.23 mW at ECO start 4, whose table this is):

.. list-table::
   :header-rows: 1

   * - class
     - run 011, mW
     - run 015, instances
     - run 015, mW
   * - flip-flops
     - 30.92
     - 5,876
     - 19.20
   * - clock buffers
     - 20.92
     - 1,755
     - 12.01
   * - clock gates
     - 0.11
     - 37
     - 0.17
   * - macros
     - 3.60
     - 8
     - 3.30
   * - other buffers
     - 2.89
     - 7,296
     - 2.60
   * - combinational logic
     - 4.19
     - 23,432
     - 3.95

Flip-flops by unit, run 015 (registers, mW): ``u_lane`` 858, 5.79;
``u_window`` 788, 5.25; ``u_dma`` 946, 1.62; ``u_select`` 1,221, 1.38;
``u_warp`` 248, 1.11; ``u_weight`` 356, 0.95; ``u_bank_a`` and ``u_bank_b``
564 and 564, 0.87 and 0.88; ``u_stage`` 104, 0.50; ``u_sched`` 77, 0.39;
``u_ring`` 108, 0.23; ``u_out`` 32, 0.19. The lanes and the window, clocked
at every cycle of a strip, now draw more than half of the register power.
The power figure rests on the typical corner and a workload run without
cell delays, and is an estimate.

Not done
========

No run of this record signed off, so ``runs/signoff.csv`` still holds
release 1.1's figures, no ``--release`` run was made and no tag was set.
The layout pictures in ``runs/`` are still those of run 012.
