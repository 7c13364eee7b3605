============
Verification
============

The engine is verified against a bit-exact reference model in Python
(``model/sce_model.py``). The model's generator writes the cases of the
self-checking top-level testbench (``tb/sce_tb.sv``), which drives the block's
ports only and compares every output pixel, drained word, displacement and
register value with the cases. The bench was written from the specification,
apart from the RTL. The sign-off command runs it on the RTL and on the
netlists, measures coverage and injects mutants.

Reference model
===============

The model processes one strip from its staged samples and load words, and
returns the pixels in output order, the drained words, the 32 displacements
and the status events. ``model/check_weight.py`` checks the reciprocal table
exhaustively against round-half-up for every sum below 2,048 and every count,
and fails with 341 mismatches when one entry is planted wrong
(``--plant 6=21845``). ``model/test_model.py`` holds the model's own tests
(rank tables for 9, 15 and 21 lanes, ties, zero energy, clamps) and re-runs
the model on every stored strip.

Bench runs
==========

.. list-table::
   :header-rows: 1

   * - run
     - what it does
     - figure
   * - ``workload``
     - six strips of the stream case, sources always valid, scan converter
       always ready; every strip period must be exactly 4,321 cycles
     - ``strip_cycles`` 4,321
   * - ``stall`` (seeds 1, 2)
     - ``sc_ready`` low for 30% of cycles in bursts of up to 400, and single
       cycles at block and strip boundaries
     - ``stall_run_cycles`` 43,943 (seed 1)
   * - ``reset_compute``
     - compute resets in mid-strip, mid-drain, during the first fill, at the
       shortest legal length, and in scan mode; ports close, CRST sets, no
       strip starts until CRST is cleared, then a full strip bit-exact
     -
   * - ``reset_ring``
     - ring resets in mid-packet and mid-strip, with packets at offsets 0 to
       5 after release, and in scan mode; started strips complete. After a
       reset with the ring idle, a CTRL write and a write for node 0x33 with
       byte 0 taken at each edge from 2 to 7 after release must each either
       return intact and take effect, or be sent again
     -
   * - ``drains``
     - N strips give exactly N drains in order, none before the first strip
       finishes, the last drained without a further strip
     -
   * - ``edges``, ``history``
     - ties, zero-energy lanes, clamping at every strip edge, counts at 7,
       weights at 255; inconsistent history raising SUM_RANGE and
       COUNT_RANGE, then cleared by writing 1
     -
   * - ``backpressure`` (seeds 1, 2)
     - random gaps on ``sf_valid`` and ``ld_valid``, random ``st_ready`` and
       ``sc_ready`` drops, random data on idle cycles; the last sample of
       every strip and the last word of every fill offered every second
       cycle
     -
   * - ``ring``
     - every register, write 1 to clear, unknown addresses, foreign packets,
       five-byte runs, packets one idle cycle apart
     -
   * - ``last_errors``
     - misplaced ``sf_last`` and ``ld_last``, each setting its STATUS bit
     -

All twelve runs pass on the RTL (``signoff run signoff/sce.toml --only
design,bench``), with 2.4 s of simulation in all.

Coverage and mutants
====================

Line and branch coverage pass the sign-off bars of 90% on the RTL. On the
clock-gated RTL the mutant run catches 27 of 30 drawn mutants and 14 of 20 in
control logic at the default draw, which meets the bars (85% and 70%) with no
margin in control logic. Before the clock gating the same draw caught 28 of
30 and 14 of 20, and draws with ``--seed 2`` and ``--seed 3`` caught 30 and
29 of 30, and 20 of 20 in control logic.

Each load enable that the clock gating added was also held at 0 in a copy of
the RTL, one copy for each gate (the selector, the weight unit's two word
registers, the DMA's load, write, column-stage and store gates and each of
its seven buffer entries, and each macro's pin and read-data gate, the last
in both banks at once, since both are one module): all 24 copies fail the
bench, each in 11 of its 12 runs. The bench has no run that would show a gate
left open too long, since that changes power and not function, and it does
not measure power.

The survivors of the default draw change nothing that can be seen at the
pins under the rules of the specification:

.. list-table::
   :header-rows: 1

   * - mutant
     - reason no pin shows it
   * - ``u_ring.collected_dy`` never reset
     - it reaches LAST_DISP only with ``collected_block``, which is reset and
       sets only in the cycle that reloads it
   * - ``u_window.right_column`` never reset
     - every byte is rewritten before the lanes first use the window at
       t = 32
   * - ``u_select`` upper-chain limit stuck at 1
     - the extra decision falls after the upper chain's best has been handed
       over, and is reloaded before it is read again
   * - ``u_sched`` ``strip_run`` stuck at 1 in the end-of-strip logic
     - ``t`` never reaches 4,319 while ``strip_run`` is low
   * - ``u_ring.byte_index`` never reset
     - the input register holds valid high during reset, so the count cannot
       reach a packet start before an idle cycle, as in the design
   * - ``u_sched`` ``disp_valid`` inverted for ``pending_dx``
     - the selector holds its displacement between pulses, so the latch takes
       the same value one cycle later, long before it is used
   * - ``u_sched.block_merged`` never reset
     - its next value needs ``strip_run``, which is reset, so it clears at
       the first engine edge of the reset
   * - ``u_select.settle`` decrement by 0
     - the selector's gate stays open from the first block on, which costs
       power only, since its registers hold a fixed point between blocks
   * - ``u_select.settle[2]`` inverted
     - the selector's gate stays open 19 cycles after each block in place
       of 8, and a few cycles after reset, which costs power only

Where the bench departs from a literal reading
==============================================

The specification leaves some behaviour open, and the bench takes these
readings: undefined register bits read as 0; a drain may not begin before at
least 3,968 pixels of its strip have left; data on ``sc_``, ``st_`` and
``ring_out`` while valid is low is not checked; in a run of more than four
ring bytes, bytes 2 and 3 are not checked.

Simulators
==========

The sign-off runs the bench under Verilator 5.046, where all 12 runs pass.
Two other simulators were tried on the RTL with the bench's workload run
(``+test=workload``).

.. list-table::
   :header-rows: 1

   * - simulator
     - result
     - cause
   * - Verilator 5.032 (Debian's package)
     - 10 of 12 runs fail, the workload first at strip 1 pixel 896 (``sc_data``
       0x2a against 0x32); ``history`` and ``ring`` pass
     - a simulator fault, below
   * - Icarus Verilog 13.0
     - compiles neither the RTL nor the bench
     - unsupported constructs, below

Under Verilator 5.032 the first signal that differs from 5.046 is
``u_window.right_column[16]``, the lower halo row, at the ``clk`` edge that
ends a patch phase (36.70 us into the workload), with identical inputs: 5.046
takes the macro's read byte (0x2b), as the language requires, and 5.032 keeps
the shifted value (0x00). The fault is in the order in which 5.032 commits
nonblocking assignments to one element of an unpacked array. In
``sce_window``'s shift branch every element of ``right_column`` is assigned
in a loop, and the patch then assigns element 16 again under ``patch_phase``.
5.032 emits the commit of the later assignment ahead of the loop's, so the
earlier assignment wins. The wrong halo byte changes the window's energy, the
selector picks another displacement (``disp_dy`` 1 against -1 at 81.61 us)
and the warp and output follow. No clock, clock gate or bench signal differs
before that edge, so neither a race in the RTL nor one in the bench is the
cause. ``tests/cases/nba_order/run`` holds the construct alone and prints
``NBA ORDER PASS`` under 5.046 and ``NBA ORDER FAIL`` under 5.032; Icarus
Verilog 13.0 passes it too. A copy of ``sce_window`` in which each element
takes exactly one assignment passed all 12 runs under both versions; the RTL
was left as it is, since the construct is legal and the fault is the
simulator's.

Icarus Verilog 13.0 (``iverilog -g2012``) stops on three constructs. The RTL
uses unpacked array parameters (``sce_weight.sv`` line 16, ``sce.sv`` lines 40
to 45) and concurrent assertions (``sce_out.sv`` lines 62 and 63, which
``-gno-assertions`` drops). The bench declares unpacked arrays with an
initializer (``tb/sce_tb.sv`` lines 161 and 172), which Icarus rejects as a
syntax error, so the bench would not compile there even with the RTL
changed. The workload was therefore not run under Icarus. The four-state
reset check runs under Icarus on the synthesized netlist instead.

The bench shares one random state (``random_state``) among several
``always @(posedge clk)`` blocks: the sample and load sources and the
``sc_`` and ``st_`` sinks. The order in which a simulator runs those blocks
is not defined, so each block's random sequence depends on the simulator. The
workload run uses no randomness and is not affected, but the stall run's
cycle count is: with the single-assignment ``sce_window`` it read 42,645 and
45,855 cycles (seeds 1 and 2) under 5.032 against 43,512 and 46,572 under
5.046. This is a weakness of the bench, which is locked, and the figures of
the stall run hold for Verilator 5.046 only.
