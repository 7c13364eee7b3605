===================================
SCE spatial-compounding engine
===================================

The engine compounds steered ultrasound subframes one strip at a time for a
point-of-care ultrasound processor. The processor images 256 beams at five
steering angles. The engine works on strips of 8 beams by 512 depth samples
(4,096 samples). Each new steered strip is staged in SRAM, registered to the
running compound in blocks of 8 beams by 16 samples, shifted by the chosen
integer displacement, added to the compound while the same angle's strip from
five subframes back is retired, and divided by the coverage count for the scan
converter.

The design is one flat level, ``sce``, with top module ``sce``, implemented on
IHP SG13G2 at 120 MHz with eight RM_IHPSG13_1P_512x64_c2_bm_bist macros.

Coordinates and orders
======================

A pixel is addressed by beam ``x`` (0 to 7) and depth ``z`` (0 to 511). Block
``b`` (0 to 31) holds depths ``16b`` to ``16b + 15`` of all eight beams.

A memory word holds eight depth samples of one beam. The word address is
``x * 64 + z / 8`` and byte ``i`` (bits ``8i + 7`` to ``8i``) holds depth
``8 * (z / 8) + i``. Word ``w`` of beam ``x`` is called word ``(x, w)``.
Block ``b`` owns words ``2b`` and ``2b + 1`` of every beam.

.. list-table:: Transfer orders
   :header-rows: 1

   * - port
     - order
   * - ``sf_`` samples
     - beam 0 depth 0 to 511, then beam 1, and so on to beam 7 (sample ``n``
       is beam ``n / 512``, depth ``n % 512``); ``sf_last`` with sample 4,095
   * - ``sc_`` pixels
     - block 0 to 31; within a block beam 0 to 7; within a beam depth
       ``16b`` to ``16b + 15``; ``sc_last`` with block 31, beam 7, depth 511
   * - ``ld_`` and ``st_`` words
     - 512 words of R, then 512 of C0, then 512 of C1, each in ascending word
       address (1,536 words); ``ld_last`` and ``st_last`` with word 1,535

Note that the output order is the block order, not the beam order of the
input. The scan converter must place each pixel by this order.

Arithmetic
==========

Samples are 8-bit unsigned. Code 0 means outside the steered field and adds
neither sum nor count. A compound pixel holds an 11-bit sum and a 3-bit count.
Its upper byte ``c`` is ``sum[10:3]``.

Correlation
-----------

The sizing parameter ``LANES`` takes the values 9, 15 and 21, which give an
axial search range ``A`` of 1, 2 and 3 samples. The design uses 9 lanes. The
first synthesis gave 36,841 cells at 15 lanes and 29,952 at 9, and 9 is the
value nearest the planned size of 31,000 cells. Lane ``d = (dy, dx)`` covers
``-A <= dy <= A`` and ``-1 <= dx <= 1`` with ``|dy| + |dx| <= A + 1`` and
``|dy| <= A``. For every pixel ``p = (x, z)`` of block ``b`` it accumulates

* ``X_d += s[x][z] * c[x + dx][z + dy]``
* ``E_d += c[x + dx][z + dy] ** 2``

where ``s`` is the staged sample and ``c`` the compound upper byte as loaded
for the strip. Coordinates outside the strip are clamped to the nearest beam
(0 or 7) or depth (0 or 511). The window therefore reaches ``A`` rows into the
neighbouring blocks. ``X`` and ``E`` are 23-bit unsigned and cannot overflow
(128 * 255 * 255 < 2 ** 23).

Lanes are numbered by rank. Rank orders lanes by ascending ``|dy| + |dx|``,
then ascending ``|dx|``, then negative before positive ``dy``, then negative
before positive ``dx``.

.. list-table:: Lane ranks for LANES = 15 (dy, dx)
   :header-rows: 1

   * - rank
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
   * - d
     - (0,0)
     - (-1,0)
     - (1,0)
     - (0,-1)
     - (0,1)
     - (-2,0)
     - (2,0)
     - (-1,-1)
     - (-1,1)
     - (1,-1)
     - (1,1)
     - (-2,-1)
     - (-2,1)
     - (2,-1)
     - (2,1)

``LANES = 9`` keeps ranks 0 to 4 and then (-1,-1), (-1,1), (1,-1), (1,1).
``LANES = 21`` has ranks 0 to 4, (-2,0), (2,0), (-1,-1), (-1,1), (1,-1),
(1,1), (-3,0), (3,0), (-2,-1), (-2,1), (2,-1), (2,1), (-3,-1), (-3,1),
(3,-1), (3,1).

Selection
---------

The selector starts with rank 0 as the best ``b`` and visits ranks 1 to
``LANES - 1`` in order. Candidate ``a`` replaces ``b`` exactly when

* ``E_a != 0`` and ``E_b != 0`` and ``X_a ** 2 * E_b > X_b ** 2 * E_a``, or
* ``E_a != 0`` and ``E_b == 0`` and ``X_a > 0``.

A lane with ``E = 0`` has score zero and never replaces the best. Ties keep the
lower rank. The products are 69 bits and exact. The chosen ``d`` of block
``b`` is its displacement.

The rule compares scores ``X ** 2 / E`` (zero when ``E`` is zero) without
division, so the result is the lowest-ranked lane of the highest score. The
hardware uses this to run the lower and upper halves of the rank order as two
chains that share one comparator, and offers the upper chain's best to the
lower chain as its last candidate, which gives the same result as one pass
in rank order.

Warp
----

