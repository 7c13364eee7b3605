=========
Interface
=========

The block ``sce`` exchanges subframe samples, memory words and output pixels
over valid/ready channels on ``clk``, and configuration and status over a
daisy-chained register ring on ``ring_clk``. This document gives what is seen
at the ports and registers. Behaviour inside the engine is in the
specification.

Ports
=====

A transfer on a valid/ready channel happens exactly at a rising edge of
``clk`` at which valid and ready are both high at the pins. Every input is
registered near its pin, and every output comes from a register. Budgets are
fractions of the clock period, counted from the mean clock arrival at the
registers.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - budget
     - edge
     - in reset
     - meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - south
     -
     - compute clock, 120 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     -
     - south
     -
     - compute reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     -
     - west
     -
     - ring clock, 20 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     -
     - west
     -
     - ring reset, active low
   * - ``sf_data``
     - in
     - 8
     - ``clk``
     - 45%
     - west
     - ignored
     - subframe sample
   * - ``sf_valid``
     - in
     - 1
     - ``clk``
     - 45%
     - west
     - ignored
     - sample offered
   * - ``sf_last``
     - in
     - 1
     - ``clk``
     - 45%
     - west
     - ignored
     - marks sample 4,095 of a strip
   * - ``sf_ready``
     - out
     - 1
     - ``clk``
     - 45%
     - west
     - 0
     - sample accepted at this edge if valid
   * - ``ld_data``
     - in
     - 64
     - ``clk``
     - 50%
     - north
     - ignored
     - load word
   * - ``ld_valid``
     - in
     - 1
     - ``clk``
     - 50%
     - north
     - ignored
     - load word offered
   * - ``ld_last``
     - in
     - 1
     - ``clk``
     - 50%
     - north
     - ignored
     - marks word 1,535 of a fill
   * - ``ld_ready``
     - out
     - 1
     - ``clk``
     - 50%
     - north
     - 0
     - load word accepted at this edge if valid
   * - ``st_data``
     - out
     - 64
     - ``clk``
     - 50%
     - north
     - undefined
     - drain word
   * - ``st_valid``
     - out
     - 1
     - ``clk``
     - 50%
     - north
     - 0
     - drain word offered
   * - ``st_last``
     - out
     - 1
     - ``clk``
     - 50%
     - north
     - 0
     - marks word 1,535 of a drain, which commits the drain
   * - ``st_ready``
     - in
     - 1
     - ``clk``
     - 50%
     - north
     - ignored
     - fabric takes the drain word
   * - ``sc_data``
     - out
     - 8
     - ``clk``
     - 65%
     - east
     - undefined
     - output pixel
   * - ``sc_valid``
     - out
     - 1
     - ``clk``
     - 65%
     - east
     - 0
     - pixel offered
   * - ``sc_last``
     - out
     - 1
     - ``clk``
     - 65%
     - east
     - 0
     - marks the last pixel of a strip
   * - ``sc_ready``
     - in
     - 1
     - ``clk``
     - 65%
     - east
     - ignored
     - scan converter takes the pixel, and runs the engine
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - 40%
     - west
     - ignored
     - ring byte in
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - 40%
     - west
     - ignored
     - ring byte present
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - 40%
     - west
     - undefined
     - ring byte out
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - 40%
     - west
     - 0
     - ring byte present
   * - ``scan_en``
     - in
     - 1
     - both
     - 50% of shift
     - south
     -
     - scan shift enable, 0 in func
   * - ``scan_mode``
     - in
     - 1
     - both
     - 50% of shift
     - south
     -
     - test mode, 0 in func
   * - ``scan_in``
     - in
     - 9
     - both
     - 50% of shift
     - south
     -
     - chain inputs, chain 8 on ``ring_clk``
   * - ``scan_out``
     - out
     - 9
     - both
     - 50% of shift
     - south
     -
     - chain outputs

Inputs are driven by sg13g2_buf_4 and outputs carry 20 fF.

Data orders
===========

.. list-table::
   :header-rows: 1

   * - channel
     - unit
     - order
   * - ``sf_``
     - one 8-bit sample
     - beam 0 depths 0 to 511, then beams 1 to 7 alike; 4,096 per strip
   * - ``ld_``, ``st_``
     - one 64-bit word, byte ``i`` = depth ``8w + i``
     - R words 0 to 511, C0 words 0 to 511, C1 words 0 to 511; 1,536 per fill
       or drain
   * - ``sc_``
     - one 8-bit pixel
     - blocks 0 to 31, beams 0 to 7 within a block, depths ``16b`` to
       ``16b + 15`` within a beam; 4,096 per strip

Word address ``k`` holds beam ``k / 64``, depths ``8 * (k % 64)`` to
``8 * (k % 64) + 7``. A C1 byte holds ``sum[2:0]`` in bits 5:3 and the count in
bits 2:0, with bits 7:6 zero. The fabric keeps R as the history of the strip's
angle and position, and C0 and C1 as the running compound.

