=============
Design review
=============

The plan was reviewed before design work by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, clocks, power and the design's own hazards. Each fault
below was shown with a failing case. The table gives the fix taken and the
test or run that covers it. A second round of cases from the same kind of
reading is listed after the first.

First round
===========

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - ``sc_ready`` low for one cycle. With the port register loading on the
       registered ready, the pixel on the port is overwritten at the drop
       edge and the next one is presented for two accepted edges.
     - serious
     - The port register and the output-buffer pop use the pin's
       ``sc_ready``. Only the stall comes from the registered ready. The
       direct path has 2.67 ns.
     - bench runs ``stall`` (random drops in bursts and single-cycle drops at
       block and strip boundaries, bit-exact) and ``workload``
   * - R2
     - A stream of three strips. Draining a bank only when it becomes idle at
       a swap sends power-up contents first, delays every drain by a strip and
       never drains the last strip.
     - serious
     - A bank is drained as soon as the engine finishes its strip, and a bank
       that has held no strip is never drained.
     - bench run ``drains``
   * - R3
     - ``rst_n`` asserted after a drain has sent C0 and C1 but not R. Memory
       then holds the new compound with the old history, and a later
       retirement underflows.
     - serious
     - The fabric commits a drain only on ``st_last``. A compute reset sets
       STATUS.CRST, and no strip starts until it is cleared.
     - bench run ``reset_compute``
   * - R4
     - ``ring_rst_n`` asserted after two bytes of a packet. The next node
       counts bytes across packets and stays out of step.
     - serious
     - At least one idle cycle between packets. A node restarts its count on
       every idle cycle, acts only on four consecutive bytes, and after reset
       waits for an idle cycle.
     - bench runs ``reset_ring`` and ``ring``
   * - R5
     - The merge placed at the east sends bank A's 256 read and write bits
       twice across the middle channel in one cycle.
     - minor
     - One merge slice per bank, placed between its C0 and C1.
     - run 002: the merge slices sit between their bank's C0 and C1 and
       every path group meets setup at placement; run 004: global routing
       without overflow
   * - R6
     - The lanes, selector, window and band units need about 0.54 mm2, the
       whole band, before growth from the clock tree and repair.
     - blocker
     - The middle channel is logic area, with the window where it crosses
       the band and the lanes above and below it.
     - run 002: utilization by region 48% to 64% (north strip 64.3%,
       upper channel 55.6%, band 63.2%, lower channel 62.7%, south strip
       47.9%), congestion estimate and layout picture
   * - R7
     - Macro input hold is up to 0.99 ns at the slow corner. A clock advance
       set at the fast corner leaves pin registers 0.16 ns short on about
       1,100 pins.
     - serious
     - The macro clock advance is set at the slow corner, at least 0.75 ns
       there, and checked at both corners. Delay cells on the pins are the
       fallback.
     - run 003: macro clock advance 1.78 to 1.85 ns at slow and 0.72 to
       0.79 ns at fast; hold on the 608 macro input pins +0.783 ns at slow and
       +0.284 ns at fast with no delay cell on them
   * - R8
     - The size bar of 62,000 cells is twice the planned 31,000.
     - minor
     - No change. The bar is a ceiling. The planned size is held by
       ``LANES``, set from the first synthesis count, and by the cell count
       per unit.
     - run 001: 36,841 cells at 15 lanes and 29,952 at 9, so ``LANES`` is 9

Second round
============

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - After a compute reset in mid-strip and mid-drain, the ports reopen at
       once, the sources resume in mid-strip and the fabric mixes a cut drain
       with the next one.
     - serious
     - No strip starts while CRST is set or before ``clk`` has seen it set
       since its reset. Sources restart at a strip's first sample and a
       fill's first word, and the fabric discards a drain without
       ``st_last``.
     - bench run ``reset_compute``
   * - S2
     - A scan converter that waits for ``sc_valid`` before raising
       ``sc_ready`` deadlocks with the stall, which follows ``sc_ready``
       whether or not a pixel waits.
     - serious
     - ``sc_ready`` must not depend on ``sc_valid``. The rule is in the
       interface and integration documents, since the stall latency rules out
       ignoring ``sc_ready`` while the output is empty.
     - the interface rule; the bench's sink never looks at ``sc_valid``
   * - S3
     - An asynchronous reset drops ``st_valid`` and the other port controls
       inside the setup window of the neighbours' registers.
     - serious
     - Reset assertion is synchronized too. The port controls are cleared
       through their data inputs, and the rest of the domain is reset one
       cycle later. The clock must run during reset.
     - bench run ``reset_compute`` (ports close within three edges); timing
       of the port registers in sign-off
   * - S4
     - A ring reset clears ENABLE in mid-strip, and the units could each take
       it differently, stranding a half-staged strip.
     - serious
     - ENABLE is permission to start a new strip. A strip whose staging or
       load has begun is completed with its output and drain.
     - bench run ``reset_ring``
   * - S5
     - The sample and word orders at the ports are unstated, so the scan
       converter and the fabric can read a correct strip in the wrong order.
     - serious
     - The orders are specified: beam-major input, block order output, and
       R, C0, C1 in ascending address on the memory channels.
     - every bench run compares in the stated order