The warped block is ``w[x][z] = s[x - dx][z - dy]`` for every pixel of the
block, with the source clamped to the strip. The history written for
retirement is this warped block, so retirement later subtracts exactly what
was added.

Merge
-----

For every pixel of the block, with ``w`` the warped sample and ``r`` the
retiring sample at the same address:

* ``sum' = sum + w - r``
* ``count' = count + (w != 0) - (r != 0)``

A result below zero is clamped to 0 and one above the field (2,047 for the sum,
7 for the count) is clamped to the maximum. A clamp of the sum sets
STATUS.SUM_RANGE and a clamp of the count sets STATUS.COUNT_RANGE. Neither
happens with consistent history. The compound word is written with ``sum'``
and ``count'``, and the retiring word with ``w``.

Weight
------

The output pixel is ``min(255, (sum' * R[count'] + 2 ** 16) >> 17)``, and 0
when ``count'`` is 0.

.. list-table:: Reciprocal table
   :header-rows: 1

   * - count
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - R
     - 131071
     - 65536
     - 43691
     - 32768
     - 26215
     - 21846
     - 18725

``R[1] = 2 ** 17 - 1`` and ``R[c] = ceil(2 ** 17 / c)`` otherwise, so every
entry fits 17 bits. Before the clamp to 255, the result equals
round-half-up of ``sum / count`` for every sum below 2,048 and every count
from 1 to 7, which the reference model checks exhaustively.

Memories
========

.. list-table:: Bank contents
   :header-rows: 1

   * - macro
     - byte ``i`` of word ``(x, w)``
     - engine side
     - idle side
   * - S, staged strip
     - sample ``s[x][8w + i]``
     - sample-stream and warp reads
     - staging writes from ``sf_``
   * - R, retiring strip
     - retiring sample, then history
     - merge read, then history write
     - drain, then load
   * - C0, compound upper bytes
     - ``sum[10:3]``
     - window reads, merge read and write
     - drain, then load
   * - C1, compound low bits and count
     - bits 5:3 ``sum[2:0]``, bits 2:0 ``count``, bits 7:6 zero
     - merge read and write
     - drain, then load

There are two banks, A and B, of four macros each. One bank belongs to the
engine while the other is idle. Every macro port carries a pin register for
address, data and controls, and a read-data register at its output pins with
no logic in front of it. The macro holds A_DOUT while it is not enabled. The
byte masks are tied to all ones, A_BIST_EN and the BIST inputs to 0, and
A_DLY to 1.

Bank sequence
-------------

Strips go to banks A, B, A, B and so on, from reset. Staging, loading and the
engine each keep their own pointer to the next bank, and each pointer toggles
after every strip.

* Staging fills S of its bank once the engine no longer owns that bank and its
  previous staged strip has been taken by the engine.
* Loading fills R, C0 and C1 of its bank once the engine no longer owns the
  bank, the bank's previous results have been drained, and its previous load
  has been taken by the engine.
* The engine takes its next bank when it owns none, and that bank is both
  loaded and staged.
* The drain of a bank starts as soon as the engine finishes its strip on it,
  before any swap, so the last strip of a stream is drained too. A bank that
  has held no strip since reset is never drained, so every drain carries
  exactly one finished strip, in strip order.

A load word is written only after the drain of the same bank has finished,
so a load never overwrites a word that has not been drained.

Load and drain
--------------

The DMA drives the idle side of both banks with a separate set of request
registers for each bank: macro enables, write enable, address and write data.
A bank's write-data register is loaded only when that bank is written. No
flip-flop drives the data pins of both macro columns.

A drain reads up to one word a cycle from the R, C0 or C1 macro that the word
count selects. Each read carries a tag, the macro it reads, which follows it
down a pipeline of its own bank to the read-data registers. Word 1,535 also
carries a last flag. Read data is selected within its own column, and no
read-data register drives logic in the other column.

.. list-table:: Drain pipeline
   :header-rows: 1

   * - cycle
     - at the end of the cycle
   * - 0
     - the read is issued, the bank's DMA request registers load and a buffer
       entry is reserved
   * - 1
     - the macro pin registers load
   * - 2
     - the macro reads
   * - 3
     - the read-data registers load
   * - 4
     - the bank's drain register (64 bits) loads the R, C0 or C1 read data
       that the bank's read tag selects
   * - 5
     - a drain buffer entry is written from the drain register of the bank
       being drained
   * - 6
     - the earliest pop loads ``st_data``, ``st_valid`` and ``st_last``

A word is therefore offered on ``st_`` seven cycles after its read is
issued. An entry of the drain buffer is reserved from the edge after the
issue to the edge after the pop, which is at least six cycles, and a read is
issued only while fewer entries than the buffer's depth are reserved. A
drain that issues one word every cycle holds six entries at each issue, so
the buffer has seven entries and the drain runs at one word per cycle while
``st_ready`` is high.

Engine schedule
===============

The engine runs on engine cycles: clock cycles in which the stall is not
active. Engine time ``t`` counts engine cycles from the swap that gives the
engine its bank. Time is grouped into beam periods of 16 cycles and block
slots of 128 cycles. The phase is ``t mod 16``, and the prologue stands for
beam periods 6 and 7 of a slot before block 0.

