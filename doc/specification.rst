Trace renderer specification
============================

The trace renderer draws the redistribution-layer traces of one package into coverage stripes for the maskless writer.
Segments arrive from host fetch on the west edge. Each segment's die-side endpoint is moved by the measured offset and rotation of its die, the segment is turned into a stroke, binned by stripe, rasterized by span engines and merged into a double-buffered stripe store.
Finished stripes leave on the east edge for the formatter.
The block is one flat level, ``trace_renderer``, on sky130hd at 75 MHz, with nine kit SRAMs.

What is seen at the ports and registers is in the interface description.
This document gives the arithmetic, which the reference model and the testbench follow bit for bit, and the plan of units, memories, clocks and floorplan.

Frame and stripes
-----------------

A frame is a window 1024 pixels wide and N stripes tall, with N from 1 to 64.
A stripe is 16 rows of 1024 pixels.
Its store is 1024 words of 16 pixels at 2 bits each, so coverage runs from 0 to 3.
Word ``(r, c)`` holds row ``r`` (0 to 15) of the stripe and pixels ``16c`` to ``16c + 15`` (``c`` from 0 to 63).
Pixel ``16c + i`` sits in bits ``2i + 1 : 2i`` of its word.

We work a frame in two phases.
In intake, up to 512 segments stream in and are transformed, set up and binned.
In render, stripes are drawn in order from 0 to N - 1.
Stripe ``k`` is drawn into buffer ``k mod 2`` while stripe ``k - 1`` drains from the other buffer.
Render of a frame starts once its intake has ended, every segment has been binned and the coverage sweep after reset is done.
Intake of the next frame starts as soon as the last stripe of the frame has been drawn, while that stripe still drains.

Number formats
--------------

Coordinates are signed 16-bit numbers in pixels with 4 fraction bits (1/16 pixel).
The frame covers x from 0 to 16383 and y from 0 to ``256 N - 1`` in these units.
Row ``r`` is sampled on the line ``y = 16 r + 8``.
Pixel ``p`` of a row is sampled at the three points ``x = 16 p + 4``, ``16 p + 8`` and ``16 p + 12``.

In the formulas below every operation is on integers of unlimited width.
``floor(a / b)`` rounds toward minus infinity, ``a >>> n`` is ``floor(a / 2^n)``, and ``isqrt(a)`` is the largest integer whose square is at most ``a``.

Segment
~~~~~~~

A segment is 96 bits, sent as two beats of the segment stream (bits 63:0, then bits 95:64 in ``tdata[31:0]``).

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 15:0
     - ``x0``
     - signed, 1/16 pixel
   * - 31:16
     - ``y0``
     - signed, 1/16 pixel
   * - 47:32
     - ``x1``
     - signed, 1/16 pixel
   * - 63:48
     - ``y1``
     - signed, 1/16 pixel
   * - 75:64
     - ``width``
     - unsigned, 1/16 pixel
   * - 82:76
     - ``die``
     - die index, 0 to 127
   * - 83
     - ``die_end``
     - 0: endpoint 0 lies on the die, 1: endpoint 1 does
   * - 95:84
     - reserved
     - ignored

Correction
~~~~~~~~~~

Die ``d`` has two words in the correction table, at ``2d`` and ``2d + 1``.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
     - Format
   * - 2d
     - 15:0
     - ``offset_x``
     - signed, 1/16 pixel
   * - 2d
     - 31:16
     - ``offset_y``
     - signed, 1/16 pixel
   * - 2d + 1
     - 11:0
     - ``theta``
     - signed, 2^-16 radian
   * - 2d + 1
     - 21:12
     - ``pivot_x``
     - unsigned, whole pixels
   * - 2d + 1
     - 31:22
     - ``pivot_y``
     - unsigned, whole pixels

Fetch moves the die-side endpoint ``(x, y)`` and leaves the other endpoint as it is::

    ux = x - 16 * pivot_x
    uy = y - 16 * pivot_y
    x' = sat16(x + offset_x - ((theta * uy) >>> 16))
    y' = sat16(y + offset_y + ((theta * ux) >>> 16))

