Trace renderer interface
========================

The block has a segment stream in, a stripe stream out, a byte-wide register ring, and clock, reset and scan pins.
Every output comes from a flip-flop, except that the stripe stream's data, ``tlast`` and ``tuser`` pass one 2:1 multiplexer whose select is a flip-flop, and ``m_axis_tvalid`` is the OR of two flip-flops.
Every input goes into flip-flops or their load enables, so no path runs combinationally from one port to another.
The arithmetic that turns segments into coverage is in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Use
   * - ``clk``
     - in
     - 1
     -
     - south
     - Core clock, 75 MHz. It must run at its rated frequency whenever ``rst_n`` is high. To stop it, hold ``rst_n`` low
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - Core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - south
     - Ring clock, 10 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - south
     - Ring reset, active low
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - west
     - Segment stream
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - west
     -
   * - ``s_axis_tdata``
     - in
     - 64
     - ``clk``
     - west
     -
   * - ``s_axis_tkeep``
     - in
     - 8
     - ``clk``
     - west
     - 0xFF on a first beat, 0x0F on a second
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - west
     - On a second beat, ends the frame
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - east
     - Stripe stream
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - east
     -
   * - ``m_axis_tdata``
     - out
     - 64
     - ``clk``
     - east
     -
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - east
     - Last beat of a stripe
   * - ``m_axis_tuser``
     - out
     - 6
     - ``clk``
     - east
     - Stripe index
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - south
     - Register ring
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - south
     -
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - south
     -
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - south
     -
   * - ``scan_en``
     - in
     - 1
     - both
     - south
     - Scan shift enable
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - Bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 9
     - both
     - south
     - Bits 7:0 on ``clk``, bit 8 on ``ring_clk``
   * - ``scan_out``
     - out
     - 9
     - both
     - south
     - Low until the chains are stitched

Segment stream
--------------

The segment stream is AXI4-Stream.
A segment is two beats, bits 63:0 first and bits 95:64 in ``tdata[31:0]`` second.
Fetch tells the two beats apart by ``tkeep`` alone, not by their order:

.. list-table::
   :header-rows: 1

   * - ``tkeep``
     - Beat
     - Effect
   * - 0xFF
     - First
     - Held until a second beat arrives. If a first beat is already held, the new one replaces it and the held one is discarded
   * - 0x0F
     - Second
     - Completes the segment with the held first beat. With no first beat held, the beat is discarded
   * - Any other value
     - None
     - Discarded. A held first beat stays held

A frame opens with the first beat with ``tkeep`` 0xFF that fetch accepts while no frame is open.
``tlast`` on a second beat ends the open frame, also when that beat is discarded.
``tlast`` on any other beat, or on a second beat while no frame is open, is ignored.
Every discarded beat is counted in ``DROPPED_BEATS``, and only whole segments are counted in ``SEGMENTS``.

``s_axis_tready`` is high only during intake and while the core is out of reset, and a frame's beats are accepted at up to one a cycle.
While a frame is open, ``s_axis_tready`` is low for at most one cycle at a time, and for at most five cycles in a row where a ring write to the correction table holds fetch (at most one such write in each ring frame, see Correction writes).
A property check of fetch alone proved both bounds for any beats on the stream, with setup taking a segment every other cycle, as it always does.
From the 513th segment of a frame on, segments are accepted and dropped, and the overflow flag is set.
``s_axis_tready`` is low from the end of a frame until the last stripe of the frame has been drawn.
It rises in the cycle in which that stripe starts to drain when the drain is free, and earlier while the stripe before is still being read.
The first beat of a stripe reaches the stripe stream six cycles after its drain starts, or later where it waits behind the stripe before.
So ``s_axis_tready`` rises at least six cycles before the first beat of the frame's last stripe is on the stripe stream, and exactly six cycles before it when the previous beat of the stripe stream was accepted more than six cycles before that first beat.

Frame cut by a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset empties fetch, the pipeline and the buckets.
The segments of the open frame that were accepted before the reset are lost and never drawn.
The host does not restart the frame. It goes on sending where it was, and fetch takes the rest as follows:

- If a first beat had been accepted and its second beat had not, that second beat finds no first beat held and is discarded. ``DROPPED_BEATS`` then reads 1. If the reset fell between two segments, nothing is discarded and it reads 0.
- The segments after that, up to the one whose second beat carries ``tlast``, form a frame of their own and are drawn in full. ``SEGMENTS`` counts them from 0, and ``FRAMES`` counts the frame once its last stripe is drawn.
- That frame takes ``N`` from ``CONTROL`` when its first beat is accepted. The reset returns ``CONTROL`` to 64 stripes, so the frame is drawn with 64 stripes unless the host has written ``CONTROL`` again by then.
- If the discarded second beat carries ``tlast``, no frame is open, so nothing more of the cut frame is drawn, and the next first beat opens the next frame.

A core reset after the last beat of a frame, during render or drain, loses that frame, and the host holds nothing more of it.
The next frame is taken whole.
The host reads ``DROPPED_BEATS`` and ``SEGMENTS`` over the register ring. Both start from 0 at the reset.