.. list-table:: Strip timeline (engine cycles)
   :header-rows: 1

   * - engine time
     - work
   * - 0 to 31
     - prologue: window reads of columns 0 and 1 of block 0, sample reads of
       beam 0 of block 0
   * - ``32 + 128b`` to ``159 + 128b``
     - correlation of block ``b``, beam ``j`` in beam period ``j``
   * - ``160 + 128b`` to about ``210 + 128b``
     - selection of block ``b``
   * - ``224 + 128b`` to ``351 + 128b``
     - warp, merge and weight of block ``b``, beam ``j`` in beam period ``j``
   * - ``238 + n``
     - pixel ``n`` offered on ``sc_``, with ``sc_ready`` high
   * - ``343 + 128b``
     - merge of block ``b`` ends
   * - 4,320
     - end of strip: the bank is released for draining

Correlation of block ``b + 1`` therefore overlaps selection, warp, merge and
output of block ``b``. The strip period is 4,321 engine cycles when the next
bank is ready, within the design target of 4,350 and the budget of 4,399.

Static port schedule
--------------------

The table gives the phase at which a pin register presents each access to the
macro. The macro performs it at the following clock edge.

.. list-table:: Engine accesses per beam period
   :header-rows: 1

   * - phase
     - S
     - R
     - C0
     - C1
   * - 0, 1, 2
     - warp reads
     -
     -
     -
   * - 4, 5
     -
     - merge reads
     - merge reads
     - merge reads
   * - 7, 8
     -
     - history writes
     - merge writes
     - merge writes
   * - 10, 11
     - sample reads
     -
     -
     -
   * - 12, 13, 14
     -
     -
     - window reads
     -

Per block slot C0 carries 24 window reads, 16 merge reads and 16 merge writes
(56 of 128 cycles), C1 and R 16 reads and 16 writes, and S 16 sample reads
and 24 warp reads.

* Sample reads in beam period ``j`` fetch words ``(j + 1, 2b)`` and
  ``(j + 1, 2b + 1)`` for the next beam period. In period 7 they fetch beam 0
  of block ``b + 1``.
* Window reads in beam period ``j`` fetch words ``2b``, ``2b + 1`` and
  ``2b + 2`` of column ``j + 2`` of block ``b``. Periods 6 and 7 fetch columns 0
  and 1 of block ``b + 1``. Word 64 does not exist and is read as word 63,
  whose byte 7 then stands for every depth beyond 511.
* The upper halo of block ``b`` (depths ``16b - A`` to ``16b - 1``) lies in
  word ``2b - 1``, which block ``b - 1`` merges. The window keeps that word of
  every beam from block ``b - 1``'s own read (the carry-over register), so
  correlation sees the compound as loaded. For block 0 the upper halo is
  depth 0 replicated.
* Warp reads in merge beam period ``j`` fetch three consecutive words of beam
  ``clamp(j - dx)``, starting at word ``2b - 1`` when ``dy > 0`` and at word
  ``2b`` otherwise, with addresses clamped to 0 and 63.
* Merge reads fetch words ``(j, 2b)`` and ``(j, 2b + 1)`` of R, C0 and C1.
  Their writes follow three cycles later at the same addresses.

Read-modify-write
-----------------

A compound word is written back four cycles after its read address is
presented. The address is presented at cycle 0, the read-data register loads
at cycle 2, the write-data register loads at cycle 3 and the macro writes at
cycle 4. The add-subtract path between the read-data and write-data registers
is one cycle.

The only words that a block's window shares with an earlier merge are the
upper halo rows, which come from the carry-over register, and a merge touches
only its own block's words, so no read of the engine sees a write of the same
strip except the merge's own read-modify-write.

Selection timing
----------------

The selector takes the lanes' ``X`` and ``E`` at the end of the block's
correlation and must give the displacement before the first warp read of the
block, 64 engine cycles after the slot ends. Each comparison is the exact
one above, formed as a sum and carry pair of the two products and resolved by
the sign of their difference.

Stall
=====

``sc_ready`` is registered once at the east edge, and that register is the
stall. When ``sc_ready`` is low at a clock edge, the stall is active from that
edge. Every engine register holds at the next edge, and the engine-side
enable of every macro is low from the edge that sets the stall, so the macro
holds A_DOUT. The engine therefore advances once more at the edge at which
``sc_ready`` is first seen low, and resumes at the edge after ``sc_ready`` is
first seen high again.

The output port register and the output buffer's pop use ``sc_ready`` at the
pin, so a pixel is transferred exactly at an edge where ``sc_valid`` and
``sc_ready`` are both high. The output buffer holds two pixels beyond the port
register, which absorbs the pixel pushed after ``sc_ready`` falls. Nothing is
lost or repeated.

The stall holds only the engine. Staging, loading and draining go on.

``sc_ready`` must not depend on ``sc_valid``. The engine advances only while
``sc_ready`` is high, so a scan converter that waits for ``sc_valid`` before
raising ``sc_ready`` would stop both sides for ever.

Register ring
=============

The ring carries fixed packets of four bytes on ``ring_clk``. A node passes
every byte on one ``ring_clk`` cycle later, except after its reset (see
below). Packets are separated by at least one idle cycle (``ring_in_valid``
low).

.. list-table:: Packet
   :header-rows: 1

   * - byte
     - content
   * - 0
     - node address
   * - 1
     - bit 7 write, bits 6:0 register
   * - 2
     - data bits 15:8
   * - 3
     - data bits 7:0