``sat16`` limits a value to the range -32768 to 32767.
The two words are always read as a pair, and a ring write replaces them as a pair, so every segment is moved by one whole correction.

Stroke setup
------------

Setup takes the moved endpoints ``(x0, y0)``, ``(x1, y1)`` and the width ``W``, and builds the list entry.

1. Order the endpoints top first. If ``y0 > y1``, or ``y0 = y1`` and ``x0 > x1``, then ``(xa, ya, xb, yb) = (x1, y1, x0, y0)``, otherwise ``(x0, y0, x1, y1)``.
2. ``dx = xb - xa``, ``dy = yb - ya`` (never negative) and ``adx = |dx|``.
3. The stroke is degenerate, and is dropped and counted, when ``W = 0``, or ``dx = 0`` and ``dy = 0``.
4. ``L = isqrt(dx * dx + dy * dy)``.
5. The stroke is flat when ``dy = 0`` or ``adx >= 1024 * dy``.
6. Slope per row: ``m = 0`` when flat, otherwise ``m = floor(1024 * dx / dy)``, in 1/1024 pixel per row.
7. Horizontal half-width: ``hw = 65535`` when flat, otherwise ``hw = min(65535, floor(W * L / (2 * dy)))``, in 1/16 pixel.
8. A stroke with ``adx > dy`` runs along x. Its vertical half-width is ``vw = floor(W * L / (2 * adx))``, its band is ``y_lo = ya - vw`` to ``y_hi = yb + vw``, and its caps are ``cap_lo = clip(min(xa, xb))`` and ``cap_hi = clip(max(xa, xb))``.
   Any other stroke runs along y, with ``y_lo = ya``, ``y_hi = yb``, ``cap_lo = 0`` and ``cap_hi = 16383``.
   ``clip`` limits a value to 0 to 16383.
9. Row ``r`` belongs to the stroke when ``y_lo <= 16 r + 8 < y_hi``. So ``r_first = floor((y_lo + 7) / 16)`` and ``r_last = floor((y_hi + 7) / 16) - 1``.
   The rows are clipped to the frame: ``r_top = max(r_first, 0)`` and ``r_bot = min(r_last, 16 N - 1)``.
10. The stroke lies outside the frame, and is dropped and counted, when ``r_top > r_bot`` or ``cap_lo >= cap_hi``.
11. Centre at the top row: ``c_top = sat24(64 * xa + ((m * (16 * r_top + 8 - ya)) >>> 4))``, in 1/1024 pixel, where ``sat24`` limits a value to -2^23 to 2^23 - 1.
12. The stroke is binned in stripe ``r_top >>> 4``.

A flat stroke is nearly horizontal. Its long edges then leave every row of its band open, and the caps alone bound each row.

Pipeline
~~~~~~~~

Setup is a pipeline of 17 slots of two cycles each, and all slots move together.
It can take a segment every two cycles.
The entry is offered to the sorter 34 cycles after the clock edge at which setup took the segment.
When the last slot has an entry ready and the sorter has not yet taken the previous one, every slot holds.

A cycle holds at most one restoring step of each divider and one bit of the square root, so no path in setup chains two divider steps or two root bits.
The first five root bits are the exception, because their remainders have at most six bits. Slot 1 takes three of them in its second cycle and slot 2 takes two in its first.

.. list-table::
   :header-rows: 1

   * - Work
     - Slots
   * - Order, differences, squares, degenerate, flat and x-major tests
     - 0
   * - ``floor(1024 * adx / dy)``, one quotient bit a cycle from the second cycle of slot 0
     - 0 to 10
   * - Rounding and sign of ``m``
     - 10 and 11
   * - Radicand and ``L``
     - 1 to 8
   * - ``W * L``
     - 8
   * - ``hw``, one quotient bit a cycle
     - 9 to 16
   * - ``vw``, one quotient bit a cycle
     - 9 to 14
   * - Far endpoint from the near one, ``adx``, ``dy`` and the sign of ``dx``
     - 14
   * - Rows, caps and the outside test
     - 15
   * - ``c_top``
     - 16

