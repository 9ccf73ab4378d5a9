Design review
=============

The architecture was reviewed before design work, by readers who had only the requirements and the plan.
Each finding below came with a failing case, and the architecture carries each fix.
No requirement was eased.
The last column names the bench run (``+test=NAME`` of the top-level testbench) or the layout run that covers the finding.
A second reading of the plan, without runs, gave the cases S1 to S4, whose table follows the first.

.. list-table::
   :header-rows: 1
   :widths: 5 30 10 30 25

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - First frame after power-up, a core reset or scan shift: merging adds into whatever the coverage macros hold, so on a netlist started from all ones every pixel of stripes 0 and 1 drains as 3.
     - serious
     - After every core reset the accumulator writes zeros into all four coverage macros (512 cycles). Render waits for the sweep, and ``STATUS`` bit 0 shows it.
     - Gate-level runs of every bench run from all ones (sign-off check gatesim). ``core_reset``: a core reset in mid-render, then a full frame checked against the model.
   * - R2
     - A first synthesis of 4,500 cells an engine and 24,000 for the rest picks three engines as nearest 38,000, which offer at most 1500 words per 1000 cycles, below the limit of 1600.
     - serious
     - ``SPAN_ENGINES`` is chosen among 4, 5 and 6, nearest 38,000. The measured count is reported against 38,000.
     - The first synthesis's count per unit (runs/), and ``FIGURE merge_words_per_kcycle`` of ``workload`` against its limit.
   * - R3
     - A 64-stripe frame with a trace from row 1010 to 1100 carries into bucket 64, which wraps to bucket 0, and in the next frame the same index links to itself. A stroke above the frame wraps to bucket 63, a shorter frame leaves a stale head, and word column 64 aliases to the next row.
     - serious
     - Setup clips rows to the frame and caps to 0 to 16383, dispatch carries nothing out of the last stripe, and all bucket heads are cleared when intake starts.
     - ``edges``: strokes across all four edges of a frame of fewer than 64 stripes, then a second frame, checked against the model under the watchdog.
   * - R4
     - A ring write to die 5's offset lands in the cycle in which fetch reads it, and the rotation word follows a ring frame later, so segments are moved by a new offset with the old rotation.
     - serious
     - The register file stages the even word and writes the pair in two back-to-back cycles under fetch's grant, which fetch gives only between the reads of a pair.
     - ``correction``: the correction of the die being streamed is rewritten, and every segment must match the whole old or the whole new pair.
   * - R5
     - A ring reset after the core has seen a request but before it takes the bundle writes reset values to an address nobody sent. A core reset just after the acknowledge, with the request still high, repeats the write after the reset.
     - serious
     - Bundle registers without reset that change only while request and acknowledge are low. The core acts only on a rising request seen after its own reset. The node sees the core's reset through a synchronizer and drops its request.
     - ``ring_reset`` and ``core_reset``, each with a read-back and an access in the first cycle after the reset ends.
   * - R6
     - With no central channel, one clock trunk up an inner channel reaches the far corner over 3.34 mm, about 3.58 ns with the late derate.
     - serious, by estimate
     - A spine along the south channel to both inner vertical channels, with a trunk in each, so the farthest sink is about 2.6 mm away. Built, with taps along the row channels and a copy of each clock gate at every tap that has its registers.
     - The insertion and skew report on every tree, in the run record "Core clock tree": the builder's own tree 4.51 ns, the spine 3.09 ns on the flow's extraction, and 3.00 ns with 0.28 ns of skew over every sink on sign-off's parasitics in the release layout.
   * - R7
     - Bank 0 on ``u_cov_0`` (north-east) and ``u_cov_2`` (south centre) puts its read faces 1.7 mm apart, and 221 to 307 signals must pass two 75 um channels.
     - moderate
     - Coverage as a 2 x 2 block in the east with buffers in rows and banks in columns, the buffer-0 row mirrored, list macros near the north edge, and no channel between SRAMs under 60 um.
     - The first placement's congestion map and global-route overflow, with the layout picture, in runs/.
   * - R8
     - Reads issued before a registered ready falls have nowhere to go, and both words of a lost beat were already cleared.
     - moderate
     - An output FIFO of eight beats, deeper than the read loop, with reads issued only against room for every read in flight.
     - ``stalls``: random and long drops of ``m_axis_tready``, every beat checked.
   * - R9
     - With the read pipeline, 512 beats take 515 cycles from the first read to the last beat, so the drain limit had no agreed window.
     - moderate
     - ``drain_cycles`` counts from the first accepted beat of a stripe to its last, inclusive, with ready held high.
     - ``FIGURE drain_cycles`` of ``workload`` against its limit of 512.
   * - R10
     - A continuing stroke with a slope of 0.25 pixel a row needs a 25 x 14-bit product on entering each stripe, and a serial multiplier keeps narrow strokes near 1070 words per 1000 cycles.
     - moderate
     - An entry step in each engine with one multiplier shared by both edges, overlapped with the previous stroke through dispatch's prefetch.
     - ``narrow``: many narrow strokes across several stripes, with ``FIGURE narrow_merge_words_per_kcycle``.
   * - R11
     - ``cells = 76000`` and sign-off's allowance of 1.5 times it let a 114,000-cell synthesis pass.
     - moderate
     - No change. The ceiling catches gross errors only, and the planned size is held by the sizing rule of R2.
     - The README's cell row, from the synthesis that the sign-off run used.

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 10 30 25

   * - Item
     - Failing case
     - Severity
     - Fix or status
     - Covered by
   * - S1
     - A core reset between the two writes of a correction pair keeps the new even word with the old odd one. A reset that clears the staged even word before the odd word arrives lets the odd word be written alone. An asynchronous reset of the flops that drive the table's port can also disturb a write near a clock edge.
     - serious
     - Fixed. Port 0 of the table is driven from flops without reset, so a core reset reaches it only at a clock edge, and the flop that starts the even word's write also starts the odd word's in the next cycle. A core reset empties the staging register, and an odd word that finds it empty is refused with status 0x02 and leaves the table unchanged.
     - ``core_reset_pair``: a core reset at every cycle from the even word's last data byte to the odd word's answer, each followed by a read-back that must hold the whole old or the whole new pair, then an odd word, an even word and a waiting segment frame each taken in the first cycle after a reset.
   * - S2
     - Host fetch and the formatter hang 3.5 ns trees off the same root, so a port budget taken from the block's own mean clock arrival misjudges both setup and hold at the boundary. The first tree's mean arrival (4.29 ns) was later than theirs, and the spine's (2.78 ns) is earlier.
     - serious
     - Fixed in the constraints. The stream inputs carry the neighbours' offset on their maximum delay and the stream outputs must hold for it (0.86, 0.49 and 0.33 ns at ss, tt and ff, derived in the integration notes, section Port timing), so the flow pads the outputs for hold. On the signed-off layout of ``446de25``, built before the change, two stripe outputs missed hold at ff by up to 0.029 ns against virtual clocks with the neighbours' latency. The release layout, built with the change, passes setup and hold at every stream port at ss, tt and ff against those clocks (worst stripe output hold 0.309 ns at ff), and sign-off's own run with the new constraints passes. The integration notes give the delay that the chip must add at ``clk`` to balance the block with its neighbours.
     - ``make port-timing``, every stream port at ss, tt and ff against the neighbours' clocks, in the run record "Port timing against the neighbours".
   * - S3
     - A core reset between the two beats of a segment leaves the host holding the second beat, which fetch then pairs with the next first beat, so segments shift and a tlast on a first beat never ends the frame.
     - serious
     - Fixed. Fetch takes a beat's place in its segment from ``tkeep`` (0xFF first, 0x0F second), so the host goes on sending after a core reset. A second beat with no first beat held is discarded and counted in ``DROPPED_BEATS``, and its ``tlast`` still ends an open frame. A beat with any other ``tkeep`` is discarded and counted, and a held first beat stays. The interface states what of a frame cut by a core reset is lost and what is drawn.
     - ``core_reset``: core resets in mid-intake between the two beats of a segment, between two segments and before the last second beat of a frame. The waiting beat must be taken at the first edge with ``s_axis_tready`` high, the rest of the frame and the next frame are checked against the model, and ``DROPPED_BEATS`` and ``SEGMENTS`` are read back. ``smoke`` and ``random`` send beats that fetch must discard.
   * - S4
     - A core reset after the core has written a correction and before its acknowledge reaches the node makes the node report not accepted for a write that landed.
     - moderate
     - Already stated in the interface: status 0x02 after a core reset can follow a correction write that landed, and the host reads the pair back. A separate status for an unknown outcome is not built.
     - ``core_reset`` (reset right after a write's acknowledge, then a read-back).

Changes after release 1.0
-------------------------

Each RTL change of release 1.1 was read by a reviewer who had only the specification, the interface description and the change itself, and who worked cases through it cycle by cycle by hand.
The cases without a fault are named in the last column with the test that covers them.

.. list-table::
   :header-rows: 1
   :widths: 5 30 10 30 25

   * - Item
     - Failing case
     - Severity
     - Fix or status
     - Covered by
   * - C1
     - Drain output buffer (the port register replaced by two entries, so that ``m_axis_tready`` reaches three flops). The specification said that the stripe stream's outputs pass a 2:1 multiplexer, but ``m_axis_tvalid`` is the OR of two valid flags. No fault in the RTL: the six-cycle lead, back-to-back beats, a stall and a restart with the buffer and FIFO full, ready toggling every cycle, a stripe behind the stripe before, reset in mid-traffic and the first cycle after it, the gated clock and scan all worked through as stated.
     - minor
     - Fixed in the specification and interface description. They also say now that ``m_axis_tdata`` and ``m_axis_tuser`` hold no defined value while ``m_axis_tvalid`` is low (release 1.0 drove zeros after reset, and held the last beat after a stripe).
     - The whole bench (stripe stream against the model, six-cycle lead checks, back-pressure in ``stalls`` and ``random``), the buffer assertions in the module (never loaded full, never taken empty, FIFO never written full). The output path from the read pointer through its select tree to the port is timed by ``make port-timing`` on the release 1.1 layout.
   * - C2
     - Dispatch registers the engines' and the accumulator's idle flags. An engine loaded in cycle t reads idle through t + 1, so one quiet cycle can appear that was not there before. No fault: the next cycle is never quiet, and a stripe is drawn only in the fourth quiet cycle in a row. The last span into the accumulator, forwarding, a carried stroke, a frame of one stripe, back-pressure and a core reset in mid-render were worked through too.
     - none
     - No change. A stripe is drawn five cycles after the last busy cycle instead of four (specification, section Dispatch). The new flags have no reset; nothing reads them before the 512-cycle coverage sweep ends.
     - The whole bench (every frame against the model), ``core_reset`` (resets in mid-render), and the accumulator's assertion that the coverage buffer changes only while its pipelines are idle.
   * - C3
     - Stroke setup in 17 slots with one divide step a cycle (latency 22 to 34 cycles, rate unchanged) and the far endpoint rebuilt in slot 14. The new text said that no path in setup chains two full-width subtractions, but three paths of release 1.0 still chain two carry chains (the differences and their magnitude in slot 0, the bottom row's sum and compare in slot 15, the centre's sum and range compare in slot 16). No fault in the arithmetic or control: the quotient widths and remainders of the three dividers, hw's saturation, the slope's rounding toward minus infinity, the first root bits, the endpoint rebuild at extreme coordinates, a stall, back-to-back segments, a gap, a core reset in mid-pipeline and the idle flag were worked through, the arithmetic also against a model of the step schedule on 342,352 cases.
     - minor
     - Fixed in the specification: no path chains two divider steps or two root bits, and the pipeline table lists the rebuild in slot 14.
     - The whole bench (every entry through the model, ``edges`` for extreme coordinates, ``stalls`` and ``random`` for back-pressure, ``core_reset``), and the stage-margin report of the release 1.1 layout for the paths of setup.

ECO 1
-----

The change of ECO 1 (segment bit 84, ``no_die``) was read by a reviewer who had only the specification with its ECO 1 section, the interface description and the RTL change.
The reviewer worked the cases through the change cycle by cycle by hand and compared the patched fetch with release 1.2's in a simulation of their own (400,000 cycles, one seed for each mode, four faults planted in the new lines and all caught).
The timing of the new paths, the ECO layout, scan and the project's testbench were outside that reading.

.. list-table::
   :header-rows: 1
   :widths: 5 30 10 30 25

   * - Item
     - Failing case
     - Severity
     - Fix or status
     - Covered by
   * - E1
     - ``no_die`` through fetch. No fault in the RTL: bit 84 enters ``held_high`` on the same push as ``die_end`` and moves to ``pair_no_die``, ``move_no_die`` and ``done_no_die`` under the enables of the fields it travels with. With issues two cycles apart, the arrived endpoint is taken from ``move_x`` and ``move_y`` on the edge where the next segment reloads them, and the non-blocking load takes the right one. Both held entries full with different flags, a first beat replaced in place, discarded beats, an end-alone entry, segments past 512, ``die_end`` at 0 and 1, coordinates of -32768 and 32767 and a ring write to the die's pair were worked through. After a core reset ``out_push`` needs ``stage_valid[5]``, so the new registers without reset are written before they are read.
     - none
     - No change
     - ``no_die``: extreme corrections on the dies it names, bit 84 mixed in mid-traffic at full rate with stalls, both ``die_end`` values at extreme coordinates, bits 95:85 random, replaced and lone beats, a pair rewrite during the fetch, the first segment after a core reset, a frame of 530 segments. Every frame against the model.
   * - E2
     - ``no_die`` at 0 against release 1.2. No fault: the move is the same expression as before, and issue, grant, the correction read, ``s_axis_tready``, ``frame_end``, the segment count and the overflow pulse never read bit 84.
     - none
     - No change
     - The register comparison of the frozen netlist with the patched RTL's synthesis (every register's next state equal with the new registers at 0) and the equivalence checks of sign-off's ECO 1 run. The bench's timing checks (first beat, ready lead, drain length) in every run.
   * - E3
     - The specification said that binning and drawing see no difference, but a ``no_die`` segment on a die with a correction gets other endpoints than in release 1.2, so it may bin, draw or drop differently.
     - minor
     - Fixed in the specification: the timing of every unit is unchanged, and only the endpoints of a ``no_die`` segment differ.
     - ``no_die`` (endpoints against the model)
   * - E4
     - Release 1.2 never asked the host to write bit 84 as 0, and ``ID`` is the same in both builds, so a host cannot tell which release it drives.
     - minor
     - Fixed in the specification and the interface description: bit 84 is written as 0 unless ``no_die`` is meant, and a host that may drive release 1.2 parts keeps a zero-correction die for such traces.
     - Documents only
   * - E5
     - The 37 new flip-flops lengthen a scan chain, which the text did not name.
     - minor
     - Fixed: the integration notes give the new chain lengths.
     - ``make scan_flush`` on ECO 1's final netlist, with its own chain table
   * - E6
     - The patched RTL file began with two comment lines, against the team's one.
     - minor
     - Fixed in the patch.
     - None
