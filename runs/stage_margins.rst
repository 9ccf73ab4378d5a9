Stage margins
=============

The specification asks each of placement, clock tree and global route to carry a setup margin at or above the 95th percentile of the slack that it loses by sign-off's extraction.
We first measured that loss on endpoints chosen by their final slack, which picks the ones that lost most.
The loss is now counted on the 200 worst setup endpoints of each stage, as the stage itself sees them, as the stage's own slack less the slack on OpenROAD's extraction of the final layout (the parasitics that sign-off reads) at ss in the functional mode (``scripts/stage_margins.py``, rule stated in Flow library, section Stage margins).
Each endpoint report now carries the arrival at the path's first pin and at the endpoint, so that a loss splits into a clock part (capture less launch latency) and a data part (cells and wires).

Both choices on the signed-off layout of commit ``446de25`` (flow's margins all 0):

.. list-table::
   :header-rows: 1

   * - Stage
     - 95th percentile, 200 worst at the stage (ns)
     - 95th percentile, endpoints within 1 ns of the worst extracted slack (ns)
   * - Placement
     - 1.54
     - 2.40
   * - Clock tree
     - 1.79
     - 2.49
   * - Global route
     - 0.36
     - 1.35

Causes
------

The 20 worst losses of each stage were split by the report.
On ``446de25`` the placement and clock-tree losses were almost all data: 1.50 and 1.90 ns of data against 0.16 and 0.02 ns of clock on average over the 20.
They sit on the long arithmetic chains of setup (``u_setup.s7_vw_remainder``, 86 pins a path) and on engine 3's edge registers.
The same paths lost only 0.07 ns between the global-route estimate and extraction, so the loss arises before global route: placement estimates run straight through the SRAMs and the crowded channels, where the global routes of the same placement go round them.
Clock (ideal clocks before the tree, SRAM clock pins on the taps, gate copies, balancing cells) took at most 0.3 ns of any of these, and no SRAM endpoint or startpoint was among them, so the SRAMs' typical-only view is no cause here.

In the release layout the worst losses after placement and clock tree are the 64 drain output registers that ``m_axis_tready`` enables (1.5 to 1.85 ns each, 1.35 to 1.6 ns of it data).
Their paths gain 4 to 10 pins after global route: slew buffers on the ready's tree, which reaches across the east end of channel 2-3, and hold padding at ff.
The global-route stage's loss (0.93 ns) is the same tree.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Margins place / tree / global route (ns)
     - 95th percentile loss (ns)
     - Overflow
     - Outcome
   * - ``446de25``
     - signed-off layout
     - 0 / 0 / 0
     - 1.54 / 1.79 / 0.36
     - 2,575
     - SIGNOFF PASS
   * - r1
     - placement and clock tree repair on global routes of their own
     - 0 / 0 / 0
     - not measured
     - 8,270
     - stopped in detailed routing (18,000 violations after three passes)
   * - r2
     - as r1, margins in force
     - 0.5 / 0.45 / 0.4
     - 0.65 / 0.55 / 0.39 (on the ECO stage's layout)
     - 5,581
     - routed with no violation; the limits stage then went from 76 to 270 pins over a limit and setup to -6.97 ns
   * - r3
     - as r2, margins at the measured figures, layer RC on OpenROAD's extraction
     - 0.7 / 0.6 / 0.45
     - not measured
     - 6,496
     - routed with no violation; the ECO stage left 1,430 pins over a limit, stopped
   * - base
     - placement estimates again, layer RC on OpenROAD's extraction
     - 0 / 0 / 0
     - not measured
     - 2,013
     - 2 SRAM outputs over their load limit after the limits stage
   * - base_g, release settings
     - as base, global-route margin
     - 0 / 0 / 0.45
     - 1.54 / 1.48 / 0.93
     - 2,054
     - no pin over a limit, +0.30 ns setup on sign-off's parasitics

Repair on global routes from placement on cut the placement and clock-tree losses to 0.65 and 0.55 ns, as expected.
It also took every path up to the margin on realistic wires from the first stage on, which upsized about 1,850 cells at placement alone, and the global-route overflow rose two to three times.
With that congestion the detailed routes ran round the channels, the routed block's repair left hundreds of pins over their slew limit, and each limits round then made it worse.
So the release settings keep placement estimates and no margin in placement and clock tree, and a margin of 0.45 ns in global route, whose estimates are close to extraction.
The placement and clock-tree margins therefore miss the specification's rule, and the item stays in the pending list with the figures of the release run.

What we would try next: a register slice on ``m_axis_tready`` in the drain, so that the port drives one flop and the 64-load tree is timed from a register (an RTL change with its own review case), then repair on global routes at placement alone, with the clock tree on placement estimates.