Change after freeze
===================

The DMA's column stages (see the specification's RTL freeze section) were
reviewed against the specification and the change alone. Each case was
worked by hand cycle by cycle and then simulated with a model of the pin
registers, macros and read-data registers written from the specification,
which caught five deliberately broken copies of the RTL (among them a drain
buffer of depth 6, whose drain took 1,791 cycles for 1,536 words). No fault
was found.

.. list-table::
   :header-rows: 1
   :widths: 4 40 36 20

   * - id
     - case
     - result
     - covered by
   * - C1
     - A fill of bank A followed at once by a fill of bank B
     - every word reaches its macro, address and data at the same edge as
       its enables; bank A's write-data register keeps its last word while
       bank B fills
     - bench runs ``workload`` and ``backpressure``
   * - C2
     - A drain at ``st_ready`` high
     - issue to push 5 edges, issue to ``st_`` 7 cycles, 6 of 7 entries
       reserved at each issue, 1,536 words in 1,536 cycles, ``st_last`` on
       word 1,535 only
     - bench run ``drains``
   * - C3
     - ``st_ready`` low for 1 to 10 cycles at words 0 to 9, 510 to 513,
       1,023, 1,024 and 1,530 to 1,535, and at random
     - buffer and reservation peak at 7 of 7, no push finds the buffer
       full, nothing lost or repeated
     - bench runs ``backpressure``
   * - C4
     - A drain of bank A ending while bank B's drain is pending
     - bank A's last push two cycles before ``drain_bank`` changes, no push
       from the column not being drained
     - bench run ``drains``
   * - C5
     - A fill of one bank during the other's drain, and a compute reset at
       13 points of a drain
     - writes and drained words correct; from the cycle after the reset
       every new register, ``st_valid``, ``st_last`` and the macro enables are
       low, and a full drain after release is correct
     - bench run ``reset_compute``

Not reviewed: the wire timing of the paths that still cross the middle
channel (each a register with at most a 2 to 1 multiplexer ahead of the next
register, with a full cycle), which the routed timing covers.

Clock gating
============

The clock gating by load enable (see the specification's Clock gating and
RTL freeze sections) was reviewed against the specification and the change
alone, with cases worked cycle by cycle through the RTL: the first load
after a stall release, the first and last word of a fill and of a drain,
the end of a block and the selector's hand-over, reset entry and release,
and scan shift and capture. One fault at a port and eight mismatches in the
specification's text were shown.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The last word of a drain (word 1,535 in entry 2, entry 3 holding word
       1,529), ``st_ready`` high. After ``st_last`` is taken the buffer is
       empty and ``st_valid`` falls. The ungated design loads entry 3 into
       ``st_data`` (word 1,529) while the gated one holds word 1,535, until
       the next drain's first pop.
     - serious
     - None in the RTL. No transferred word differs, and the interface
       samples ``st_data`` only with ``st_valid``. The specification now
       states that ``st_data`` holds the last word while ``st_valid`` is low,
       and no longer claims that no port value changes.
     - bench runs ``drains`` and ``backpressure`` (transferred words only)
   * - G2
     - The specification said that every enable comes from the gate's own
       unit. The pin gates take the scheduler's and DMA's requests through
       the bank's multiplexer, the selector's gate takes lane 0's
       ``sums_valid``, and ``u_gate_store`` takes the ``st_ready`` pin.
     - minor
     - Text corrected. The paths are in the ``clock_gating`` group.
     - ``checks/path_groups`` (setup and hold at both corners)
   * - G3
     - The stall distribution text still named four pin gates per bank and
       22 endpoints. The stall now reaches 24 gates and the eight
       ``A_MEN`` pins (32 endpoints) and the hold multiplexers of 32 macro
       enable registers.
     - minor
     - Text corrected with the new run's figures.
     - ``checks/path_groups``, group ``stall``
   * - G4
     - The list of ungated registers left out the DMA's request registers
       and read tags, ``load_valid``, ``accessed``, and the merge, output,
       staging and ring units. The load data registers were named by their
       ports, and the read-data register's load edge left out the hold.
     - minor
     - Text corrected.
     -
   * - G5
     - The RTL freeze section did not record the change.
     - minor
     - Entry added with its reason and figures.
     -