Release 1.0 had 11 slots (22 cycles) with two steps a cycle.
Those paths, up to 86 pins after placement, were among the largest losses of slack between placement and extraction, and synthesis aimed at a late derate of 1.30 to cover them (run records "Stage margins" and "Sign-off of release 1.0").
Release 1.1 takes one step a cycle so that placement can carry a setup margin of about 1.5 ns at ss, and synthesis now aims at 1.20.

List entry
~~~~~~~~~~

Each stroke that setup keeps is stored as 112 bits: bits 95:0 in the three list macros (word ``j`` holds bits ``32 j + 31 : 32 j``) and bits 111:96 in bits 31:16 of the link macro.
Bits 9:0 of the link word hold the pointer to the next entry of the same bucket.
Bit 9 of a pointer set means that the list ends. The other pointer bits give the entry's index.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 9:0
     - ``r_top``
     - unsigned row
   * - 19:10
     - ``r_bot``
     - unsigned row
   * - 43:20
     - ``c_top``
     - signed, 1/1024 pixel
   * - 64:44
     - ``m``
     - signed, 1/1024 pixel per row
   * - 80:65
     - ``hw``
     - unsigned, 1/16 pixel
   * - 94:81
     - ``cap_lo``
     - unsigned, 1/16 pixel
   * - 108:95
     - ``cap_hi``
     - unsigned, 1/16 pixel
   * - 111:109
     - reserved
     - written as 0

Spans and coverage
------------------

In stripe ``k`` a stroke covers rows ``max(r_top, 16 k)`` to ``min(r_bot, 16 k + 15)``.
In each such row ``r``::

    c  = c_top + m * (r - r_top)
    cx = c >>> 6
    lo = max(cx - hw, cap_lo)
    hi = min(cx + hw, cap_hi)

When ``lo < hi`` the row is covered from ``lo`` up to, but not including, ``hi``.
A pixel's coverage from the stroke is the number of its three sample points ``s`` with ``lo <= s < hi``.
The engine emits one span for each word column from ``lo >>> 8`` to ``(hi - 1) >>> 8``.
A span carries the row within the stripe (4 bits), the word column (6 bits) and the coverage of the word's 16 pixels (32 bits, packed as in a stored word).
A span may have no pixel covered.

The accumulator adds each span into its word pixel by pixel and limits every pixel to 3.
The adds are never negative, so a finished stripe is the same in whatever order its spans arrive: each pixel holds the smaller of 3 and the sum of its coverage over all strokes.

ECO 1: segments that touch no die
---------------------------------

This section holds for the ECO 1 build, release 1.3, which is release 1.2's layout with this change made after sign-off.
Release 1.2 itself is as the rest of this document says, and ignores bit 84.

Some package traces have neither endpoint on a die: the fan-out between two package pads, and the package side of a jumper between dies.
In release 1.2 the host spends on each such trace a die index whose correction is zero.
ECO 1 gives bit 84 of the segment a meaning of its own:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 84
     - ``no_die``
     - 0: the segment is moved as in release 1.2, 1: neither endpoint is moved
   * - 95:85
     - reserved
     - ignored

With ``no_die`` at 1, both endpoints leave fetch exactly as they arrived, whatever ``die``, ``die_end`` and the correction table hold::

    x0' = x0, y0' = y0, x1' = x1, y1' = y1

No saturation applies, since the endpoints are already 16-bit values.
With ``no_die`` at 0, every result is as in release 1.2.

Everything else is as in release 1.2, cycle for cycle.
Fetch still reads the correction pair of the segment's ``die`` for a kept segment, in the same two cycles, and leaves its data unused.
So the table's grant to ring writes, the beat and ``tkeep`` rules, the segment count and overflow and the timing of every unit are unchanged.
Only the endpoints of a segment with ``no_die`` set differ, and binning and drawing follow them.

A host must write bit 84 as 0 unless it means ``no_die``.
A host that may also drive release 1.2 parts keeps giving such traces a die whose correction is zero, because release 1.2 ignores the bit and the ``ID`` register reads the same in both releases.

