Core clock tree
===============

The core clock must reach 8,127 sinks (registers and SRAM clock pins) from the south-centre pin within 3.5 ns at the slow corner, with at most 0.6 ns of skew.
The plan estimated 3.0 to 3.15 ns for a spine along the south channel with a trunk up each inner vertical channel.
We measured the tree builder's own tree first, as the plan asks, and it has not reached the limit.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Insertion at the tree stage (ns)
     - Insertion extracted (ns)
     - Skew extracted (ns)
   * - cts 1
     - Kit clock buffers only
     - 4.34
     - not routed
     - not routed
   * - cts 2
     - Clock inverters join the tree cells
     - 3.05
     - not routed
     - not routed
   * - real3
     - Double-width, double-spacing trunks
     - 3.12
     - 4.84
     - 0.91
   * - real4
     - Trunks at single width
     - 3.12
     - 4.59
     - 0.88
   * - layout run 1
     - Clock wire values fitted to real4's extraction
     - 3.24
     - 4.87
     - 0.97
   * - layout run 6
     - Layer capacitance doubled while the tree is built
     - 3.65
     - 4.65
     - 0.38
   * - synthesis at 1.30, run 1
     - Faster netlist, port buffers
     - 4.00
     - 4.75
     - 0.31
   * - leaf clusters of 40 within 150 um
     - One or two levels fewer
     - 3.51
     - 4.49
     - 0.43
   * - current layout
     - SET_B reached on met1 only
     - 3.51
     - 4.51
     - 0.29

Cause
-----

The first trees were sized on wire estimates about half of what extraction later found.
The root net was estimated at 0.086 pF and extracted at 0.181 pF, and the first buffer behind a clock gate at 0.174 against 0.350 pF.
The builder prices trunk nets by their routing layers and not by the clock wire values, so the fitted clock values did not reach it, and only raising the layer capacitance while the tree is built made the estimate and the extraction agree on skew.

With loads sized to extraction, the tree is 15 to 18 levels deep.
A trace of the latest sink shows nine levels of fanout two or three from the root to the unit's clock gate, a run of balancing buffers in front of the gate, the gate itself, and four more levels behind it.
The nine clock gates each add a stage, and the builder delays the ungated branches to match the deepest gated one.

The double-width trunk rule cost 0.25 ns of insertion and 0.35 ns of setup at extraction, and was dropped.

Open
----

Insertion stays about 1 ns over the limit.
Leaf clusters of 40 sinks within 150 um took the stage estimate from 4.00 to 3.51 ns and the extracted figure from 4.75 to 4.49 ns.
On the same placement, clusters of 64 within 220 um gave 4.15 ns at the stage, 80 within 300 um 3.86 ns, and a buffer distance of 300 um 5.39 ns, so none of them was kept.
About 1 ns still separates the stage's estimate from extraction.
The planned spine is not built yet, and it is the next change: big buffers along the south channel to the two inner vertical channels, with the builder below their taps and the gated branches balanced by hand.
The skew limit is met, and hold passes at every corner.