Stripe stream
-------------

Each stripe of the frame leaves as 512 beats, in stripe order, with the stripe index on ``m_axis_tuser`` and ``m_axis_tlast`` on beat 511.
Beat ``b`` carries row ``b >>> 5`` of the stripe, word column ``2 (b mod 32)`` in ``tdata[31:0]`` and word column ``2 (b mod 32) + 1`` in ``tdata[63:32]``.
Pixel ``16c + i`` of a row is in bits ``2i + 1 : 2i`` of word ``c``, and holds coverage 0 to 3.
With ``m_axis_tready`` held high, the beats of a stripe are back to back, so a stripe takes 512 cycles from its first beat to its last.
``m_axis_tready`` may drop at any time without loss.
``m_axis_tvalid`` is low while the core is in reset.
``m_axis_tdata`` and ``m_axis_tuser`` hold no defined value while ``m_axis_tvalid`` is low, and are unknown after a reset until the first beat.

Register ring
-------------

The ring is byte-wide and store-and-forward, with no back-pressure.
A ring frame is nine bytes on nine consecutive cycles with ``ring_in_valid`` high:

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - Hop count
   * - 1
     - Command: bit 0 set for a write, clear for a read. Other bits are 0
   * - 2, 3
     - Register address, low byte first
   * - 4 to 7
     - Data, low byte first
   * - 8
     - Status, sent as 0x00

The node sends every frame on, with the hop count less one. Byte 0 leaves on ``ring_out_data`` at the 16th rising edge of ``ring_clk`` after the edge that took it in, and the other bytes follow on consecutive cycles.
A frame that arrives with hop count 0 is addressed to this node.
The node carries out the access and writes the status into byte 8.
Bytes 4 to 7 leave as they arrived, except that a read answered 0x01 carries its data there:

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
   * - 0x01
     - Done: the access landed, and a read's data is in the frame
   * - 0x02
     - Not accepted: the core was in reset when the request rose or ignored it after its reset (see One-sided resets), the previous access had not finished, the core did not answer by the time byte 4 was sent, or an odd correction word found the staging register empty (see Correction writes). The access did not land, except that a core reset after the core took the access leaves a correction write in the table (see One-sided resets)
   * - other
     - Passed on unchanged from a frame that was not addressed to this node

