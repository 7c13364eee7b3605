=================
Integration notes
=================

The block ``sce`` is a hard macro for the processor's top level. It is
delivered as GDS, a LEF abstract, the final Verilog netlist (and a copy with
the supply connections for the chip's LVS), Liberty timing models at the slow
(1.08 V, 125 C) and fast (1.32 V, -40 C) corners, the parasitics (SPEF) and
standalone constraints (SDC) for each mode and corner, with the specification
and the reference model.

Clocks and resets
=================

``clk`` runs at 120 MHz and ``ring_clk`` at 20 MHz, asynchronous to each
other. Both clocks enter at the south (``clk``) and west (``ring_clk``) edges
and are buffered inside the block. Port budgets count from the mean clock
arrival at the block's registers, so the top level balances its own tree to
the block's insertion delay given in the Liberty models.

Each reset is synchronized inside the block for assertion and release. The
clock of a domain must run while its reset is low, for at least four cycles.
``rst_n`` must stay low for at least three ``ring_clk`` cycles, so that the
ring sets STATUS.CRST.

After a compute reset the software must clear the compound and history that
the fabric holds for the strips in flight, return the subframe source to the
first sample of a strip and the load to the first word of a fill, and then
clear STATUS.CRST. After a ring reset the software clears STATUS.CRST and sets
CTRL.ENABLE again.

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
  A strip starts only when its samples and its fill are both complete.

Physical
========

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - north
     - ``ld_``, ``st_``
   * - west
     - ``sf_``, ``ring_``, ``ring_clk``, ``ring_rst_n``
   * - east
     - ``sc_``
   * - south
     - ``clk``, ``rst_n``, ``scan_``

Signal routing inside the block uses Metal2 to TopMetal1, and Metal1 carries
only the rails and cell pins. TopMetal2 is left to the chip's power grid. The block's supply pins are TopMetal1 stripes (VDD and
VSS), which the chip's TopMetal2 straps cross and join by vias where they
meet. The chip's straps run east to west with VDD and VSS alternating, each
rail every 150 um, so that every stripe is joined about once per 150 um of its
length. The static IR analysis of the block feeds the grid at those crossings
only, not along the whole length of each stripe. The block is allowed 3% of
static drop on each rail.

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
Clock insertion delay inside the block is about 3.5 ns at the slow corner
and 1.6 ns at the fast corner (run 003), and the port budgets count from the
mean arrival at the port registers. The LEF abstract carries no antenna
values, so the top level protects the block's inputs with diodes of its own.

Each model is held to the block's own timing at its corner, with the
constraints' driving cell and loads and without derates and clock
uncertainty, which the top level applies. Setup and hold may differ by 60 ps,
because the model takes an ideal edge at each input, while the block's input
is driven by ``sg13g2_buf_4``, whose edge at the pin takes up to 53 ps at
the slow corner (``ring_rst_n``) and delays the first cell by less than its
own duration. Without the driving cell the two agree within 0.01 ps (run
006, slow). The clock-to-output tables of ``write_timing_model`` are indexed
by the driver's whole load, so the flow shifts each by the capacitance of the
block's own wire to the pin (at most 19 fF, ``ring_out_data[4]``). A
clock-to-output may then differ by 10 ps, which covers the driver's delay
under a resistive wire and the linear interpolation between the table's load
points (at most 5.4 ps at slow, run 006).