The engine's node address is 0x5C. A node restarts its byte count on every
idle cycle, and acts only on a run of exactly four consecutive bytes. In a
read run of another length, bytes 2 and 3 may still be replaced. Its
address match is decided on byte 0 and its command on byte 1. For a read
addressed to it, the node replaces bytes 2 and 3 with the register's value as
they pass. For a write addressed to it, the node writes the register after
byte 3 has been received, unless a fifth byte follows without an idle cycle,
in which case the packet is ignored. After its reset ends a node ignores input
until it has seen an idle cycle, and it drops each run that it ignores
instead of passing it on (``ring_out_valid`` stays low), so that the run
does not return. The ring master retries a packet that does not return.

.. list-table:: Registers
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0
     - ID
     - read
     - 0x5CE1
     - bits 15:4 identifier 0x5CE, bits 3:0 revision (see Revision field)
   * - 1
     - CTRL
     - read, write
     - 0x0000
     - bit 0 ENABLE
   * - 2
     - STATUS
     - read, write 1 to clear
     - 0x8000
     - bit 0 SF_LAST, bit 1 LD_LAST, bit 2 SUM_RANGE, bit 3 COUNT_RANGE,
       bit 15 CRST
   * - 3
     - STRIPS
     - read
     - 0x0000
     - strips finished by the engine, modulo 2 ** 16
   * - 4
     - LAST_DISP
     - read
     - 0x0000
     - displacement of the last block whose merge has ended: bits 7:4 ``dy``,
       bits 1:0 ``dx``, both two's complement

Other addresses read as 0 and ignore writes. Writes to read-only registers are
ignored.

* SF_LAST is set when ``sf_last`` is high on any sample but 4,095 of a strip,
  or low on sample 4,095. LD_LAST is the same for ``ld_last`` and word 1,535.
  The counters alone decide where a strip or fill ends.
* CRST is set by a compute reset and by a ring reset, and cleared by writing
  1. While it is set, no new strip starts.
* ENABLE is permission to start a new strip. A strip starts when its staging
  or its load begins, that is, when ``sf_ready`` or ``ld_ready`` rises for
  it, whether or not anything is offered. When ENABLE clears, every strip
  that has started is completed, with its output and drain, and no later
  strip starts.

ENABLE and CRST cross into ``clk`` through two-stage synchronizers. A write
to CTRL or STATUS takes effect at the second ``ring_clk`` edge after the one
that takes byte 3, and strip starts follow it within five ``clk`` cycles. A new
strip may start only when the synchronized ENABLE is 1, the synchronized
CRST is 0, and CRST has been seen set in ``clk`` since the last compute reset.
The last condition stops a strip from starting in the few cycles after a
compute reset before the ring has set CRST.

Status crosses into ``ring_clk`` through a two-phase request and acknowledge
handshake. The ``clk`` side collects events (the four sticky error bits, the
number of finished strips and the last displacement) in a snapshot register
that is held while a request is open. The ring side ORs the error bits into
STATUS, adds the strip count to STRIPS and takes LAST_DISP when the snapshot
says that a block has finished. Each side's handshake register is reset with
its own domain, and the protocol recovers from a reset of either side with at
most one repeated snapshot, which carries no new events.

Revision field
--------------

Bits 3:0 of ID give the revision of the chip's masks and read 1 in this
version. Each bit is driven by a tie cell of its own in ``sce_ring``, which
synthesis keeps as an instance, so the value is not folded into the read
logic and can be changed in metal alone.

.. list-table:: Revision cells
   :header-rows: 1

   * - bit
     - instance
     - cell
     - value
   * - 0
     - ``u_ring.u_revision_0``
     - sg13g2_tiehi
     - 1
   * - 1
     - ``u_ring.u_revision_1``
     - sg13g2_tielo
     - 0
   * - 2
     - ``u_ring.u_revision_2``
     - sg13g2_tielo
     - 0
   * - 3
     - ``u_ring.u_revision_3``
     - sg13g2_tielo
     - 0

The revision cells are placed with the ring logic that reads them. The
floorplan holds them and their nets through the tie repair, which would
otherwise replace each one with a new tie cell named after its load. After
global placement the flow puts a tie cell of the other value next to each
revision cell (``revision_spare_N`` for bit N), unused, and marks
the revision cells, their nets and the partners dont_touch.

A bit is changed by moving its net from the output of its revision cell to
the output of the partner beside it. Only Metal1 and the vias to it change.
No cell is added, moved or resized, and every other net stays as routed.

Clocks and resets
=================

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - func
     - shift
   * - ``clk``
     - 8.333 ns (120 MHz)
     - 40 ns
   * - ``ring_clk``
     - 50 ns (20 MHz), asynchronous to ``clk``
     - 40 ns

``ring_clk`` must run at 20 MHz whenever ``clk`` runs, or STRIPS can miss
strips.

Each reset is synchronized into its own domain for both assertion and
release, so that no port control changes between clock edges.
``rst_n`` passes a two-stage synchronizer. Its output clears the port control
registers (``sf_ready``, ``ld_ready``, ``st_valid``, ``st_last``,
``sc_valid``, ``sc_last``) through their data inputs, and one cycle later a
third stage resets the rest of the domain. ``ring_rst_n`` does the same for
``ring_out_valid`` and the ring logic. At release the port controls stay low
until the logic behind them has left reset, because each of them also takes
registers of that logic, which hold their reset values until then. ``clk``
must run for at least four cycles, and ``ring_clk`` for four ``ring_clk``
cycles, while the reset is low. ``rst_n`` must stay low for at least three ``ring_clk`` cycles so that
the ring sees it. In scan mode both synchronizers are bypassed from their
pins.

A compute reset (``rst_n``) alone:

* closes every ``clk`` port within three edges: ``sf_ready``, ``ld_ready``,
  ``st_valid`` and ``sc_valid`` are low, and no input is taken;