Frames must start at least 32 ``ring_clk`` cycles apart.
While ``ring_rst_n`` is low, or until its synchronizer has released, the node takes no frame and sends nothing.
After ``ring_rst_n`` rises, a frame whose byte 0 arrives at the first rising edge of ``ring_clk`` is dropped whole: the node sends nothing on and makes no access.
Frames from the second edge on are served (a release inside the synchronizer's setup and hold window takes one edge more).
A frame that is in the node when its ring reset asserts is dropped.

One-sided resets
~~~~~~~~~~~~~~~~

An access that meets a reset of one side lands whole or not at all.

- A ring reset during an access drops the frame. The core finishes the access that it has already seen, and its registers are kept.
- The node raises its request nine ring cycles after byte 0 arrives.
  A core reset that ends more than 42 core cycles before that does not touch the access: it is served and gets status 0x01.
  A core reset that ends less than 40 core cycles before the request rises, or later but before the core has seen the request, gives status 0x02, and nothing lands.
  In between, either can happen, and the status tells which.
- A core reset after the core has carried out the access and before its acknowledge reaches the node gives status 0x02 too.
  A register write is then cleared by the reset anyway. A correction write stays in the table, since the reset keeps corrections.
- A core reset never splits the two table writes of a correction pair. Once the even word's write has started, the odd word follows in the next cycle.
  The table's write port is driven from registers without reset, so a reset that asserts near a clock edge cannot disturb a write under way. The reset takes effect there at the next clock edge, after a pair that had started.
- A core reset empties the staging register. An odd word written before the next even word is refused with status 0x02, nothing lands, and a read-back returns the die's two words as they were. A host that was between the two words of a pair when the core was reset therefore sends both again.
- The core ignores requests for 40 cycles after its reset ends. A frame that starts after the core reset has ended raises its request later than that and is served normally, also when its byte 0 arrives in the first ring cycle after the core reset ends. A frame at the first ring cycle after a ring reset is dropped (see Register ring).
- After scan shift the correction table must be written again.
- What a core reset does to the segment stream is given under Frame cut by a core reset.

Registers
---------

Registers are 32 bits at word addresses.
Reads of an address that is not listed return 0, and writes to it are ignored, both with status 0x01.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x0000
     - ``ID``
     - RO
     - 0x54520001
     - Block identifier
   * - 0x0001
     - ``CONTROL``
     - RW
     - 0x0000003F
     - Bits 5:0: stripes in a frame, less one (N - 1). Other bits read 0
   * - 0x0002
     - ``STATUS``
     - RO, W1C
     - 0
     - Bit 0: coverage sweep done. Bit 1: intake. Bit 2: render. Bit 3: overflow (sticky, write 1 to clear). Bit 4: drain busy
   * - 0x0003
     - ``SEGMENTS``
     - RO
     - 0
     - Segments accepted in the current frame, or in the last one until the next opens, counting dropped ones, up to 65535
   * - 0x0004
     - ``DROPPED_DEGENERATE``
     - RO, write clears
     - 0
     - Strokes of zero length or width dropped by setup
   * - 0x0005
     - ``DROPPED_OUTSIDE``
     - RO, write clears
     - 0
     - Strokes dropped by setup as outside the frame
   * - 0x0006
     - ``FRAMES``
     - RO
     - 0
     - Frames whose last stripe has been drawn
   * - 0x0007
     - ``MERGED_WORDS``
     - RO, write clears
     - 0
     - Words written by the accumulator's merges
   * - 0x0008
     - ``MERGE_CYCLES``
     - RO, write clears
     - 0
     - Cycles from the first span that reached the accumulator to the last word that it wrote, inclusive
   * - 0x0009
     - ``DROPPED_BEATS``
     - RO, write clears
     - 0
     - Beats of the segment stream that fetch discarded, up to 65535
   * - 0x0100 to 0x01FF
     - ``CORRECTION``
     - RW
     - kept
     - Correction table word ``address - 0x0100``

A write to ``MERGED_WORDS`` or ``MERGE_CYCLES`` clears both.
Counters stop at their largest value.
``CONTROL`` is taken when the first beat of a frame is accepted, so a write during a frame applies to the next one.

Correction writes
~~~~~~~~~~~~~~~~~

A die's correction changes whole.
A write to an even word ``2d`` is held in a staging register and does not reach the table.
A write to the odd word ``2d + 1`` then writes the staged word to ``2d`` and the new word to ``2d + 1`` in two back-to-back cycles, while fetch is held.
A write to an odd word while the staging register holds another die's even word writes the odd word alone.
A write to an odd word while the staging register is empty is refused with status 0x02. Nothing lands in the table, and a read-back returns both words of the die as they were.
The staging register is empty after a core reset, and holds the last even word written from then on, also after its pair has been written.
Reads return the table, never the staging register.
Fetch reads a die's two words as a pair, so each segment is moved either by the whole old correction or by the whole new one, even when its die's correction is rewritten while its segments stream in.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Clears the pipeline, buckets, registers and counters. Keeps the corrections. Starts the coverage sweep (512 cycles). ``s_axis_tready`` and ``m_axis_tvalid`` stay low in reset. After release the block is in intake, and render waits for the sweep
   * - ``ring_rst_n`` alone
     - Drops the ring frame in flight. Core registers are unchanged
   * - both
     - Both of the above

The core reset is released through a two-stage synchronizer.
After ``rst_n`` rises, ``s_axis_tready`` is first high after the fourth rising edge of ``clk``, so a beat that waits at the port is taken at the fifth.
The synchronizer takes two of these edges, frame control one and the ``s_axis_tready`` register one.
A release that falls inside the synchronizer's setup and hold window can be seen one edge later.

Ordering where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two spans on the same word
     - Both land, in any order, and the result is the same
   * - Spans of several engines for one bank in the same cycle
     - The accumulator takes one a cycle for each bank. The order among engines is free, and it changes when words are written, never what they hold
   * - A correction write while its die's segments stream in
     - Each segment uses the whole old or the whole new pair. Which segment gets which depends on timing
   * - A register read of a correction word while fetch reads it
     - Both read the table. Neither waits
   * - A ``CONTROL`` write during a frame
     - Applies from the next frame
   * - A counter write that clears while the counter counts
     - The clear wins in that cycle
   * - A register read while the core counts or clears that register (``SEGMENTS`` at a frame's first beat)
     - The value before or after, order free
   * - A core reset while a correction pair is written
     - The pair lands whole, or not at all if its even word's write had not started
   * - An odd correction word after a core reset, before any even word
     - Refused with status 0x02, and the table is unchanged
   * - A core reset between the two beats of a segment
     - The segment is lost, and its second beat is discarded and counted when it arrives

ECO 1: segments that touch no die
---------------------------------

This section holds for the ECO 1 build, release 1.3, made on the release 1.2 layout after sign-off.
Release 1.2 ignores bit 84 of the segment.

.. list-table::
   :header-rows: 1

   * - Segment bits
     - Release 1.2
     - ECO 1
   * - 84
     - reserved, ignored
     - ``no_die``: at 1 both endpoints pass fetch as they arrived
   * - 95:85
     - reserved, ignored
     - reserved, ignored

The ports, their timing, the beat and ``tkeep`` rules, ``tlast``, the counters, the registers and the ring are the same in both builds, cycle for cycle.
A segment with ``no_die`` set still reads the correction pair of its ``die``, so ring writes to the table are granted as before.
The host writes bit 84 as 0 unless it means ``no_die``. ``ID`` reads 0x54520001 in both builds, so a host that may drive either keeps using a die with a zero correction for such traces.
The scan chains are the only change seen at the pins in test: one clk chain is 37 flip-flops longer (integration notes, section Scan and test).
