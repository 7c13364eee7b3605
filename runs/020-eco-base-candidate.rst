=========================================================
020 Candidate of 1.3 at density 0.65: routed, signed off
=========================================================

What ran
========

A fresh clone of commit 292d4e3 into an empty build folder, with ``make
signoff THREADS=6 ROUTE_THREADS=8 FINISH_THREADS=4 VIEW_THREADS=4
SIGNOFF_THREADS=8 SIGNOFF_ARGS=--record``, started at 03:06. It is the first
build of the 1.3 flow placed at a target density of 0.65.

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - synthesis, floorplan, power grid, placement, scan, clock tree
     - 6 minutes (03:06 to 03:12)
   * - routing: global route, repair on its parasitics, decaps, detailed
       route and three rounds of antenna repair
     - 105 minutes (to 04:57)
   * - ECO (three rounds, the last in two passes)
     - 66 minutes (3,941 s)
   * - finish and views
     - 6 minutes
   * - sign-off and own checks
     - about 40 minutes, of which the DRC deck 26

Its sign-off failed on ``clocks`` and ``rebuilt`` (see First sign-off).
The ECO stage was then changed (commit c298072), and the ECO, finish, views
and sign-off were run again on this run's routed database: a fresh clone of
c298072 beside a copy of this build folder, the same make command, in which
only the ECO's inputs had changed (``eco: inputs changed``; every earlier
stage was kept by its stamp). That second build started its ECO at 06:49,
and the ECO took 3,193 s. All figures below are from the second build unless
they are named as the first's.

While the second build's sign-off ran, a ``make picture`` without the
pinned thread counts, in another clone pointed at this build folder, found
the floorplan, power grid and placement stamps changed (the thread count is
part of them) and began to rebuild: it rewrote ``floorplan.odb`` and
``pdn.odb`` and was stopped in placement, before it wrote ``place.odb``. The
two rewritten databases have the MD5 sums of the first build's, and the
three stamps were put back; the pictures were then drawn by running
``flow/picture.tcl`` and ``flow/picture_gates.tcl`` on ``eco.odb`` directly.

The commit of this record holds the Liberty models of the second build
(commit 09b9756). The release run of 1.3, a plain fresh clone of one commit,
has not been made.

Verdict
=======

First sign-off (commit 292d4e3)::

   SIGNOFF FAIL sce (not signed off): 27 passed; failed: clocks, rebuilt;
   not applicable: lock, frozen, levels, faults, record

Second sign-off (commit c298072)::

   SIGNOFF FAIL sce (not signed off): 28 passed; failed: rebuilt;
   not applicable: lock, frozen, levels, faults, record

``rebuilt`` fails by design in both: the clone held release 1.2's models,
and this run's models were committed after it. With them committed (commit
09b9756), ``signoff run signoff/sce.toml --only rebuilt`` on the second
build passes (``PASS rebuilt 2 of 2 items passed``). ``lock`` is not applicable
because the clone stood in a folder without the locked files beside it; the
release run's clone has to stand where they are.

First sign-off
==============

``clocks`` failed at the typical corner on one pin::

   fail slew/func/typ_1p20V_25C: 151.92 ps (at most 150), spare_30_flop/CLK; 1 of 5942 pins over

The tree builder had hung 17 of the 66 spare flip-flops on nets of the
tree's fifth level, which also feed leaf buffers up to 500 um apart, because
each stood alone near a branch point. ``spare_30_flop`` sat at the far end
of ``clknet_5_20__leaf_clk_root_regs`` (driver at 1,591, 484 um; loads from
y = 53 to 548 um). Moving each such flop to the nearest leaf net was tried on
the routed database: the clusters stand where registers are few, and the
nearest leaf's registers lay 59 to 575 um away, which would have lengthened
the nets. So the ECO's first round now gives each spare flip-flop whose clock
net also feeds buffers a leaf buffer of its own, sg13g2_buf_4 at its clock
pin (``flow/spare_clocks.tcl``, commit c298072). In the second build the
round added 17 such buffers (``clkbuf_spare*``), and every spare flip-flop
passes as many clock buffers as the registers around it.