In fetch, ``no_die`` travels with the segment from the held segments to the last stage of the move, where it selects the arrived endpoint in place of the moved and limited one.
The change sits there, after the correction's arithmetic, because that stage starts from registers and has slack to spare, while the correction words reach fetch after the falling edge of the clock and their paths have half a cycle.
It adds 37 registers: bit 84 of the two held segments, ``no_die`` at three stages, and the 32 bits of the arrived endpoint at the last stage.
All are scan flip-flops, spliced into one of the existing clk chains, which grows by 37 (the integration notes give the chain lengths).

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
     - Rate
   * - Fetch
     - ``seg_fetch``
     - Two beats to one segment, correction read, move of the die-side endpoint, frame end and overflow
     - 1 segment / 2 cycles
   * - Stroke setup
     - ``stroke_setup``
     - The steps above, with a pipelined square root and dividers
     - 1 segment / 2 cycles
   * - Sorter
     - ``seg_sorter``
     - Writes the entry and prepends it to the bucket of its first stripe. Holds the 64 bucket heads
     - 1 segment / 2 cycles
   * - Dispatch
     - ``span_dispatch``
     - Frame phases. Walks stripe k's bucket, hands strokes to free engines, moves continuing strokes into bucket k + 1
     - 1 stroke / 3 cycles
   * - Span engines
     - ``span_engine`` x ``SPAN_ENGINES``
     - Entry step to the stripe's first row, then one span every two cycles into an output FIFO
     - 0.5 span / cycle each
   * - Accumulator
     - ``coverage_accum``
     - Two bank pipelines, read-modify-write with saturation and forwarding, coverage sweep after reset, merge counters
     - 2 words / cycle
   * - Drain
     - ``stripe_drain``
     - Reads a finished buffer two words a beat, clears behind the read, drives the stripe stream through a read FIFO and a two-entry output buffer
     - 1 beat / cycle
   * - Ring node
     - ``ring_node``
     - Ring frames on ``ring_clk``, four-phase handshake into the core domain
     -
   * - Registers
     - ``reg_file``
     - Control, status, counters, correction-table window
     -

``SPAN_ENGINES`` defaults to 4.
Three engines give at most 1.5 spans a cycle, below the merge limit of 1600 words per 1000 cycles, so the count is chosen among 4, 5 and 6.

Fetch
~~~~~

Fetch pairs the beats of the segment stream and reads the two correction words of the segment's die through port 1 of the correction macro, in two consecutive cycles.
It counts the segments of the frame.
From the 513th on, segments are accepted and dropped, and the overflow flag is set.
It takes each beat's place in a segment from ``tkeep`` (0xFF for a first beat, 0x0F for a second), so after a core reset it finds the next whole segment by itself.
A beat that ends up in no segment is discarded and counted. The rules for it and for ``tlast`` are in the interface description, section Segment stream.
The stripe count ``N`` is taken from the control register when the first beat of a frame is accepted and holds for the whole frame.

The register file writes a correction pair only while fetch grants it the table.
Fetch grants it between pairs of reads and issues no read while the grant stands, so it never reads a word that port 0 writes in that cycle, and never pairs an old word with a new one.
Port 0 is driven from registers without reset.
The register that starts the even word's write also starts the odd word's write in the next cycle, so a core reset that asserts during a pair neither disturbs a write near a clock edge nor splits the pair.

Sorter and buckets
~~~~~~~~~~~~~~~~~~

Entries are written at indices 0, 1, 2 and on in the order in which setup keeps them.
The new entry's pointer is the old head of its bucket, and the head becomes the new entry.
All 64 heads are cleared to the end marker when intake starts, so nothing survives from one frame into the next.

Dispatch
~~~~~~~~

For stripe ``k``, dispatch walks bucket ``k`` from its head.
It reads each entry through port 0 of the list macros and hands it, with ``k``, to an engine that has room.
It prefetches, so that each engine has its next stroke waiting.
A stroke with ``r_bot >= 16 (k + 1)`` and ``k + 1 < N`` continues, and dispatch prepends it to bucket ``k + 1`` by writing the pointer bytes of its link word.
Because it reads the entry before writing its link, the walk of bucket ``k`` is unchanged.
Stripe ``k`` is drawn when the walk is done, every engine is idle with an empty FIFO, and the accumulator's pipelines are empty.
Drain of stripe ``k`` then starts, and stripe ``k + 1`` starts as soon as its buffer has been drained.