Channel rules
=============

* A strip's samples and its fill must both arrive before the engine starts the
  strip. Staging and loading of the next strip run while the engine works on
  the current one, and the strips are processed in the order in which their
  staging and fills arrive.
* Drains leave in strip order, one for every strip that the engine finished,
  and none before the first strip finishes. The last strip of a stream is
  drained without any further strip. A drain is committed by the fabric when
  its ``st_last`` has been transferred. Words of a drain without ``st_last``
  must be discarded.
* ``sc_ready`` must not depend on ``sc_valid``. The engine advances only while
  ``sc_ready`` is high, including while no pixel is offered.
* Once ``sf_ready`` has risen for a strip, it stays high until the edge that
  takes the strip's 4,096th sample, and once ``ld_ready`` has risen for a
  fill, until the edge that takes its 1,536th word, however the source paces
  valid. Neither takes more.
* ``sf_last`` and ``ld_last`` are checked but do not end a strip or fill. The
  engine counts 4,096 samples and 1,536 words. A mismatch sets STATUS.SF_LAST
  or STATUS.LD_LAST.

Ring registers
==============

The engine's node address is 0x5C. Packets are four bytes, node address,
command (bit 7 write, bits 6:0 register), data high and data low, with at
least one idle cycle between packets.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0
     - ID
     - read
     - 0x5CE1
     - 15:4 identifier 0x5CE, 3:0 revision (1 in this version)
   * - 1
     - CTRL
     - read, write
     - 0x0000
     - 0 ENABLE, permission to start new strips; 15:1 read as 0
   * - 2
     - STATUS
     - read, write 1 to clear
     - 0x8000
     - 0 SF_LAST, 1 LD_LAST, 2 SUM_RANGE, 3 COUNT_RANGE, 15 CRST; others
       read as 0
   * - 3
     - STRIPS
     - read
     - 0x0000
     - 15:0 strips finished, wrapping
   * - 4
     - LAST_DISP
     - read
     - 0x0000
     - 7:4 ``dy`` and 1:0 ``dx`` of the last block whose merge has ended,
       two's complement

Status reaches the ring within ten ``ring_clk`` cycles of the event.
Software starts the engine after reset by writing 0x8000 to STATUS and 0x0001
to CTRL.

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - drain and load of one word of a bank
     - the load of a bank starts only after its drain has ended, so the word is
       always drained first
   * - window reads and merge writes on C0
     - they occupy different phases of the static schedule; a window never
       reads a word that an earlier merge of the same strip has written
       (the upper halo comes from the carry-over register)
   * - merge read and merge write of one compound word
     - the write follows the read by exactly four cycles; no other access
       touches the word in between
   * - staging writes and warp reads of S
     - staging writes only the idle bank and the engine reads only its own,
       so they never meet
   * - bank swap
     - the engine takes the next bank only when it owns no bank and that bank
       is both loaded and staged; the finished bank goes to the drain at the
       same time
   * - drain of one bank and load of the other
     - they run at the same time on ``st_`` and ``ld_``
   * - stall at any pipeline stage
     - every engine register and engine macro access holds from the second
       edge after ``sc_ready`` falls; the engine advances once more at the
       first, and the output buffer takes that pixel
   * - ``sc_ready`` falls for one cycle
     - no pixel is lost or repeated, because the port register and the
       buffer pop use the pin's ``sc_ready``
   * - compute reset in mid-transfer
     - the port controls go low within three edges, with no transfer in between
       that the fabric sees in part; the strips in flight are lost, a cut drain
       ends without ``st_last``, and no strip starts until CRST is cleared
   * - ring reset in mid-transfer
     - ``ring_out_valid`` goes low within three ``ring_clk`` edges; a cut packet
       is never acted on; the engine completes the strips that have started
   * - ring packet in the first cycles after a ring reset, counting the
       ``ring_clk`` edges after ``ring_rst_n`` rises from 1
     - a run under way at edge 4 (byte 0 taken at edge 4 or earlier) is
       dropped whole, with ``ring_out_valid`` low for all its bytes, and is
       not acted on, so the master retries it; a packet whose byte 0 is
       taken at edge 5 or later, after an idle cycle, is taken and passed
   * - write to STATUS in the same cycle as a new event
     - the event is kept; a write of 1 clears only the events that were set
       before it
   * - ENABLE cleared while a strip is staged but not loaded
     - its load still starts and the strip completes, because a strip that
       has started is always completed
   * - ENABLE cleared, or a ring reset, while ``sf_ready`` or ``ld_ready`` is
       up for a strip of which nothing has been taken
     - the strip has started. It is taken whenever offered and completes, and
       no later strip starts.
