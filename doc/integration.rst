Integration notes
=================

The trace renderer is handed over as a hard block with its abstract, timing models, parasitics and netlist.
These notes give what the chip level needs to place it, feed it, clock it and time it.
The figures come from the layout run that the README names.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - File after ``make views``
     - Note
   * - Layout
     - ``build/layout/final.gds``
     - Kit cells and SRAMs merged, pin shapes on datatypes 16 and 20
   * - Abstract
     - ``build/layout/trace_renderer.lef``
     - Pins on met2 and met3, supply pins on met5, obstructions on met1 to met4
   * - Timing models
     - ``build/layout/trace_renderer_ss_100C_1v60.lib``, ``..._ff_n40C_1v95.lib``
     - Each written in a session with its corner alone, from constraints without driving cells
   * - Netlist
     - ``build/layout/final.v``
     - With scan chains stitched
   * - Parasitics
     - ``build/layout/trace_renderer_ss_100C_1v60.spef``, ``..._ff_n40C_1v95.spef``
     - From the kit's extraction rules, maximum and minimum
   * - Constraints
     - ``constraints/trace_renderer.sdc``
     - One file for both modes, chosen by ``SIGNOFF_MODE`` (``func`` or ``shift``)

Outline and pins
----------------

The block is a rectangle of about 2.36 by 1.48 mm, with the core 5 um inside the die edge.
Every signal pin lies on the edge given in the interface description, on met3 (west and east) or met2 (south).

- The segment stream enters on the west edge, level with the channel between the list row and the middle row, where fetch sits.
- The stripe stream leaves on the east edge, level with the channel between the two coverage buffers, where the drain sits.
- Ring, clocks, resets and test pins are on the south edge, with ``clk`` at the south centre.

Host fetch abuts the west edge, so the segment stream's 5.3 ns outside the block is a short route.
The formatter sits across the die, and the stripe stream's 6.7 ns outside the block must cover that route and its repeaters.

Power
-----

The block's supply pins are its met5 straps, ``VPWR`` and ``VGND``, 1.6 um wide on a 27.2 um pitch in each net's pattern, starting 13.6 um above the core's lower edge.
They cross the whole block, SRAMs included, so the chip's met5 grid joins them by continuing on the same pitch.
The SRAMs take their supplies ``vccd1`` and ``vssd1`` from the same nets.

The block's own static IR drop is held to 2% per rail with every SRAM taken at 6 mW, fed at the met5 straps.
The chip's drop from its bumps to those straps adds to it, so the chip budget must leave the block its 2%.

Clock
-----

``clk`` drives a tree built inside the block.
The host fetch and formatter blocks hang 3.5 ns trees off the same root, so the block's insertion delay is held to 3.5 ns at the slow corner and its skew to 0.6 ns.
The tree is a hand-placed spine from the pin along the south channel and up both inner vertical channels to 42 taps, and the measured insertion meets the limit: the mean arrival at the block's registers is 2.78 ns at ss (1.57 ns at tt, 1.06 ns at ff), the latest 3.09 ns on the flow's extraction, with 0.34 ns of skew.
The timing models carry the measured insertion, so the chip level balances against them.
Note that the port budgets count from the block's mean arrival. A host fetch block whose tree takes the full 3.5 ns launches about 0.7 ns after that reference at ss, so setup into the segment-stream input registers has that much less time than the block's constraints give it, and a neighbour clocked earlier than the block is not checked for hold. The chip level must time those ports with the neighbours' latencies.

``ring_clk`` is asynchronous to ``clk`` and has its own small tree.
Only the ring ports and the handshake's synchronizers use it.

Resets and test
---------------

``rst_n`` and ``ring_rst_n`` are asynchronous, active low, and each is released inside the block through a two-stage synchronizer.
``test_mode`` bypasses both synchronizers and must be low in functional operation.
Scan uses ``scan_en`` and eight chains on ``clk`` (``scan_in[7:0]`` to ``scan_out[7:0]``) and one on ``ring_clk`` (bit 8), shifted at 20 MHz.
The SRAMs' chip selects are off while ``scan_en`` is high.
After scan, the correction table must be written again, and the coverage buffers are cleared by the sweep that follows the next core reset.