Dispatch registers the idle flag of every engine and that of the accumulator, and decides from the registers, one cycle behind the flags.
Read directly, they formed the worst setup path of release 1.0, from an engine's span count through the idle logic into dispatch's state and drain registers (run record "Sign-off of release 1.0", section Worst paths).
We register them in release 1.1 to give placement the setup margin that the run record "Stage margins" calls for.

A cycle is quiet when the walk is done, no list read, waiting entry or link write is in flight, and every registered idle flag is set.
Stripe ``k`` is drawn in the fourth quiet cycle in a row (a settle count of three).
Where the engines and the accumulator finish last, that is the fifth cycle after the last one in which any of them was busy, one cycle later than with the flags read directly.
The settle count keeps a stroke on its way to an engine from being missed:

- The waiting entry keeps every cycle up to ``t``, in which an engine loads it, from being quiet.
- The engine's idle flag is low from ``t + 1``, and its registered flag from ``t + 2``.
- Cycle ``t + 1`` can therefore be quiet, but ``t + 2`` is not, and a run of one quiet cycle draws nothing.

Everywhere else a stroke or span leaves one stage on the edge on which it enters the next, from the engine's slot to its FIFO and from the FIFO to the accumulator's last stage, and the flags show no other gap.
The interface states no time for a stripe to be drawn.
``s_axis_tready`` and the drain start of a frame's last stripe follow the same decision, and keep their relation.

Span engine
~~~~~~~~~~~

An engine has a slot for the next stroke besides the one that it draws.
Its entry step works out ``c`` at the stroke's first row in the stripe, with one multiplier (the product ``m * (r - r_top)`` has at most 21 by 10 bits).
It then steps ``c`` by ``m`` per row and emits at most one span every two cycles into its output FIFO.
The entry step of the next stroke overlaps the last spans of the one before.

Accumulator
~~~~~~~~~~~

Banks are interleaved as a checkerboard.
Word ``(r, c)`` lies in bank ``(r + c) mod 2`` at address ``(64 r + c) >>> 1``.
Neighbouring words in a row and in a column then fall in different banks, so one engine's spans alternate between banks, and a drain beat reads both banks at once.

Each bank has a pipeline beside its two macros (one in each buffer):

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - A0
     - Picks at most one span for the bank from the engines' FIFOs, in round-robin order
   * - A1
     - Presents the read address on port 1
   * - A2
     - Captures the read data, which the macro gives after the falling edge
   * - A3
     - Adds with saturation, taking the word from a younger write where one is in flight
   * - A4
     - Writes through port 0
   
A span is written at most five cycles after it reaches the accumulator.
Same-word updates in A2 to A4 are forwarded, never stalled.
A read of the word that port 0 writes in the same cycle is taken as stale and replaced by the forwarded value.

The coverage macros hold no defined value after power-up, a core reset or scan shift.
After every core reset the accumulator writes zeros into all four macros through port 0, 512 cycles with all four at once.
Intake may run meanwhile, and render starts only when the sweep is done, which a status bit shows.
The drain's clear behind its read keeps them clean from then on.

The accumulator also counts merged words, and the cycles from the first span that reaches it to the last word that it writes, for the merge figure.

Drain
~~~~~

Beat ``b`` (0 to 511) of a stripe carries row ``b >>> 5`` and word columns ``2 (b mod 32)`` (``tdata[31:0]``) and ``2 (b mod 32) + 1`` (``tdata[63:32]``).
Both words lie at address ``b``, one in each bank.
The drain writes zeros at that address one cycle after the read.
Read data goes into a read FIFO of eight beats, and from there into an output buffer of two entries that drives the stripe stream.
A read is issued only when the FIFO has room for it and for every read in flight, so a beat that has been cleared always finds a place.
The read loop (address register, macro, capture register) holds three beats, fewer than the FIFO, so a ready held high gives one beat every cycle.

