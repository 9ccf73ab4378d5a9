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
Host fetch and the formatter hang 3.5 ns trees off the same root, so the block's insertion delay is held to 3.5 ns at the slow corner and its skew to 0.6 ns.
The tree is a hand-placed spine from the pin along the south channel and up both inner vertical channels to 42 taps.

We measure it with ``make clock-signoff`` on the parasitics that sign-off reads, which ``scripts/extract_rc.tcl`` extracts from the final DEF at each corner.
The figures are the late arrivals of the rising edge, derates included, at all 8,127 sinks (8,109 register clock pins and the 18 SRAM clock pins).
The target fails when the latest exceeds 3.5 ns at ss or the skew exceeds 0.6 ns at any corner.

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest (ns)
     - Mean (ns)
     - Latest (ns)
     - Skew (ns)
   * - ss_100C_1v60
     - 2.713
     - 2.923
     - 3.050
     - 0.338
   * - tt_025C_1v80
     - 1.540
     - 1.650
     - 1.747
     - 0.208
   * - ff_n40C_1v95
     - 1.022
     - 1.108
     - 1.186
     - 0.164

The 86 clock gates are left out of the skew, because each gate's clock pin lies inside the tree, ahead of the gate's own tree (1.56 to 2.43 ns at ss).
Sign-off's mean arrival, midway between early and late, is 2.78 ns at ss, 1.57 ns at tt and 1.06 ns at ff.
The timing models carry the measured insertion.

``ring_clk`` is asynchronous to ``clk`` and has its own small tree.
Only the ring ports and the handshake's synchronizers use it.

Port timing
-----------

The stream ports are registered at the boundary.
Their budgets are the specification's, 5.3 ns outside the block on the segment stream and 6.7 ns on the stripe stream, in both directions.
Sign-off counts them from the block's mean clock arrival, but the neighbours' port registers sit at the ends of their own 3.5 ns trees.
The block's insertion at its 148 stream port registers is given below, with the earliest arrival under the early derate, the latest under the late derate and the mean midway.

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest (ns)
     - Mean (ns)
     - Latest (ns)
     - Delay to add at ``clk`` (ns)
   * - ss_100C_1v60
     - 2.511
     - 2.782
     - 3.038
     - 0.72
   * - tt_025C_1v80
     - 1.423
     - 1.577
     - 1.747
     - 0.40, estimate
   * - ff_n40C_1v95
     - 0.949
     - 1.061
     - 1.185
     - 0.27, estimate

The last column is the delay that the chip must add at the block's ``clk`` pin so that the block's port registers are clocked with the neighbours', that is the neighbours' latency less the mean above.
A chain of the kit's clock buffers scales across corners as the block's own tree does, so one chain gives all three figures.

We take the neighbours' port registers at 3.5 ns at ss as their latest arrival, and at 3.17 ns (3.5 x 0.95 / 1.05) as their earliest.
At tt and ff the neighbours' latency is an estimate, the ss figure scaled as the block's own mean arrival scales, which gives 1.98 and 1.33 ns as the latest.

Until the chip adds that delay, the neighbours launch and capture later than the block.
The constraints therefore add an offset to the maximum delay of each stream input, and give each stream output a minimum delay of minus the offset, so that the block's outputs hold until the later neighbour has captured them.
The offset is the neighbours' latest arrival less the block's mean arrival under the early derate (0.95), because a hold check at an output reads the reference register at its early arrival.

.. list-table::
   :header-rows: 1

   * - Corner
     - Neighbours' latest (ns)
     - Block mean (ns)
     - Offset (ns)
   * - ss_100C_1v60
     - 3.50
     - 2.784
     - 0.86
   * - tt_025C_1v80
     - 1.98
     - 1.571
     - 0.49
   * - ff_n40C_1v95
     - 1.33
     - 1.055
     - 0.33

No credit is taken the other way, so inputs keep a minimum delay of 0 and outputs their full maximum delay.
In sign-off each corner is timed in its own session and takes its own offset.
The flow times both corners in one session, so it takes the ss offset for input setup and the ff offset for output hold.

Once the chip adds the balancing delay, a neighbour's port registers can still be clocked ahead of the block's mean by the neighbour's own skew, which the specification does not give.
The block holds its stream inputs against a neighbour that is early by up to its input hold slack against the mean: 0.70 ns at ss, 0.28 ns at tt and 0.15 ns at ff on the current layout.
The chip must keep the neighbours' port registers within those figures.

``make port-timing`` times every stream port at ss, tt and ff against virtual clocks that carry the neighbours' latency, with the specification's budgets and minimum delays of 0, beside the constraints' own budgets.
``s_axis_tkeep`` is unread and has no path.
The target fails on a negative slack, a port without a path or a missing section of a report.

Resets and test
---------------

``rst_n`` and ``ring_rst_n`` are asynchronous, active low, and each is released inside the block through a two-stage synchronizer.
``test_mode`` bypasses both synchronizers and must be low in functional operation.
Scan uses ``scan_en`` and eight chains on ``clk`` (``scan_in[7:0]`` to ``scan_out[7:0]``) and one on ``ring_clk`` (bit 8), shifted at 20 MHz.
The SRAMs' chip selects are off while ``scan_en`` is high.
After scan, the correction table must be written again, and the coverage buffers are cleared by the sweep that follows the next core reset.