* loses every strip in flight, its output and its drain. A drain cut by the
  reset is never committed, because its ``st_last`` was not sent. The fabric
  discards the words of a drain that ended without ``st_last``;
* leaves the ring registers as they are and sets CRST, so no new strip starts
  until software clears CRST. The compound and history in memory must be
  cleared, and the sources must restart at the first sample of a strip and
  the first word of a fill, before CRST is cleared;
* loses the status events that have not reached the ring.

A ring reset (``ring_rst_n``) alone:

* holds ``ring_out_valid`` low and returns every register to its reset value,
  so ENABLE clears and CRST sets;
* leaves the engine running. Strips that have started are completed, and no
  new strip starts until software clears CRST and sets ENABLE;
* makes the node wait for an idle cycle before it takes a packet. With the
  ``ring_clk`` edges after ``ring_rst_n`` rises counted from 1, the ring
  logic leaves reset after edge 3. A run that is under way at edge 4 (its
  byte 0 taken at edge 4 or earlier, or before the reset) is dropped whole.
  ``ring_out_valid`` stays low for all its bytes and the node does not act
  on it, so the master retries it. A packet whose byte 0 is taken at edge 5
  or later, after an idle cycle, is taken and passed as usual.

Clock gating
============

Almost every ``clk`` register is clocked through one of 37 ``sce_clock_gate``
cells (sg13g2_slgcp_1), each of which serves one register group of tens to
hundreds of flip-flops. A gate passes the edge when its enable, latched while
``clk`` is low, is high, or when ``scan_en`` is high, so every gate is open in
shift and capture follows the enables. The engine's gates also close while the
stall holds the pipeline, so each of them takes the stall and its group's load
enable through one AND. The ungated registers are the port control registers,
the reset and crossing synchronizers, the DMA's counters, pointers, request
registers and read tags, the merge, output, staging and ring units, and each
macro's enable registers and ``accessed`` flag, which take the stall through
a hold multiplexer.

A gated register either loads only when the value it would load is new (its
load enable), or holds values that nothing reads until it loads again. No
word that a port transfers and no value that a macro uses (``A_MEN``,
``A_WEN``, ``A_REN``, and ``A_ADDR`` and ``A_DIN`` while enabled) changes, and
the only port that shows the gating is ``st_data`` while ``st_valid`` is low.
The cases in which a register's content differs from that of an ungated
design are these:

* The pin registers of a macro (``A_ADDR``, ``A_DIN``) load only for an
  access and otherwise keep the last access's address and data, which the
  macro ignores while ``A_MEN`` is low. The weight unit reads the C0 and C1
  data pin registers of the engine's bank as the merged word in the cycle
  after the merge write that loaded them.
* A read-data register loads at the first edge after each access of its
  macro at which the bank is not held by the stall.
  ``A_DOUT`` changes only at an edge with ``A_MEN`` high (a read, or a write,
  whose data passes through), so the register's content is exactly that of
  an ungated design.
* The selector loads while a block is selected and for eight cycles after
  ``busy`` falls. Its datapath loads every cycle and reaches a fixed point
  within seven cycles of the last step, so its content is exactly that of an
  ungated design, except that after a reset it keeps the reset values until
  the first block.
* A column stage of the DMA loads only when a drain read of its bank lands, a
  drain buffer entry only when a word is pushed into it, and ``st_data`` only
  when an entry is popped. ``st_data`` therefore holds the last word offered
  while ``st_valid`` is low, where it used to follow the buffer's read entry.
* The load data registers (``load_data``, ``load_last``) load only at edges
  where ``ld_ready`` is high, which are the only edges at which a word can be
  taken.
* The weight unit's two word registers load on ``merged_word`` and one cycle
  later.

.. list-table:: Clock gates
   :header-rows: 1

   * - gate
     - registers
     - enable (ANDed with the stall's release where marked)
     - duty on the workload
   * - ``u_gate_lane``
     - 858
     - stall
     - 100%
   * - ``u_gate_window``
     - 788
     - stall
     - 100%
   * - ``u_gate_warp``
     - 248
     - stall
     - 100%
   * - ``u_gate_sched``
     - 77
     - stall
     - 100%
   * - ``u_gate_select``
     - 1,221
     - stall, and ``start``, ``busy`` or ``settle`` not 0
     - 20.2%
   * - ``u_weight.u_gate_pipe``
     - 132
     - stall
     - 100%
   * - ``u_weight.u_gate_lower``
     - 112
     - stall, and ``merged_word``
     - 4.8%
   * - ``u_weight.u_gate_upper``
     - 112
     - stall, and ``upper_load``
     - 4.8%
   * - ``u_bank_*.port[m].u_gate_pin``, 8 gates
     - 73 each
     - stall on the engine's bank, and the macro's request enable
     - 19.0% (R, C1), 26.2% (C0), 16.6% (S)
   * - ``u_bank_*.port[m].u_gate_read``, 8 gates
     - 64 each
     - stall on the engine's bank, and ``accessed`` (``A_MEN`` at the last
       edge)
     - as the pin gate
   * - ``u_dma.u_entry[e].u_gate``, 7 gates
     - 65 each
     - ``push`` and ``write_pointer`` equal to ``e``
     - 4.1% each
   * - ``u_dma.u_gate_drain_a``, ``u_gate_drain_b``
     - 64 each
     - a drain read of the column lands (``read_select_a[2]`` or
       ``read_select_b[2]`` not 0)
     - 14.3% each
   * - ``u_dma.u_gate_write_a``, ``u_gate_write_b``
     - 64 each
     - ``write_a``, ``write_b``
     - 14.3% each
   * - ``u_dma.u_gate_load``
     - 65
     - ``ld_ready``
     - 43.3%
   * - ``u_dma.u_gate_store``
     - 64
     - ``pop``
     - 28.5%