The output buffer keeps ``m_axis_tready`` off the wide registers.
An entry holds ``tdata``, ``tlast`` and ``tuser`` and a valid flag.
The buffer takes the FIFO's oldest beat into the entry at its write pointer in every cycle in which an entry is free, judged from the valid flags alone.
The stream shows the entry at the read pointer through a 2:1 multiplexer, and ``m_axis_tvalid`` is the OR of the two flags.
A beat taken on the stream clears its flag and moves the read pointer, and these three flops are the only ones that ``m_axis_tready`` reaches.
With ready held high one entry is read while the other is loaded, so the beats stay back to back.
When ready drops, the buffer fills and then the FIFO, and reads stop until there is room again, so nothing is lost.
Up to ten cleared beats then wait in the drain.

In release 1.0 ``m_axis_tready`` enabled a port register of 72 flops and the FIFO's read, and its tree across the east end of the block was the worst loss of placement and clock tree (run records "Stage margins" and "Sign-off of release 1.0").
The buffer entries take the place of that port register, so the first beat of a stripe keeps its lead:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Drain
   * - 0
     - ``drain_start``
   * - 1
     - Read of beat 0 issued against the FIFO's room
   * - 2
     - Read address at the macros
   * - 3
     - Zeros written at the address
   * - 4
     - Read data in the wrapper's capture register
   * - 5
     - Beat in the read FIFO
   * - 6
     - Beat in the output buffer and on the stream

A beat that waits behind the stripe before reaches the stream later.

Ring node and register file
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Core and ring meet in one place.
``ring_node`` passes a request (address, data, write) to ``reg_file`` through a four-phase handshake, and the response comes back the same way.
The bundle registers have no reset and change only while request and acknowledge are both low.
The core acts only on a rising request that it sees after its own reset.
The node sees the core's reset through a ring-domain synchronizer, drops its request when it does, and answers with a not-accepted status while either side is in reset.

Memories
--------

All nine are kit macros on ``clk`` behind the wrappers ``sram_512x32`` and ``sram_256x32``.
Read data follows the falling edge, so every read is captured by a register in the wrapper with no logic ahead of it.
A read issued in cycle ``n`` is available from the wrapper in cycle ``n + 2``.
Each wrapper forces its chip selects off while ``scan_en`` is high, so that shift never writes a macro.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Content
     - Ports used
   * - ``u_seglist_0`` to ``u_seglist_2``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - Entry bits 95:0
     - 0: write at intake, read at render
   * - ``u_link``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - Next pointer (bits 9:0) and entry bits 111:96 (bits 31:16)
     - 0, byte mask for the pointer
   * - ``u_cov_0`` to ``u_cov_3``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - Coverage: buffer 0 is ``u_cov_0`` and ``u_cov_1``, buffer 1 is ``u_cov_2`` and ``u_cov_3``, bank = index mod 2
     - 1: read, 0: write, clear and sweep
   * - ``u_corr``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - Corrections, 128 dies x 2 words
     - 1: fetch read, 0: register access

The Liberty views of the macros are typical only.
Figures that rest on them are estimates, and the flow derates the macros by 10%.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Functional
     - Shift
   * - Core
     - ``clk``
     - 13.333 ns (75 MHz)
     - 50 ns
   * - Ring
     - ``ring_clk``
     - 100 ns (10 MHz), asynchronous to ``clk``
     - 50 ns

Nothing divides a clock inside the block.
The modes are ``func`` and ``shift``.
Each domain has its own active-low reset, ``rst_n`` and ``ring_rst_n``, asserted asynchronously and released through a two-stage reset synchronizer.
In ``test_mode`` the synchronizers are bypassed, so that scan controls reset.

A reset of the core alone clears the pipeline, buckets and registers, keeps the corrections, and starts the coverage sweep.
A reset of the ring alone drops the ring frame in flight and leaves the core registers as they are.

