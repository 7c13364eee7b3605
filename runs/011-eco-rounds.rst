==================================
011 ECO in rounds on kept routes
==================================

Run 011 rebuilt the flow from an empty build folder at commit 88ed98d (same
stages as run 010 up to routing, with ``THREADS=6 ROUTE_THREADS=8``), then
replaced the ECO stage. The routing stage repeated run 010 exactly: setup
+0.103 ns and hold +0.087 ns after its repair on global-route parasitics,
0 router violations, 163 diodes. Four ECO versions were run on that same
``route.odb``; the last one is the flow's ECO stage (commit f19e5bf), and the
sign-off run below is of commit f112b61 (the committed models and an empty
pending list), in the same build folder: each stage's stamp is a hash of its
inputs' content, and ``make signoff THREADS=6 ROUTE_THREADS=8
FINISH_THREADS=4 VIEW_THREADS=4 SIGNOFF_THREADS=8 SIGNOFF_ARGS=--record``
rebuilt only the scan and clock-tree stages, whose stamps a call of ``make
update-models`` without the thread counts had changed; both gave
byte-identical databases, so routing and everything after it stood. It is
not a run from a fresh clone.

Figures of the ECO rounds
=========================

All on the project's own extraction of the ECO's result (``flow/extract.tcl``,
the kit's nominal rules with the 12% capacitance spread), at slow unless
named; ``route.odb`` itself read setup +0.111 ns, hold -0.269 ns at slow and
-0.255 ns at fast, 5 slew and 1 capacitance pins over.

.. list-table::
   :header-rows: 1

   * - ECO version
     - setup WNS (ns)
     - hold WNS slow / fast (ns)
     - slew / cap pins
     - port registers from mean (ns)
   * - run 010: repair, then every net routed anew from fresh global routes
     - -1.147
     - +0.021 / +0.009
     - 27 / 16
     - not measured (sign-off: +0.589)
   * - one round: clock leaves resized with the repair, changed nets routed
       incrementally
     - -0.290
     - -0.167 / -0.114
     - 5 / 2
     - -0.185 / +0.205
   * - two rounds: clock leaves, new extraction, then repair
     - -0.050
     - +0.123 / +0.033
     - 5 / 1
     - -0.189 / +0.202
   * - three rounds (flow): scan enables freed for the electrical repair, and a
       last round on the second round's extraction
     - +0.101
     - +0.126 / +0.033
     - 0 / 0
     - -0.189 / +0.202

Diagnosis
=========

Keeping the routes. The global router started with ``-start_incremental`` on
the routed database counts its wires as used and reroutes only nets of new,
resized or moved cells; the detailed router then routes only those nets, and
all other wires stay. New and resized cells are legalized with a site of
padding on each side, so that no untouched pin lost its access points:
DRT-1231, which stopped run 010's first incremental try, did not occur, and
each round's detailed routing ended with 0 violations in a few minutes.

Port-register skew. On ``route.odb`` the ``st_data`` registers arrived 0.43
ns after the port registers' mean (sign-off, run 010: 0.589 against 0.5).
Their clock came from ``clkbuf_5_9__f_clk_root_regs``, a branch in the
central band at (369, 741) that drives six leaves in the north strip
(y 1,175 to 1,213 um). Its global route went east along the band, into the
channel, north through it and back west along the north strip: 1.9 mm and
0.431 pF, against 0.10 pF for the direct distance. The ECO makes the leaf
buffer of each port register more than 0.25 ns after the mean, and its
driver, one size stronger (nine buffers); legalizing them moves them, and
the incremental global router then took the short way over bank A's macros
(0.174 pF). The first version repaired hold with the old clock arrivals and
routed afterwards: the earlier clock then broke hold on scan paths into bank
A's pin registers and left delay cells on ``st_ready`` to ``st_data`` paths,
which cost setup. So the clock round comes first and is extracted before any
timing repair.

Scan-enable slew. The five slew misses left by the second round were on
``scan_en``'s fanout buffers (``sg13g2_buf_1`` driving 500 um wires, 2.58 ns
against 2.51). With ``scan_en`` held at 0 by case analysis the repair sees no
transition on those nets and passes over them; freed, it repaired them on the
same database. The last round makes the drivers of the remaining slew and
capacitance misses one size stronger before repairing, since the repair
judges a net on its own estimate, which lay under the extraction.

Liberty models. A model's setup and hold are single values. Timed with an
ideal edge at the inputs (run 010's models), the ``ld_data`` inputs' setup
was up to 91.6 ps smaller and their hold up to 88.3 ps larger than with the
port budgets' driver ``sg13g2_buf_4``. The models are now written twice per
corner and keep the larger setup and the larger hold, and
``checks/liberty_model`` times the block both ways and holds the model to 5
ps: both corners pass, with every setup and hold arc within 0.0 ps.

Sign-off
========

::

    SIGNOFF PASS sce: 30 passed; not applicable: frozen, levels, faults, record

``record`` is not applicable because the run wrote ``runs/signoff.csv``
(``--record``). The sign-off run took 21 minutes (drc the longest, 1,239 s)
and the own checks 5 more.

.. list-table::
   :header-rows: 1

   * - figure
     - run 011
     - run 010
   * - setup slack, slow, func (ns)
     - +0.183
     - -0.979
   * - hold slack, worst corner and mode (ns)
     - +0.026 (fast)
     - +0.0075
   * - slew and capacitance pins over
     - 0 and 0 (worst 2.386 of 2.507 ns, 298.3 of 300 fF)
     - 27 and 16
   * - port-register skew, slow (ns)
     - 0.411 (``u_window.sample_line[42]``)
     - 0.589
   * - clock latency, slow (ns)
     - 2.994
     -
   * - IR drop VDD / VSS
     - 0.21% / 0.15%
     - 0.26% / 0.18%
   * - power, typical corner, workload (estimate)
     - 62.62 mW
     - 63.16 mW
   * - wire length (m)
     - 3.42
     - 3.52
   * - DRC markers, LVS
     - 0, clean
     - 0, clean

Own checks, all PASS: scan_shift, reset_x, floorplan_targets on each of six
databases, path_groups (``stall`` +1.147 ns over 22 endpoints, ``broadcast``
+4.638 ns over 144, ``macro_pins`` +1.967 ns over 608, every driver
annotated), standalone_sdc at both corners and both modes (within 0.1 ps),
liberty_model at both corners (setup and hold within 0.0 ps, clock to output
within 3.2 ps), and lef_abstract.

Next
====

The release bars, ``signoff run signoff/sce.toml --release`` on the same
build and commit 317b966 (f112b61 with this run's record), gave::

    SIGNOFF PASS sce: 31 passed; not applicable: frozen, levels, faults

with the note that the kit's extra DRC rules were not run, which that run
leaves out for a release of over 10,000 cells. The slow corner's setup margin is 0.183 ns and the fast corner's
hold margin 26 ps; the ECO's hold margin of 50 ps on its own extraction came
out at 33 ps and sign-off's at 26, so the project's extraction reads hold
about 7 ps better than sign-off's at fast. A run from a fresh clone of the
release commit was not made in this run's time.
