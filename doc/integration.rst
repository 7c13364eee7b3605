=================
Integration notes
=================

The block ``sce`` is a hard macro for the processor's top level. It is
delivered as GDS, a LEF abstract, the final Verilog netlist (and a copy with
the supply connections for the chip's LVS), Liberty timing models at the slow
(1.08 V, 125 C) and fast (1.32 V, -40 C) corners, the parasitics (SPEF) and
standalone constraints (SDC) for each mode and corner, with the specification
and the reference model.


Placement and power
===================

The block is 1,962.24 by 1,226.40 um and is placed unrotated, with its long
edges north and south, so that each interface faces its neighbour. Its pins
lie at fixed positions (see the specification's Pins section), on Metal2
along the north and south edges and on Metal3 along the west and east edges.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - position
   * - north
     - ``ld_``, ``st_``
     - over the middle of the block, the load bus west of the store bus
   * - west
     - ``sf_``, ``ring_``, ``ring_clk``, ``ring_rst_n``
     - around y = 618 um
   * - east
     - ``sc_``
     - around y = 612 um
   * - south
     - ``clk``, ``rst_n``, ``scan_``
     - ``clk`` at x = 981.12 um, the rest beside it

Signal routing inside the block uses Metal2 to TopMetal1, and Metal1 carries
only the rails and cell pins. TopMetal2 is left to the chip's power grid. The
block's supply pins are TopMetal1 stripes (VDD and VSS, 2.2 um wide at a
75.6 um pitch), which the chip's TopMetal2 straps cross and join by vias
where they meet. The IR analysis assumed straps running east to west with
VDD and VSS alternating, each rail every 150 um, so that every stripe is
joined about once per 150 um of its length, and fed the grid at those
crossings only. The block's own static drop is given in the README's targets
table (sign-off run of the release). The limit of 3% applies to the sum of
the chip's drop to the feed points and the block's own, so the chip's grid
must keep its own drop at the crossings below 3% less the block's figure on
each rail.

Metal fill and density are left to the chip. The block carries no metal fill,
and its layer densities were not checked.

Clocking
========

``clk`` (120 MHz) enters at the south edge on the middle channel's centre
line and runs straight up to the clock root in the central band. The eight
SRAM macros take their clock from the root through a branch of their own,
about 2.2 ns ahead of the mean register arrival at the slow corner and
0.9 ns at the fast corner, which covers the macros' input hold. ``ring_clk``
(20 MHz) is asynchronous to ``clk``, and every crossing passes a
synchronizer or a handshake inside the block, so the chip needs no relation
between the two. The clock insertion delay at each corner is the one that
the Liberty models carry, and the chip balances its own tree to it.

Inside the block the register groups are clocked through 37 clock gates
(sg13g2_slgcp_1). Each gate is the root of its own branch, placed among the
registers it clocks, and each branch is brought to the mean register arrival
at both corners by delay buffers ahead of its gate, so the gating adds no
skew that the chip must allow for. The gates' enables are timed inside the
block. The chip sees only ``clk``'s insertion delay in the Liberty models,
and the clock power that the block draws depends on the workload (see the
specification's Clock gating section).

Port budgets
============

The chip must deliver each input, and take each output, within the share
of the period below, counted from the clock edge at the block's port
registers (the clock arrival that the models and the views' constraints
carry). Inputs are assumed driven by sg13g2_buf_4, and outputs carry 20 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside the block (func)
     - shift
   * - ``sf_``
     - ``clk``
     - 45% (3.75 ns)
     - 50% of 40 ns
   * - ``ld_``, ``st_``
     - ``clk``
     - 50% (4.17 ns)
     - 50% of 40 ns
   * - ``sc_``
     - ``clk``
     - 65% (5.42 ns)
     - 50% of 40 ns
   * - ``ring_in_``, ``ring_out_``
     - ``ring_clk``
     - 40% (20 ns)
     - 50% of 40 ns
   * - ``scan_in``, ``scan_out``
     - ``clk`` (chains 0 to 7), ``ring_clk`` (chain 8)
     - 50%
     - 50% of 40 ns

Neighbours
==========

* The scan converter must drive ``sc_ready`` without regard to ``sc_valid``.
  The engine advances only while ``sc_ready`` is high, so a receiver that
  waits for ``sc_valid`` before raising ``sc_ready`` stops both sides.
* ``sc_ready`` in and ``sc_data``, ``sc_valid`` and ``sc_last`` out have 65%
  of the period outside the block, because the scan converter is placed
  across the die.
* The memory fabric commits a drain only when ``st_last`` has been
  transferred, and discards the words of a drain that ended without it.
* The fabric and the subframe source may pause at any time with valid low.
  Once up for a strip or a fill, ``sf_ready`` and ``ld_ready`` stay high
  until the strip's last sample or the fill's last word is taken, so each is
  taken at the first edge at which it is offered. The engine takes a strip only when its samples and
  its fill are both complete.

Resets
======

Each reset is synchronized inside the block for assertion and release. The
clock of a domain must run while its reset is low, for at least four cycles.
``rst_n`` must stay low for at least three ``ring_clk`` cycles, so that the
ring sets STATUS.CRST.

After a compute reset the software must clear the compound and history that
the fabric holds for the strips in flight, return the subframe source to the
first sample of a strip and the load to the first word of a fill, and then
clear STATUS.CRST. After a ring reset the software clears STATUS.CRST and sets
CTRL.ENABLE again. The node drops a packet whose byte 0 reaches it within the
first four ``ring_clk`` edges after ``ring_rst_n`` rises, so the packet does
not return, and the ring master must send again every packet that does not
return.

Scan
====

Every flip-flop is scanned except the synchronizer stages. There are nine
chains, ``scan_in[k]`` to ``scan_out[k]``: chains 0 to 7 on ``clk``, about
690 flip-flops each, and chain 8 on ``ring_clk``, 71 flip-flops. In shift
mode ``scan_en`` and ``scan_mode`` are high and both clocks run at 25 MHz,
and the scan ports have 50% of the shift period outside the block. In
functional mode both are held low. The clock gates take ``scan_en`` as their
test enable, the macro enables are held low while ``scan_en`` is high, and
``scan_mode`` bypasses the reset synchronizers from the reset pins.

Metal-only changes
==================

The base layers of this release are prepared for a revision in metal alone:
the revision field of ID, spare cells near every part of the logic, and
decaps in the free sites. A metal-only change may rewire Metal1 to
TopMetal1 and their vias, and keeps every cell, its place and the fill as
they are.

Revision field
--------------

Bits 3:0 of ID (ring register 0) hold the revision, 1 in this release, so
ID reads 0x5CE1. Software tells a metal-only revision from this one by those
bits. Each bit is driven by a tie cell of its own, ``u_ring.u_revision_0``
(sg13g2_tiehi) and ``u_ring.u_revision_1`` to ``_3`` (sg13g2_tielo), and
each abuts a tie cell of the other value, ``revision_spare_0`` to ``_3``,
whose output is unused. A bit is changed by moving its net from the output
of its revision cell to that of its partner, one cell width away.
The four pairs stand at the west end of the central band, beside the ring
logic, between (34.6, 544.3) and (46.1, 563.2) um, each revision cell with
its partner abutting it on the east in the same row (``final.odb`` of run
022; the specification's Revision field section gives how a metal change
sets a bit).

Spare cells
-----------

There are 66 clusters of 11 cells, 726 cells in all, or 1.79% of the
other standard cells in the final database of run 022. Every standard cell
lies within 150 um (Manhattan) of a cluster's centre (139.6 um at most in
run 022's final database), measured by ``checks/floorplan_targets``. Their
positions, mix and ties are given in the specification's
Spare cells section, and ``spare_K_ROLE`` names each cell. A fix uses the
nearest cluster. Its gates' inputs are moved from the tie nets to the logic's
nets and their outputs wired to the loads, and the old driver's connection to
those loads is cut. To use the flip-flop, which already hangs on a leaf of
the ungated ``clk`` tree (19 of them in run 022 through a leaf buffer of their own,
``clkbuf_spare*``, which the ECO stage adds), its SCE pin is moved from ``tie_high`` to a
tie-low net and its RESET_B to the compute reset of the registers it joins.
The spare flip-flops are in no scan chain, so a change that uses one leaves
the chains as they are, and the flip-flop it adds is not scanned. The tie
cells can serve as constants of a fix, each within the fanout limit of 8.

Decoupling cells
----------------

The free sites hold sg13g2_decap_8 and sg13g2_decap_4 cells between VDD and
VSS, placed before detailed routing, and plain fill where no decap fits or a
diode reserve was left (see the specification's Decoupling cells section).
The cells give 35.47 and 17.92 fF each (ngspice, the kit's netlist and
typical models, 1.2 V, 25 C). The final database of run 022 holds 14,043
sg13g2_decap_8 and 4,813 sg13g2_decap_4, 584 pF, about 2.3 times the 252 pF
that the block switches in a cycle of the workload (43.49 mW at typical, an
estimate, run 022). They fill 62.3% of the free site area, and 49.8% in the
north strip, the densest region (run 022). The chip's own decoupling must
still cover the block's current steps, since the block's decaps hold only a
few cycles' charge.

Parasitics and constraints
==========================

The parasitics are extracted from the routed layout by OpenRCX with the
kit's pattern rules, which are nominal. The corners take the spread that
sign-off applies: every capacitance value is multiplied by 1.12 at the slow
corner and by 0.88 at the fast corner, the unit stays 1 pF, and the
resistance is nominal at both.

The constraints of each mode (func, shift) are written for each corner from
the routed block with the project's constraints, and need neither the
project's procedures nor the layout. The project's port budgets count from
the mean clock arrival at the block's registers, so each port delay of the
views counts from the clock edge at the port instead. It holds the corner's
arrival at a reference register, late in a -max delay and early in a -min
delay, added for an input and subtracted for an output, and the file names
the register and both arrivals. Every exception keeps its reason as a
comment. With the views' netlist and SPEF they give the same worst setup and
hold slack as the project's constraints, within 0.1 ps (run 006).

Timing models
=============

The Liberty models are written from the routed block with mode func, one
corner per session, so that each model carries only its own corner's delays.
The port budgets count from the mean clock arrival at the port registers:
3.60 ns at the slow corner, 2.23 ns at typical and 1.47 ns at fast, and the
port registers lie within 0.472 ns of it at slow (sign-off, run 022). The
models of run 022 carry the clock insertion of ``clk``
(``min_clock_tree_path`` to ``max_clock_tree_path``) from 1.09 to 4.19 ns at
slow and from 0.46 to 1.78 ns at fast, and that of ``ring_clk`` from 0.38 to
0.40 ns at slow and 0.16 to 0.18 ns at fast (read from ``views/``).
Sign-off's ``rebuilt`` check found the committed models equal to those that
run 022 built. The LEF abstract carries no antenna
values, so the top level protects the block's inputs with diodes of its own.

A model's setup and hold are single values, while the edge that reaches an
input moves them: the ``ld_data`` inputs reach their port registers through
long wires, and from an ideal edge to that of the port budgets' driver
``sg13g2_buf_4`` their hold fell by up to 93 ps at the slow corner (run 010).
Each corner's model is therefore written twice, with the data inputs undriven
and driven by ``sg13g2_buf_4``, and keeps at each input the larger setup and
the larger hold of the two. It holds for any driver whose edge at the pin
lies between the two, that is, for a driver at least as strong as the port
budgets'; a weaker driver needs its own margin in setup.

Each model is held to the block's own timing at its corner, with the
constraints' loads and without derates and clock uncertainty, which the top
level applies, timed twice as the model is written and bounded the same way.
Setup and hold may differ by 5 ps: both sides come from the same timer,
netlist, parasitics and constraints, the model's values are rounded to
10 fs, and 5 ps is a tenth of the constraints' hold uncertainty of 0.05 ns,
small against any margin that a top level keeps.

The clock-to-output tables of ``write_timing_model`` are indexed by the
driver's whole load, so the flow shifts each by the capacitance of the
block's own wire to the pin (at most 19 fF, ``ring_out_data[4]``). A
clock-to-output may then differ by 10 ps, which covers the driver's delay
under a resistive wire and the linear interpolation between the table's load
points (at most 5.4 ps at slow, run 006).

Views resting on estimates
==========================

The SRAM macros' timing comes from the kit's Liberty views at each corner,
and their layout from the kit's abstract and GDS, so every figure of the
block's timing rests on the kit's SRAM models as given. The parasitics rest
on the kit's nominal extraction rules with a spread of 12% in capacitance,
not on corner-specific rules. The power figure is computed at the typical
corner from the bench's workload and is an estimate: 41.28 mW with the
clock gating (run 017, release 1.2), against 62.62 mW without (run 011), and
43.05 mW with the spare flip-flops and the placement of release 1.3
(run 021), and 43.49 mW in run 022. Because most
register groups are clocked only when they load, the block's power follows
its traffic, and an idle or stalled engine is expected to draw less than the
workload's figure (not measured).