Clock gating uses integrated gates behind the wrapper ``clock_gate`` (sky130_fd_sc_hd__sdlclkp, test enable on ``scan_en``) on each span engine, each bank pipeline, setup, drain and the register file.
Scan is full. Flops are swapped after the floorplan and stitched by placement, in eight chains on ``clk`` and one on ``ring_clk``.
No chain crosses domains, and none ends on a synchronizer's first stage.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Path
     - Outside the block
     - Left inside, after 0.4 ns uncertainty
   * - Segment inputs and ``s_axis_tready``
     - 5.3 ns
     - 7.6 ns
   * - Stripe outputs and ``m_axis_tready``
     - 6.7 ns
     - 6.2 ns
   * - Ring ports
     - 45 ns each way
     - 54.6 ns
   * - SRAM read to the first register
     - falling edge to rising edge
     - about 5.5 ns, less the macro's clock-to-data
   * - Core clock tree
     - insertion at most 3.5 ns, skew at most 0.6 ns
     -

Every output comes from a flip-flop, and every input goes into flip-flops or their load enables, so no path runs from port to port.
The stripe stream's data, ``tlast`` and ``tuser`` pass one 2:1 multiplexer whose select is a register, and ``m_axis_tvalid`` is the OR of two registers.
Setup is timed at ss_100C_1v60 and hold at ff_n40C_1v95, both with 5% OCV.
Placement, clock tree and global route each carry a setup margin, measured against extracted sign-off and set at the 95th percentile of each stage's loss.

Floorplan
---------

The core is about 1.6:1, sized so that standard cells fill 45% of the core area outside the macros at the first placement.
In the release layout, with 451,000 um2 of cells (each flop counted at its scan twin's area) and 2.47 mm2 of macros, the core is 2368.54 by 1479.68 um, and the macros take about 70% of it.

Every macro has pins on all four faces: port 0 on the south and west faces, port 1 on the north and east faces, and two port-1 address bits on the south face.
The macros stand in three rows of three, and no channel between SRAMs is narrower than 60 um.

- Coverage forms a 2 x 2 block in the east, with buffers in rows and banks in columns.
  The buffer 0 row is mirrored, so the read ports of both buffers face the channel between them.
  Each bank pipeline sits there under its column, and the drain sits at the east end of that channel, by the stripe pins.
- The three list macros share the top row, close to the north edge, with port 0 facing the sorter and dispatch.
- ``u_corr`` sits by the segment pins, its read port facing fetch and its write port facing the register file.
- ``u_link`` is mirrored so that port 0 faces the middle channel.
- The engines sit between dispatch and the bank pipelines.

The clock pin is at the south centre.
A root buffer there drives a spine along the south channel to an inverter at the foot of each inner vertical channel.
Each of these drives a trunk up its channel to one inverter for each row channel, and these drive taps along the row channels and the vertical channels (38 in the release layout).
Every register and SRAM clock pin is served by the nearest tap in its own channel, and each clock gate is copied to every tap that has its registers, so that no gated branch crosses the core behind its gate.
Spine, trunk and branch nets have double width and spacing.
The trees below the taps come from the router's tree builder, and delay cells in front of the shallow ones balance them to the deepest.
The plan estimated 3.0 to 3.15 ns of insertion at ss with derates, and the extracted tree of the release layout reaches 3.0 ns on the parasitics that sign-off reads.

The floorplan script derives the channels from the netlist's area. In the release layout they are 94.06 um for the horizontal channel under the list macros and 87.16 um for the one below it, 139.84 um for each of the two vertical channels, 34.22 um for the south channel and 14.62 um at the north edge (floorplan log of the release 1.2 layout).
Global placement holds the horizontal channels to 40% density (55% over the first column), the vertical channels between the list macros to 60%, the south channel to 20%, and the side gaps and the north gap to 15%.
The ring pins sit on the south edge under the first vertical channel, because under ``u_link`` their routes crowded the west gap.

The grid has met1 rails, met4 straps in the channels and met5 straps over the whole core, including the macros.
The met5 straps are the block's supply pins, on a pitch that the integration notes state.
Signals stay on met1 to met4.