The review counted 142 flip-flops behind ``u_weight.u_gate_pipe`` in the
RTL against 132 in the table, which gives the synthesized netlist's count.
Cases worked without a fault: the bank pin registers with a read issued in
the cycle before the stall and with read data landing during the stall
(``accessed`` holds while the bank is held, so the read-data register loads
at the same edge as before); ownership changing next to a stall; the weight
unit's word registers across a stall; the merged word read from the C0 and
C1 data pin registers; the first and last word of a fill; tag alignment of a
drain from issue (cycle 0) to pop (cycle 6); the selector's fixed point (all
registers settled by four edges after ``finish``, inside the eight-cycle
tail); a ``start`` while ``settle`` is not 0; the first block after reset;
asynchronous reset of every gated register with closed or reset-valued
enables; every gate open in shift, capture following the enables, and the
macro enables held low by ``scan_en``; no enable with a glitch path other
than through its latch, and none that can lock its own gate closed.

Not reviewed: the scheduler's, window's, warp's and merge's files, which the
review did not read (the merged-word timing and the reading of read data
only after an access rest on the specification there), and the routed
timing of the new enable paths, which ``checks/path_groups`` reports.

Drain buffer head select
========================

The one-hot read select that replaced the drain buffer's read pointer (see
the specification's RTL freeze section) was checked by a formal equivalence
proof of the DMA unit before and after the change, run with
``make dma-head-equiv`` (``tests/cases/dma_head``). A miter drives both
copies from the same inputs with any clock waveform, holds ``port_clear_n``
low to the first clock edge and ``rst_n`` to the second, as the reset
synchronizer does, and leaves every input free afterwards, ``scan_en`` and
later resets included. It asserts that all 15 outputs agree at every step,
that the new select is the one-hot code of the old pointer, and that every
other register of the two copies agrees.

.. list-table::
   :header-rows: 1

   * - run
     - engine
     - result
     - time
   * - proof
     - k-induction, yices 2.7.0, depth 4
     - PASS
     - 8 s
   * - proof
     - abc pdr
     - PASS
     - 675 s
   * - cover (a pop from entry 6, a word accepted on ``st_``)
     - yices, depth 48
     - both reached
     - 4 s
   * - proof on a copy whose select resets to entry 1
     - k-induction
     - FAIL at step 1
     - under 10 s
   * - bounded check on a copy that rotates the wrong way
     - yices, depth 32
     - FAIL at the first pop
     - 29 s

The clock gate cell is modelled by its function (a latch open while the
clock is low, on the enable or the scan enable, and an AND), with no delays.
The proof covers the RTL only, and says nothing of the X values a simulation
can show. The old pointer left at 7 by a scan load wrapped to 0 at the next
pop, while a select left with no bit set by a scan load reads zeros until
the next reset, and one with several bits set returns the OR of those
entries. Normal operation after a scan test therefore needs a reset, as it
does for the rest of the state.

A simulation hazard was found while the change was made. A register with an
asynchronous reset on a gated clock is reset in simulation only at an edge of
its gated clock or at a falling edge of ``rst_n``, and the bench holds
``rst_n`` low from time 0. A first version that clocked the select by the
store gate, which stays closed during reset, started every bench run with
the select at 0 and failed 10 of the bench's 12 runs. The select is therefore on the
free-running clock with an enable. The other gated registers are reset in
hardware, but in simulation they start from the bench's random initial
values, and the bench passes with them.

Revision field
==============