The counts are flip-flops of the synthesized netlist, and the duty is the share
of ``clk`` cycles of the bench's workload run in which the enable is high
(``flow/enable_duty.py``, 32,293 cycles). The workload never stalls, so the gates that take the stall alone stay open, and weighted by their registers the 37 gates are open 48.9% of the cycles.

Each enable comes from registers through at most a few gates: the gate's own
unit's, the scheduler's and DMA's request registers through the bank's
multiplexer for a pin gate, lane 0's ``sums_valid`` for the selector, and the
``st_ready`` pin for ``u_gate_store``. The stall's distribution is described
under Stall distribution. A gate sits at the root of its own branch of the clock tree,
among the registers that it clocks, and the branches are balanced against
each other, as described in the integration notes.

Test
====

Register groups are clocked through ``sce_clock_gate`` cells
(sg13g2_slgcp_1), whose test enable is ``scan_en``. Every flip-flop is scanned
except synchronizer stages and the spare flip-flops (see Spare cells), which
stay out of the chains so that a metal-only change that uses one leaves the
chains as they are. The ``clk`` domain has eight chains and
``ring_clk`` one, on ``scan_in[8:0]`` and ``scan_out[8:0]``, with chain 8 on
``ring_clk``. No chain ends on a synchronizer's first stage. Macro enables are
held low while ``scan_en`` is high. ``scan_mode`` bypasses the reset
synchronizers. In the RTL the scan outputs are tied low, and the chains are
stitched after placement.

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``scan_mode``
     - clocks
   * - func
     - 0
     - 0
     - 120 MHz and 20 MHz
   * - shift
     - 1
     - 1
     - both 25 MHz

Floorplan
=========

The die is 1,962.24 by 1,226.40 um, exactly 1.6 to 1, with its long edges
north and south. The core is 1,946.88 by 1,217.16 um (322 rows), 16 sites in
from the east and west edges, one row from the south edge and 1.68 um from
the north edge, because the core's lower edge must lie on the row grid. Both
were derived once at RTL freeze, when the scan-inserted standard cells filled
54% of the core area that the macros leave free, and are fixed figures of the
floorplan script since then. A later netlist keeps the outline and reports its
own utilization.

The eight macros (784.48 by 191.34 um, signal pins on Metal2 along one long
edge, supplies on Metal4) stand in two columns, bank A flush with the west
core edge and bank B flush with the east. From north to south each column
holds R (pins facing north), C0 (pins facing south), the central band, C1
(pins facing north) and S (pins facing south). Back-to-back macros stand
1.86 um apart, the first multiple of the 0.42 um track pitch above the 1.8 um
of p-well that the kit's rules need between two macros' n-wells.

.. list-table:: Regions
   :header-rows: 1

   * - region
     - size
     - contents
   * - north strip
     - 22 rows (83.2 um) by the core width
     - R pin registers and the DMA's write-data registers of each column
   * - central band
     - 74 rows (279.7 um) by the core width
     - C0 and C1 pin registers, each bank's merge and drain selection
       between its C0 and C1, warp, weight and output at the east, staging
       and ring at the west
   * - middle channel
     - 377.6 um between the columns
     - window where the channel crosses the band, lanes above and below it,
       selector, DMA and drain buffer, port registers of ``ld_`` and ``st_``,
       clock root
   * - south strip
     - 22 rows (83.2 um) by the core width
     - S pin registers

Pins
----

Every port is placed by the floorplan script at a fixed position, buses in
bit order, on every second track (0.96 um apart on Metal2 along the north and
south edges, 0.84 um apart on Metal3 along the west and east edges).

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - position
   * - north
     - ``ld_data[0]`` to ``[63]``, ``ld_valid``, ``ld_last``, ``ld_ready``,
       then ``st_data[0]`` to ``[63]``, ``st_valid``, ``st_last``,
       ``st_ready``
     - over the middle channel, the load bus west of its centre line and
       the store bus east of it, 7.7 um apart
   * - west
     - ``sf_``, ``ring_clk``, ``ring_rst_n``, ``ring_in_``, ``ring_out_``
     - centred on the central band
   * - east
     - ``sc_``
     - centred on the central band
   * - south
     - ``scan_en``, ``scan_mode``, ``scan_in``, then ``clk``, ``rst_n``,
       then ``scan_out``
     - ``clk`` on the middle channel's centre line, the rest beside it

``clk`` enters at the foot of the middle channel, so its trunk runs straight
up the channel to the clock root in the band. Signals route on Metal2 to
TopMetal1, and over the macros only Metal5 and TopMetal1 are free. The grid
has Metal1 rails, Metal5 stripes over each macro's Metal4 supply pins, and
TopMetal1 stripes as the block's supply pins. TopMetal2 is left to the chip.

Stall distribution
------------------

