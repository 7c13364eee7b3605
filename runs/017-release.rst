=====================================================
017 Release run of 1.2: SIGNOFF PASS
=====================================================

What ran
========

A fresh clone of commit e7ef0d9 into an empty build folder, with ``make
signoff THREADS=6 ROUTE_THREADS=8 FINISH_THREADS=4 VIEW_THREADS=4
SIGNOFF_THREADS=8 SIGNOFF_ARGS=--record``, started at 13:59. Synthesis,
floorplan, power grid, placement, scan and clock tree took 5 minutes and
routing 47 (to 14:51). The make was stopped at the start of the ECO, once
run 016 showed its setup miss, and started again at 15:17 with commit
f26a58c pulled in, which changes only ``flow/eco.tcl`` and
``flow/extract.tcl``, inputs of the ECO alone; the stages before it were
kept. Their database is the one that a fresh clone of f26a58c gives: its
``route.odb`` has the same MD5 sum as those of runs 015 and 016 (see
:doc:`016-eco-margin`). The ECO took 6,138 s, with another build's routing
beside it on the machine; finish and views took 5 minutes.

Sign-off then failed only on ``rebuilt``: the ECO's last round had made 27
drivers stronger, which moved ``ld_ready``'s pin capacitance and
``st_last``'s output transition by up to 2.5% against the committed models
(those of run 015). The models were rebuilt from this build (d1fd55f) and
pulled in, and ``make signoff`` with ``SIGNOFF_ARGS=--record`` was run again
on the same build (nothing but sign-off and the own checks reran). It wrote
``runs/signoff.csv``; then ``signoff run signoff/sce.toml --release`` ran on
the same build (its result is in the section Release bars).

A second fresh clone, of f26a58c, was started at 15:18 as a release run with
no commit pulled in; it was stopped in its ECO at 17:03, since it could not
end within the session's time, and has no result.

Verdict
=======

``SIGNOFF PASS sce: 30 passed; not applicable: frozen, levels, faults,
record`` (``record`` is not judged on a run with ``--record``). Every own
check passed: scan shift through every chain, the four-state reset
simulation, floorplan targets on six databases, path groups, standalone SDC
and Liberty models at both corners, LEF abstract.

.. list-table::
   :header-rows: 1

   * - figure
     - run 017 (release 1.2)
     - run 011 (release 1.1)
   * - setup slack, slow, func
     - +0.259 ns (``st_ready`` to ``u_dma.reserved[2]``)
     - +0.183 ns
   * - hold slack, fast
     - +0.047 ns (``u_stage.s_wdata[42]`` to ``u_window.sample_line[9]``)
     - +0.026 ns
   * - ``stall`` / ``broadcast`` / ``macro_pins`` setup at slow
     - +0.296 / +4.112 / +1.082 ns (32 / 144 / 608 endpoints)
     - +1.147 / +4.638 ns /
   * - ``clock_gating``, 37 endpoints
     - setup +0.296 (slow) / +2.642 ns (fast), hold +0.681 (slow) /
       +0.255 ns (fast)
     -
   * - port skew at slow
     - 0.378 ns (``u_stage.sample[7]``)
     - 0.411 ns
   * - clock slew at typical
     - 96.7 ps
     - passed
   * - slew and capacitance
     - 0 pins over; worst capacitance ``place11708/X`` 258.3 of 300 fF
     - 0 pins over
   * - power on the workload, typical corner (estimate)
     - 41.28 mW
     - 62.62 mW
   * - synthesis cells / standard-cell area
     - 30,633 / 738,669 um2
     - 32,651 / 742,765 um2
   * - wire length
     - 3.355 m
     - 3.420 m
   * - IR drop VDD / VSS
     - 0.148% / 0.119%
     - 0.21% / 0.15%
   * - DRC, LVS
     - 0 markers (862 rules), clean
     - 0 markers, clean
   * - coverage, mutants
     - lines and branches 100%; 27 of 30 and 14 of 20 (control) caught
     -

The outline is unchanged at 1,962.24 x 1,226.40 um, the strip period is
4,321 cycles and the stall run 43,512 cycles, bit-exact.

Where the margins went
======================

Setup at slow moved from +0.183 ns (run 011) to +0.259 ns. The one-hot head
select took the drain buffer's read path off the list, and the selector's
``replace_q`` path, which failed by 0.515 ns on the ECO's extraction, met
with a seven-buffer delay chain ahead of its clock pin (useful skew: its
clock was early, and the paths after it had the slack). The worst path is
now an input budget, ``st_ready`` into the DMA. The ``stall`` group fell
from +1.147 to +0.296 ns and stays above 0; which of its 32 paths changed,
and why, was not traced.

Hold at fast moved from +0.026 to +0.047 ns, which is the ECO's hold margin
of 0.05 ns less the difference between its extraction and sign-off's.

Power
=====

Sign-off's power check, per-instance table through ``make
power-breakdown``; run 011's figures are those of
:doc:`012-power-breakdown`. The power figure rests on the typical corner
and a workload run without cell delays, and is an estimate.

.. list-table::
   :header-rows: 1

   * - class
     - run 011, instances
     - run 011, mW
     - run 017, instances
     - run 017, mW
   * - flip-flops
     - 5,860
     - 30.92
     - 5,876
     - 19.19
   * - clock buffers
     - 1,554
     - 20.92
     - 1,755
     - 12.00
   * - clock gates
     - 14
     - 0.11
     - 37
     - 0.17
   * - macros
     - 8
     - 3.60
     - 8
     - 3.30
   * - other buffers
     - 7,234
     - 2.89
     - 7,350
     - 2.68
   * - combinational logic
     - 25,280
     - 4.19
     - 23,432
     - 3.93
   * - total
     -
     - 62.62
     -
     - 41.28

.. list-table:: Flip-flop power by unit
   :header-rows: 1

   * - unit
     - run 011, registers
     - run 011, mW
     - run 017, registers
     - run 017, mW
   * - ``u_lane``
     - 858
     - 5.78
     - 858
     - 5.79
   * - ``u_window``
     - 788
     - 5.26
     - 788
     - 5.25
   * - ``u_dma``
     - 942
     - 4.63
     - 946
     - 1.62
   * - ``u_select``
     - 1,217
     - 5.48
     - 1,221
     - 1.38
   * - ``u_warp``
     - 248
     - 1.10
     - 248
     - 1.11
   * - ``u_weight``
     - 356
     - 1.79
     - 356
     - 0.95
   * - ``u_bank_a`` + ``u_bank_b``
     - 1,120
     - 5.51
     - 1,128
     - 1.75
   * - ``u_stage``
     - 104
     - 0.50
     - 104
     - 0.50
   * - ``u_sched``
     - 77
     - 0.41
     - 77
     - 0.39
   * - ``u_ring``
     - 108
     - 0.23
     - 108
     - 0.23
   * - ``u_out``
     - 32
     - 0.19
     - 32
     - 0.19

The lanes and the window, which load at every cycle of a strip, now draw
more than half of the register power; gating them would save only what
their idle cycles between strips allow.

Release bars
============

``signoff run signoff/sce.toml --release -j 8 --out build/signoff-release``
on the same build, with the recorded ``runs/signoff.csv``: ``SIGNOFF PASS
sce: 31 passed; not applicable: frozen, levels, faults``, ``record`` 17 of
17 items passed.