``checks/floorplan_targets`` now judges this on the ECO's and the final
database (commit fcae132): on the first build's ``final.odb`` it reads
``49 of 66, spare_30_flop on clknet_5_20__leaf_clk_root_regs`` FAIL, and on
the second's ``66 of 66`` PASS. ``make spare-clock`` moves
``spare_30_flop/CLK`` of the second build's ``final.odb`` back to the branch
net and sees the line fail (``65 of 66``).

The own check ``path_groups`` failed in the first build with ``532
unannotated`` drivers at both corners. They are the outputs of the spare
gates (66 times 8) and of the four revision partners, which have no net and
so nothing to annotate. The check now looks up each pin that OpenSTA lists
and counts only those on a net (commit 0ad82fa): on the first build it gives
``0 unannotated; 532 outputs without a net`` PASS, and with one net taken out
of the slow SPEF ``1 unannotated, such as u_ring.in_valid/Q`` FAIL. Every
other own check of the first build passed.

Own checks
==========

The second build's own checks were run with the checks of commit 09b9756
(``make check-scan check-reset-x check-floorplan check-path-groups
check-views`` in a clone of that commit, pointed at this build); all passed.
The same build's ``make signoff`` had run them with commit c298072's checks,
where ``path_groups`` still failed on the 532 pins without a net.

* ``scan_shift``: all nine chains, the 66 spare flip-flops left out, PASS
  (102 s).
* ``reset_x``: 2,000 clk and 300 ring_clk cycles, 0 unknown values, PASS.
* ``floorplan_targets`` on place, scan, CTS, route, ECO and final
  databases: PASS, with the leaf-clock line judged on the last two.
* ``path_groups``: ``stall`` +2.019, ``broadcast`` +4.518, ``macro_pins``
  +2.019, ``clock_gating`` +0.540 ns setup at slow; ``clock_gating`` hold
  +0.594 (slow) and +0.256 ns (fast), setup +2.537 ns (fast); 0
  unannotated drivers, 532 outputs without a net; PASS.
* ``standalone_sdc``, ``liberty_model`` at both corners, ``lef_abstract``:
  PASS.

Revision cells
==============

In ``final.odb`` each revision cell stands at the west end of the central
band with its partner abutting it on the east, all FIRM::

   u_ring.u_revision_0    sg13g2_tiehi        45.60   544.32 MX
   revision_spare_0       sg13g2_tielo        47.52   544.32 MX
   u_ring.u_revision_1    sg13g2_tielo        33.60   548.10 R0
   revision_spare_1       sg13g2_tiehi        35.52   548.10 R0
   u_ring.u_revision_2    sg13g2_tielo        39.36   551.88 MX
   revision_spare_2       sg13g2_tiehi        41.28   551.88 MX
   u_ring.u_revision_3    sg13g2_tielo        54.72   559.44 MX
   revision_spare_3       sg13g2_tiehi        56.64   559.44 MX

(x and y of the lower left corner in um, orientation.) The revision line of
``checks/floorplan_targets`` reads ``4 of 4, worst 1.9 um at bit 0`` PASS.

Spare cells
===========

``checks/floorplan_targets`` on the second build's ``final.odb``::

   spare clusters, each of the 11 cells of the mix        66 clusters, 726 cells                       PASS
   every standard cell within 150 um of a spare cluster   worst 141.1 um at u_window.middle_column[87] PASS
   spare cells, share of the standard cells               726 spares, 40,478 other cells, 1.79%        PASS
   spare gates and ties dont_touch, flip-flops free       664 of 664 held, 66 of 66 free               PASS
   spare inputs tied                                      1122 of 1122                                 PASS
   spare flip-flops clocked from leaf nets                66 of 66                                     PASS
   spare flip-flops out of the chains                     66 of 66                                     PASS

``make spare-reach`` on the same database removes cluster ``spare_0`` and
reads ``worst 326.7 um at scan_repeater_0_9`` FAIL, as it must; this is the
first time the case ran on a final database (run 019 ran it on a placed
one).

Decoupling cells
================