The revision cells that now drive bits 3:0 of ID (see the specification's
Revision field and RTL freeze sections) were reviewed against the
specification and the change alone. The review read ``rtl/sce_ring.sv``
before and after, the tie handling in ``flow/synth.tcl``,
``flow/floorplan.tcl``, ``flow/spares.tcl`` and ``flow/scan.tcl``, the
synthesized netlist of the change, and the bench's ID checks, and worked
the cases below. Two faults were shown.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - id
     - failing case
     - severity
     - fix or reason
     - test or run
   * - R1
     - The floorplan's tie repair, run on the synthesized netlist with the
       flow's settings before the revision cells were held, deleted
       ``u_ring.u_revision_0`` to ``_3`` and their nets and drove each
       load from a new tie cell named after it (bit 0: ``_41046__1682``
       on net ``net1681``, into ``_41046_/A1``). The cells that a metal
       revision reconnects were gone before placement.
     - serious
     - The floorplan holds the four cells and their nets dont_touch across
       the tie repair, and stops if it finds another number of them.
     - the same tie repair with the four cells dont_touch keeps each cell
       on its own net into its load (a run on the netlist, not a committed
       test)
   * - R2
     - The specification names the partner of bit N
       ``u_ring.u_revision_N_spare``, while ``flow/spares.tcl`` creates it
       as ``revision_spare_N``. A metal revision that looks the partner up
       by the specification's name finds nothing.
     - minor
     - The specification now gives the flow's name, ``revision_spare_N``.
     - ``checks/floorplan_targets`` looks the partners up by that name

Cases worked without a fault:

.. list-table::
   :header-rows: 1
   :widths: 4 40 36 20

   * - id
     - case
     - result
     - covered by
   * - R3
     - ID read after a ring reset, after a compute reset and at any time
       between
     - ID holds no register, so it reads 0x5CE1 from the first packet on
     - ``make ring-revision-equiv``, bench run ``reset_ring``
   * - R4
     - A read of ID through the ring, bytes 2 and 3 replaced from
       ``read_value``
     - byte 2 is 0x5C from the identifier alone, and byte 3 is 0xE
       followed by the revision, taken into ``read_low`` at byte 1 as
       before
     - ``make ring-revision-equiv``
   * - R5
     - Synthesis of the change
     - the four cells keep their names in the flat netlist, and each drives
       input A1 of an ``sg13g2_a22oi_1`` of the read multiplexer, so no
       bit is folded
     - ``build/sce/synth.v`` of the change
   * - R6
     - Scan stitching, which deletes the tie cells on the nets of the
       ``scan_out`` port buffers
     - the revision nets drive no port buffer, and the tie cells hold no
       state, so the chains are as before
     - ``flow/scan.tcl`` read
   * - R7
     - The bench's ID checks (``ID_VALUE`` 0x5CE1 after reset, after a
       ring reset and after a write)
     - the bench passed 16 of 16 items on the change, in 34 s
     - ``signoff run signoff/sce.toml --only bench``
   * - R8
     - The ``rtl`` check of the final netlist against the RTL
     - the kit's tie cells in the RTL need no model there, and the
       revision bits are the same constants in both, so the check sees no
       new point
     - not run, since no final netlist of the change has been built

The equivalence proof ``make ring-revision-equiv``
(``tests/cases/ring_revision``) drives the ring unit before and after the
change from the same inputs, with both clocks free. ``ring_rst_n`` is held
low to the first ``ring_clk`` edge and ``rst_n`` to the first ``clk`` edge,
and both resets are free afterwards. It asserts that ``ring_out_data``,
``run`` and, from the first ``ring_clk`` edge, ``ring_out_valid`` agree at
every step, and that every register of the two copies agrees, the stages of
all five synchronizers included. The tie cells are modelled by their
constant outputs.

.. list-table::
   :header-rows: 1

   * - run
     - engine
     - result
     - time
   * - proof
     - k-induction, yices 2.7.0, depth 20
     - PASS
     - 1 s
   * - cover (an ID read replacing byte 2, a snapshot captured in
       ``ring_clk``)
     - yices, depth 48
     - both reached, at steps 7 and 8
     - under 1 s
   * - proof on a copy whose bit 1 is driven by sg13g2_tiehi
     - k-induction, depth 20
     - FAIL at step 9, on ``read_low``
     - 1 s

Not reviewed: a metal revision carried out on a routed database, and the
gate-level runs, which no routed build of the change has reached. The
partners' placement was seen later, on run 019's placed database, where each
abuts its revision cell, and the coverage and mutants passed on the change
in CI.