The stall register sits at the east end of the band, next to ``sc_ready``.
It drives the enables of the clock gates of every engine register group (the
five engine gates and the weight unit's three) and, through each bank's hold
logic, the bank's eight pin and read-data clock gates, the hold multiplexers
of its macro enable registers and the A_MEN pins of all eight macros, within
one cycle. The budget at the slow
corner, counted from the stall register's clock arrival at the mean register
arrival (3.60 ns in run 006), is:

.. list-table::
   :header-rows: 1

   * - endpoint
     - capture clock
     - setup and uncertainty
     - clock-to-output
     - left for gates and wires
   * - clock gate enable (GATE)
     - 2.85 ns, one tree level ahead of the registers
     - 0.55 + 0.25 ns
     - 0.42 ns
     - 6.36 ns
   * - macro A_MEN
     - 1.65 ns, the macro clock advance of 1.9 to 2.0 ns
     - up to 0.6 + 0.25 ns
     - 0.42 ns
     - 5.11 ns

The farthest endpoint, bank A's S macro, is about 2.3 mm of wire from the
register. With a repeater every 300 um (about 0.2 ns each) and three gates of
bank logic (about 0.5 ns), the path takes about 2.1 ns of the 5.11 ns, so one
stall register serves the whole block and no copy per region is needed. The
distribution is built after global placement. The buffers that the
timing-driven global placement leaves on the stall's fan-out cone are
removed first, because a net's far loads can lie behind one that stands next
to its driver. Then every net of the cone, followed through eight levels of
gates, that spans more than 300 um gets clusters of up to eight loads within
150 um, each driven by a sg13g2_buf_4, on a trunk of sg13g2_buf_8 repeaters,
one at the driver and then every 300 um towards the farthest cluster. The
``stall`` path group holds every path that the stall register starts: the
gate enables, the A_MEN pins, the hold multiplexers of the macro enable
registers and the registers that load from the scheduler's strobes, 108
endpoints. On the routed layout of run 022 they meet setup at slow with
1.086 ns to spare, the worst at bank B's C1 macro's A_MEN
(``checks/path_groups``, which lists the arrival at each).

The macro clock advance is set by the macros' own branch from the clock root.
At the slow corner it is 1.9 to 2.0 ns against an input hold need of up to
0.99 ns (A_DIN, A_BM), and at the fast corner about 0.86 ns against 0.41 ns.
The write side keeps 8.33 - 2.0 - 0.6 - 0.25 = 5.5 ns for its registers and
wires, and the read path gains the same 2.0 ns.

Spare cells
-----------

Spare gates let a fix that is found after the masks are made go out in metal
alone. They stand in clusters over the logic regions, which the flow creates
after global placement and legalizes with the other cells. Each region is cut
into the fewest equal boxes whose half-width plus half-height is at most
142 um, and a cluster is placed at the centre of each box. Every standard
cell therefore lies within 150 um (Manhattan) of a cluster's centre, with
8 um left for the legalization of the cluster.

.. list-table:: Clusters
   :header-rows: 1

   * - region
     - boxes (rows by columns)
     - clusters
   * - north strip
     - 1 by 10
     - 10
   * - upper channel
     - 3 by 3
     - 9
   * - central band
     - 2 by 14
     - 28
   * - lower channel
     - 3 by 3
     - 9
   * - south strip
     - 1 by 10
     - 10

Each cluster holds 11 cells, named ``spare_K_ROLE`` for cluster K. The mix
follows the fixes that are most likely in this design: a missed condition in
a control path (a NAND, a NOR and inverters), a wrong select or a bypass (a
multiplexer), a parity or compare fix (an XOR), a wire or hold repair (a
buffer) and a missing pipeline or state bit (a scan flip-flop with reset).

.. list-table:: Cluster mix
   :header-rows: 1

   * - role
     - cell
     - inputs tied to
   * - ``nand2``
     - sg13g2_nand2_1
     - ``tie_low_a``
   * - ``nor2``
     - sg13g2_nor2_1
     - ``tie_low_a``
   * - ``inv_a``, ``inv_b``
     - sg13g2_inv_1
     - ``tie_low_a``
   * - ``buf``
     - sg13g2_buf_2
     - ``tie_low_a``
   * - ``mux2``
     - sg13g2_mux2_1
     - ``tie_low_b``
   * - ``xor2``
     - sg13g2_xor2_1
     - ``tie_low_b``
   * - ``flop``
     - sg13g2_sdfrbpq_1
     - D and SCD to ``tie_low_b``, SCE and RESET_B to ``tie_high``, CLK to
       the ``clk`` tree
   * - ``tie_low_a``, ``tie_low_b``
     - sg13g2_tielo
     - (7 loads each)
   * - ``tie_high``
     - sg13g2_tiehi
     - (2 loads)

The gates, the tie cells and the tie nets are dont_touch, so that no repair
resizes, buffers or removes them. The flip-flop is left free, because the
clock tree builder connects it to the ungated ``clk`` tree and stops on a
dont_touch sink (ODB-0370). The builder hangs a flip-flop that stands alone
near a branch point on that branch's net, so the ECO stage gives each spare
flip-flop on a net that also feeds buffers a leaf buffer of its own
(sg13g2_buf_4, named ``clkbuf_spare*``) at its clock pin. Every spare
flip-flop then passes as many clock buffers as the registers around it, and
``checks/floorplan_targets`` judges that on the ECO's and the final database
(``tests/cases/spare_clock`` shows the line failing with one flip-flop moved
back to its branch net). With SCE high it loads the tied-low
SCD, so it holds 0 from the first edge. The spare flip-flops are not stitched
into the scan chains. ``checks/floorplan_targets`` measures the distance from
every standard cell to the nearest cluster centre on every database from
placement on, and ``tests/cases/spare_reach`` shows that it fails on a
database with one cluster removed.

Decoupling cells
----------------

The free sites are shared between decoupling cells (sg13g2_decap_8 and
sg13g2_decap_4) and plain fill. The decaps are placed by the routing stage
after the clock tree, the repair on global routes and the first antenna
repair, and before detailed routing, so that the router sees their Metal1.
Each free run of sites keeps 3 sites, the width of one antenna diode, at its
west end for the diodes of later antenna repairs, and the rest takes decaps.
They are FIRM, so the legalization of an antenna repair places around them.

Each round of the ECO takes the decaps out before its legalization and puts
back every decap whose sites stay free, leaving a site of space next to each
new or resized cell, so that new cells take whatever sites they need. In the
north strip, where the ECO's legalization has failed for want of sites
(DPL-0036), the ECO's cells thus have the same sites as without decaps. The
finishing stage fills what is left with plain fill (sg13g2_fill_1 and
sg13g2_fill_2): the diode reserves that no diode took, the runs narrower than
a sg13g2_decap_4 and the sites that the ECO's cells freed.

The capacitance of each cell was simulated from the kit's transistor netlist
(``sg13g2_stdcell.spice``) with its typical device models at 1.2 V and 25 C
(``flow/decap_capacitance.py``, ngspice): 17.92 fF for sg13g2_decap_4 and
35.47 fF for sg13g2_decap_8.

Sizes and margins
=================

.. list-table::
   :header-rows: 1

   * - quantity
     - derivation
     - value
   * - core area
     - at RTL freeze, 631,123 um2 of scan-inserted cells / 0.54 + 1,200,819
       um2 of macros, rounded to whole rows and sites at 1.6 to 1
     - 2.37 mm2, 1,946.88 by 1,217.16 um
   * - die area
     - core, 16 sites east and west, and 9.24 um north and south together
       for exactly 1.6 to 1
     - 1,962.24 by 1,226.40 um, 2,406,491 um2
   * - middle channel
     - core width less two macro widths
     - 377.6 um
   * - strip period
     - 32 prologue cycles, 32 block slots of 128, 64 cycles of selection and
       128 of the last merge, and one cycle to swap banks
     - 4,321 cycles, 36.0 us at 120 MHz
   * - read path
     - 8.333 ns period less 6.48 ns of macro clock-to-output, plus the macro
       clock advance of about 1.8 ns, less setup and uncertainty
     - about 2.4 ns for the wire from A_DOUT to its register
   * - macro clock advance
     - macro clock pins on their own branch from the tree's root; hold on
       macro inputs needs up to 0.99 ns at the slow corner
     - at least 0.75 ns at the slow corner
   * - output port
     - 35% of the period inside the block for ``sc_ready`` to the port
       register, less 3% uncertainty
     - 2.67 ns
   * - output buffer
     - one pixel pushed after ``sc_ready`` falls, one held in flight
     - two entries beyond the port register

RTL freeze
==========

The RTL was frozen at commit 76478b1. The 54% rule gave the frozen netlist a
core of 1,946.88 by 1,217.16 um (run 002), and the die was then set to
1,962.24 by 1,226.40 um, exactly 1.6 to 1. Later RTL changes need a reason
from a report, a review or a failing test, and keep the outline.

One change was made after freeze. Run 006's sign-off showed that the DMA's
single write-data register drove the data pin registers of six macros in both
columns (530.6 fF against 300 fF) and that the drain buffer gathered six
macros' read data through one multiplexer (-1.266 ns at the slow corner). The
DMA now has a write-data register for each column and selects each column's
read data into a register of its own before the drain buffer, as described
under Load and drain. The change adds 273 flip-flops (utilization 55.8% at
the floorplan) and one cycle of drain latency. It was reviewed against this
specification with concrete cases (see the design review), and the bench,
coverage and mutants were run again on it.

A second change was made after freeze, for power. Run 011's sign-off power
analysis gave 62.62 mW on the workload at the typical corner, 30.92 mW of it
in 5,860 flip-flops and 20.92 mW in 1,554 clock buffers, because nearly every
register was clocked at every edge whether it loaded new data or not. The
enable duty on the workload (see Clock gating) showed the selector, the bank
pin and read-data registers, the drain buffer, the column stages and the
weight unit's word registers loading in 4 to 26% of the cycles. The change
adds 23 clock gates (37 in all), 12 flip-flops (the selector's ``settle``
count and the banks' ``accessed`` flags), and takes out the enable
multiplexers of the gated registers, which brings utilization at the
floorplan to 54.6%. It was reviewed against this specification and the
change alone (see the design review), and the bench, coverage and mutants
were run again on it.

A third change was made after freeze, for timing. Run 012's sign-off missed
setup at the slow corner by 0.948 ns on 31 paths from the drain buffer's
read pointer to ``st_data``: the placer spread the buffer's 448 registers
along the north strip, and the pointer's decoder and its fan-out stood ahead
of the selection of the head. The three-bit read pointer was replaced by a
one-hot read select of seven flip-flops (``read_entry``), one for each entry,
which selects the head through one AND-OR level. The ports behave exactly as
before, and the bench, coverage and mutants were run again on it.

A fourth change was made after freeze, for metal-only revisions. ID was a
constant, which synthesis folded into the ring's read logic, so the revision
it carries could have been changed only with new base layers. Bits 3:0 of ID
now come from four tie cells in ``sce_ring`` (see Revision field), and ID
still reads 0x5CE1. The ring unit before and after the change was proved
equal with ``make ring-revision-equiv`` (``tests/cases/ring_revision``), and
the bench was run again on it.