The routing stage placed 19,404 decaps after its first antenna repair. Each
ECO round took them out before its legalization and put back those whose
sites stayed free::

   clocks: 19404 decaps taken out, 19356 put back
   repair: 19356 decaps taken out, 19174 put back
   last: 19174 decaps taken out, 19128 put back
   last: 19128 decaps taken out, 19125 put back

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - sg13g2_decap_8 / sg13g2_decap_4 in ``final.odb``
     - 14,317 / 4,808
   * - capacitance, 35.47 and 17.92 fF a cell (``make decap-capacitance``:
       ngspice AC at 1 MHz, the kit's transistor netlist and typical models,
       1.2 V, 25 C)
     - 594 pF (507.8 + 86.2)
   * - switched capacitance per cycle on the workload, P / (1.2 V\ :sup:`2`
       x 120 MHz), with this run's power
     - 249 pF (43.05 mW)
   * - ratio of decap to switched capacitance
     - 2.4
   * - free site area (rows less cells, fill and decaps excluded)
     - 342,225 um\ :sup:`2`
   * - share of the free site area held by decaps
     - 63.3% (north strip 49.2%, upper channel 61.9%, band 65.3%, lower
       channel 63.2%, south strip 64.9%)
   * - plain fill in runs narrower than a sg13g2_decap_4
     - 7.7%
   * - plain fill in wider runs: the 3-site diode reserve at the west end of
       each free run, and sites that the ECO's cells and the routing stage's
       224 antenna diodes left between decaps
     - 28.9%
   * - leakage at typical, 791.20 and 395.59 pW a cell (Liberty)
     - 13.2 uW

The north strip keeps the most plain fill: 49.2% of its free sites hold
decaps against 61.9 to 65.3% elsewhere. Its free runs are short (it is the
densest region, where the ECO's legalization failed with DPL-0036 before),
so the 3-site reserve at the west end of each run takes a larger share of
them. In this run the ECO legalized every new cell with its locked
neighbours, without freeing cells around it. The reserve was not sized from
the diodes and ECO cells of this build. The routing stage placed 224 diodes
in all, and the ECO's rounds took the sites of 279 decaps, while the wider
runs' plain fill, the reserve among it, is 28.9% of the free sites; so the
reserve could be narrowed, which is left for a later release.

Stall group
===========

Run 019 traced the fall of the ``stall`` group in release 1.2 to a global
placement buffer that hid a 1.26 mm net from the stall distribution, and
changed the distribution (commit 4f56143). In this run the group is +1.559 ns
at the clock tree and +2.019 ns routed and extracted (``checks/path_groups``
at slow, 32 endpoints), against +0.296 ns in release 1.2 and +1.147 ns in
1.1. Its worst endpoint is no longer a load-enable gate but the enable of a
bank A macro, ``u_bank_a.u_c1.u_macro/A_MEN``, through the new trunks::

   3.76   u_out.stall_reg/CLK
   4.15 v u_out.stall_reg/Q          (sg13g2_sdfrbpq_1)
   4.34 v stall_trunk_0/X            (sg13g2_buf_8, at the driver)
   4.50 v stall_leaf_8/X             (sg13g2_buf_4)
   4.59 ^ _40941_/Y                  (sg13g2_inv_1)
   5.57 ^ stall_trunk_12 to _16/X    (five sg13g2_buf_8 westwards)
   5.77 ^ stall_leaf_20/X            (sg13g2_buf_4)
   5.84 v _43332_/Y                  (sg13g2_nor2_2)
   6.07 v stall_trunk_28/X           (sg13g2_buf_8)
   6.28 v stall_leaf_32/X            (sg13g2_buf_4)
   6.58 ^ _43390_/Y                  (sg13g2_nor3_1)
   6.58 ^ u_bank_a.u_c1.u_macro/A_MEN
   8.60   data required time (macro clock 1.13 ns, setup 0.67 ns)

The load-enable gates of the pin registers, 1.2's worst endpoints, are now
at +2.876 ns or more (``u_bank_b.port[2].u_gate_pin.u_cell/GATE``). The group is in the floorplan and the distribution's hands, and
the fix of run 019 holds on the routed block.

Margins against release 1.2
===========================

.. list-table::
   :header-rows: 1

   * - figure
     - run 020 (second build)
     - run 017 (release 1.2)
   * - setup slack, slow, func
     - +0.235 ns (``u_bank_b.rdata_q[202]`` to ``u_merge_b.sum_range_reg``)
     - +0.259 ns (``st_ready`` to ``u_dma.reserved[2]``)
   * - hold slack, fast
     - +0.046 ns (``u_select.energy_line[10]`` to
       ``u_select.energy_line[3]/SCD``)
     - +0.047 ns
   * - ``stall`` / ``broadcast`` / ``macro_pins`` / ``clock_gating`` setup
       at slow
     - +2.019 / +4.518 / +2.019 / +0.540 ns
     - +0.296 / +4.112 / +1.082 / +0.296 ns
   * - port-register skew at slow
     - 0.207 ns (``u_dma.read_entry[1]``)
     - 0.378 ns
   * - clock slew at typical
     - 68.0 ps (``u_lane[8].u_lane.x_sum[17]/CLK``)
     - 96.7 ps
   * - IR drop VDD / VSS
     - 0.302% / 0.153%
     - 0.148% / 0.119%
   * - synthesis cells / standard-cell area / wire length
     - 30,715 / 754,239 um2 / 3.298 m
     - 30,633 / 738,669 um2 / 3.355 m
   * - outline, strip period, stall run
     - 1,962.24 x 1,226.40 um, 4,321 cycles, 43,512 cycles bit-exact
     - the same

Setup at slow lost 24 ps. In 1.2 the worst path was an input budget into
the DMA; here it is bank B's read data into ``u_merge_b.sum_range_reg``, a
path of the merge unit that the routing stage's repair had left at -0.068 ns
on global-route parasitics and the ECO repaired to +0.05 ns on its own
extraction (its target margin). The placement at 0.65 spreads the logic
over more of the band, which lengthens such a path between a bank and its
merge unit; the tree and the spares are not on it. Hold at fast is the ECO's
hold margin of 0.05 ns less the difference between its extraction and
sign-off's, as in 1.2, and moved by 1 ps. The ``stall`` and ``macro_pins``
groups gained most, from the stall distribution of run 019. The IR drop on
VDD doubled, to 0.30% against a limit of 3%, with its worst point at a
clock buffer of the lanes' tree (``clkbuf_5_22_0_clk_lane``); its cause was
not traced.

Power against release 1.2
=========================

Sign-off's power check on the workload at typical, an estimate (activity
from a run without cell delays), by ``make power-breakdown``:

.. list-table::
   :header-rows: 1

   * - class
     - run 020, instances
     - run 020, mW
     - run 017, instances
     - run 017, mW
   * - flip-flops
     - 5,942
     - 19.49
     - 5,876
     - 19.19
   * - clock buffers
     - 1,887
     - 13.43
     - 1,755
     - 12.00
   * - clock gates
     - 37
     - 0.15
     - 37
     - 0.17
   * - macros
     - 8
     - 3.30
     - 8
     - 3.30
   * - other buffers
     - 7,558
     - 2.71
     - 7,350
     - 2.68
   * - combinational logic
     - 23,909
     - 3.95
     - 23,432
     - 3.93
   * - total
     -
     - 43.05
     -
     - 41.28

Power rose by 1.77 mW, to 43.05 mW, within the 50 mW goal. The 66 spare
flip-flops take 0.34 mW, since they are clocked every cycle though they hold
0, and their 17 leaf buffers 0.09 mW. The other 115 new clock buffers and
the longer clock wires of a placement at 0.65 take the rest of the clock
buffers' 1.43 mW; how much of that comes from the spare flip-flops as 66
more sinks of the tree, and how much from the spread placement, was not
separated. The decaps' leakage, 13.2 uW by Liberty, is inside the 0.027 mW
of total leakage.

Not run or open
===============

* The release run of 1.3: a plain fresh clone of the commit that holds this
  run's models, into an empty build folder, beside the locked files, at the
  same thread counts. Route took 105 minutes here against 47 in 1.2, so it
  needs about 3 h 45 min.
* The models committed here come from the second build, whose stages before
  the ECO are the first build's; a fresh clone of the release commit is
  expected to give the same, since runs repeat at pinned thread counts, and
  the release run's ``rebuilt`` check will show it.
* The decap reserve of 3 sites a free run is not yet narrowed.
* 76 registers of the design (not spares) also hang on nets that feed clock
  buffers; they pass every clock check, and were left as the tree builder
  placed them.
