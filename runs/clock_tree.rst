Core clock tree
===============

The core clock must reach 8,127 sinks (registers and SRAM clock pins) from the south-centre pin within 3.5 ns at the slow corner, with at most 0.6 ns of skew.
The plan estimated 3.0 to 3.15 ns for a spine along the south channel with a trunk up each inner vertical channel.
We measured the tree builder's own tree first, as the plan asks, and it missed the limit by about 1 ns.
The planned spine, built next, meets it.

The builder's tree
------------------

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

Why the builder's tree was late
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first trees were sized on wire estimates about half of what extraction later found.
The root net was estimated at 0.086 pF and extracted at 0.181 pF, and the first buffer behind a clock gate at 0.174 against 0.350 pF.
The builder prices trunk nets by their routing layers and not by the clock wire values, so the fitted clock values did not reach it, and only raising the layer capacitance while the tree is built made the estimate and the extraction agree on skew.

With loads sized to extraction, the tree is 15 to 18 levels deep.
A trace of the latest sink shows nine levels of fanout two or three from the root to the unit's clock gate, a run of balancing buffers in front of the gate, the gate itself, and four more levels behind it.
The nine clock gates each add a stage, and the builder delays the ungated branches to match the deepest gated one.

The double-width trunk rule cost 0.25 ns of insertion and 0.35 ns of setup at extraction, and was dropped.

Planned spine
-------------

The builder's tree was deep because each of the nine clock gates sat somewhere in the middle of its unit and drove a tree across the whole core, and these gated units are spread.
The setup unit's gate drove 2,033 registers from x = 5 to 1,113 um and y = 301 to 1,474 um, and each engine's gate 640 registers over about 1 mm in each direction.
About 72% of the 8,127 sinks sit behind a gate.

The tree is now built to the plan, by ``flow/clock_spine.tcl`` in the clock-tree stage.

* A root buffer (clkbuf_16) stands at the clock pin in the south channel and drives one inverter (clkinv_16) at the foot of each inner vertical channel.
* Each trunk inverter drives an inverter for each row channel on its side, at the channel's crossing with the vertical channel (south, 2-3, 1-2, north).
* Each branch inverter drives the taps of its side of its channel and of the vertical channel next to it, 42 taps in all, two in each vertical channel between rows and three to four along each row channel on each side.
* Every register and SRAM clock pin goes to the nearest tap in its own channel. Each tap buffer drives the free registers of its region, and every clock gate is copied to each tap that has its registers (86 copies of the 9 gates), so no gated branch crosses the core behind its gate. The copies take the enable and test inputs of their gate, and sign-off's equivalence check passes on them.
* Root, trunk and branch nets get double width and spacing on met3 and met4.
* The tree builder builds only the trees below the taps and gate copies, which are 1 to 6 levels deep. ``flow/clock_balance.tcl`` then puts clkbuf_2 and clkdlybuf4s15_1 cells in front of the early trees until every tree ends within 0.12 ns of the latest, on the tree stage's doubled wire capacitance.

A first balancing pass that picked the delay cell nearest the gap chased its own target (3.8 to 5.2 ns in four rounds), because a slow delay cell also slows the edge into the tap behind it.
The target is now fixed at the latest tree before balancing, and a cell may take at most three quarters of a tree's gap.
Buffers at root and trunk gave 2.87 ns at the tree stage, and inverters for trunk and branch took 0.32 ns off that.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree stage (ns)
     - Global route (ns)
     - Extracted (ns)
     - Skew extracted (ns)
   * - Builder's tree, current layout of the last sign-off
     - 3.51
     - 4.01
     - 4.51
     - 0.29
   * - Spine with buffers, not balanced
     - 2.87 (skew 1.03)
     - not routed
     - not routed
     - not routed
   * - Spine with inverter trunks, balanced
     - 2.55
     - 2.99
     - 3.27
     - 0.33
   * - Same, on the placement of the second congestion pass
     - 2.56
     - 2.89
     - 3.22
     - 0.33
   * - North branch cells beside those of channel 1-2 (signed-off layout)
     - 2.45
     - 2.77
     - 3.09
     - 0.34

Figures of the last two rows come from the flow's own extraction with the kit's maximum rules, through ``scripts/clock_report.tcl``.
The clock pin's driving cell and the 5% late derate are included.
About 1.2 ns of the insertion lies in the spine (root 0.54, trunk 0.50 to 0.57 and branch 0.50 to 0.56 ns, extracted), since the double-width nets load root and trunk with 0.27 and 0.44 pF.

Open
----

Insertion and skew meet their limits on the flow's extraction.
Hold and setup are repaired behind the new tree in the usual stages.
The plan's estimate of 3.0 to 3.15 ns was close to what the spine reached.

On sign-off's parasitics
------------------------

The figures above come from the flow's own extraction, which reads up to 11% less wire capacitance a micron than OpenROAD's, which sign-off reads.
``make clock-signoff`` measures the core clock on OpenROAD's extraction of the final layout at each corner, over every sink: 8,127 register clock pins and the 18 SRAM clock pins.
The 60 clock gates (9 gates and 51 copies in the release layout, whose spine has 40 taps) are reported apart, because each gate's clock pin lies inside the tree ahead of its own tree.

.. list-table:: Release layout, commit ``a5a9fee``
   :header-rows: 1

   * - Corner
     - Earliest (ns)
     - Mean (ns)
     - Latest (ns)
     - Skew (ns)
     - SRAM clock pins, mean (ns)
   * - ss_100C_1v60
     - 2.720
     - 2.891
     - 3.001
     - 0.281
     - 2.879
   * - tt_025C_1v80
     - 1.521
     - 1.633
     - 1.703
     - 0.182
     - 1.625
   * - ff_n40C_1v95
     - 1.016
     - 1.102
     - 1.155
     - 0.139
     - 1.094

Insertion (3.001 ns) and skew (0.281 ns) meet the specification's 3.5 and 0.6 ns at ss on the parasitics that sign-off reads.
The flow's own figures for the same layout were 3.050 and 0.321 ns.
