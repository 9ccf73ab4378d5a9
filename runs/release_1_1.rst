Release 1.1
===========

Release 1.0 signed off with three of the specification's targets open, and the stage margins were the one that the next blocks inherit.
Its placement and clock-tree stages carried no margin, and their 200 worst endpoints lost 1.54 and 1.48 ns (95th percentile) by sign-off's extraction.
Release 1.1 puts every margin in force at or above its measured loss, with the RTL, estimates and synthesis aim that make that affordable.
Runs are named as in the run table (runs/README.rst); each used ``THREADS=6`` unless said otherwise.

Reference run
-------------

Run ``ref`` rebuilt release 1.0 with margins at its measured losses (1.6, 1.5 and 0.95 ns) and nothing else changed.
Each stage met its margin, and repair at placement was broad:

.. list-table::
   :header-rows: 1

   * - Stage
     - Margin (ns)
     - Worst slack after repair (ns)
     - Endpoints under the margin
     - Cells resized
     - Buffers added / removed
     - 95th-percentile loss on the final layout (ns)
   * - Placement
     - 1.6
     - 2.26
     - 111
     - 10,492
     - 1,465 / 1,476
     - 1.53
   * - Clock tree
     - 1.5
     - 2.17
     - 0
     - 3,396
     - 1,707 / 1,926
     - 1.67
   * - Global route
     - 0.95
     - 1.19
     - 5
     - 6,334
     - 391 / 125
     - 0.56

Overflow rose from 2,054 to 2,398 gcell edges, and the final setup slack on OpenROAD's extraction from +0.30 to +0.52 ns.
Every endpoint reached its margin, so no path was beyond repair, but the losses did not shrink: the clock tree's grew past its margin.
The largest losses of placement and the clock tree were the divider steps of stroke setup (``s6_hw_remainder``, ``s5_slope_remainder``, up to 86 pins), its squares (``s1_square_x``) and the stripe outputs behind ``m_axis_tready``, 1.5 to 2.1 ns each, almost all of it in the data path.

Estimates
---------

``make placement-estimate`` estimated the release 1.0 layout's own placement and netlist and set it against extraction of its detailed routes (Flow library, section Placement estimates).
Routes ran 7% longer than the pins' half perimeter, and 19% round a macro, but the estimate priced a micron of wire at 1/1.54 of its extracted capacitance and 1/1.34 of its resistance, because the layer values are fitted to the longer global routes.
With those two factors on the estimate's signal wires, the 200 worst endpoints of that layout lost 0.13 ns at the 95th percentile instead of 0.89 ns, and none lay more than 0.6 ns from extraction instead of 37.
A refit of the global-route layer values on the same layout (both at 0.9) centred the global-route estimate: mean difference -0.02 ns instead of +0.15 ns, two endpoints outside 0.6 ns instead of 17.

With the factors in the estimate but the release 1.0 RTL (run ``r11a``), overflow rose to 3,442 and the limits stage diverged (103 pins over a limit, then 320), so that run was stopped.
The placer is timing driven, and with realistic wires it pulls more nets together.
Run ``b11d`` left the placer on the plain estimate and used the factors from repair on: overflow 2,368 against 2,989 for ``b11c`` with the same RTL, but placement then repaired 16,708 cells and added 5,718 buffers to reach its margin, against 8,014 and 33 with the factors in the placer, and the clock tree's loss was 1.89 ns against 1.37 ns.
The release keeps the factors in the placer, so that placement's repair stays confined.

RTL
---

Three changes, each with its case in the design review (C1 to C3) and the whole bench, coverage and mutants passing in both simulators:

- The drain's stripe outputs come from a two-entry buffer, and ``m_axis_tready`` reaches three flops instead of 79. The paths from it were the largest losses of placement and the clock tree in release 1.0 (1.5 to 1.85 ns each, 64 of the 200 worst).
- Dispatch registers the engines' and the accumulator's idle flags, which took the release's worst path (``g_engine[2].span_count`` to ``u_dispatch.drain_stripe``) out of one cycle. A stripe is drawn one cycle later.
- Stroke setup does one divide step and one root bit a cycle, in 17 slots instead of 11 (latency 22 to 34 cycles). Its deepest paths fell from 86 to about 50 pins. It added 645 flops and 17% to the unit's area.

Synthesis aim
-------------

Synthesis trades spare time for area, so its aim decides how much placement repairs.
On the new RTL, an aim of 1.20 met placement's margin of 1.1 ns with no repair there and one endpoint each at the clock tree and global route, for 722 cells fewer than at 1.30 (runs ``g2`` and ``g1``).
At 1.15 (run ``b11f``, before the setup change) global route repaired 3,184 cells and the final slack fell from +0.96 to +0.31 ns, so the aim is 1.20 (Flow library, section Synthesis aim).

Outline and routed repair
-------------------------

The new cell area (5% more than at RTL freeze) took the die of runs ``g1`` and ``g2`` to 3,553,600 and 3,544,400 um2, over the outline goal of 3,540,000 um2 that sign-off checks.
Every smaller core we tried left pins over their slew limit after routing, where ``g1`` and ``g2`` had none:

.. list-table::
   :header-rows: 1

   * - Run
     - Core (um), utilization at first placement
     - Horizontal channels 1-2 / 2-3 (um)
     - Overflow
     - Pins over a limit after the limits stage
   * - ``g2``
     - 2368.54 x 1479.68, 44.9%
     - 87.16 / 87.16
     - 2,046
     - 0
   * - ``i1``, ``i2``
     - 2365.32 x 1476.96, 45.5%
     - 80.26 / 87.16
     - 2,148, 2,715
     - 30; 447, and the stage stopped on a buffer without pin access
   * - ``k1``, ``k2``, ``m2``
     - 2368.54 x 1479.68 moved 2.72 um south (4 um from die to core), 45.0%
     - 87.16 / 80.26
     - 1,927, 2,183, 2,661
     - 619, 190, 24
   * - ``q1``, ``q2``
     - 2362.56 x 1479.68, 45.3%
     - 87.16 / 87.16
     - 3,470, 3,554
     - 194, not finished

The routed block's repair (ECO stage) found 200 to 570 slews over the limit on extracted wires in every run.
Where it converged, three or four rounds took them to none.
Where it did not, its repeaters, put where the wires had gone round, cost up to 3 ns of setup, the rounds were taken back, and the limits stage, which only resizes drivers, made the rest worse round by round (30, 98, 162 pins in ``i1``).
Most misses were on chains of those repeaters and in stroke setup and the span engines.
We first took the channels for the cause, since ``i1``, ``k1`` and ``m2`` each had one at 80.26 um, but ``q1`` and ``q2`` kept both at 87.16 um and failed too, so which layouts converge is not explained by one figure of the floorplan.
Four changes to the repair did not make a failing layout pass:

- a 30% slew margin at global route (``m1``): 664 slews repaired there with 945 buffers and overflow 2,912, and still 335 slews after routing;
- twelve rounds of routed repair instead of six (``n2``): the same 24 pins as ``m2``;
- routed repair with no slew margin (``n1``): 11 slews on the router's extraction and 101 on OpenROAD's;
- OpenROAD's own repair in place of the router's, one round on its extraction (``r1`` on ``q1``, ``r2`` on ``m2``): ``r1`` ended at -5.84 ns of setup with 329 pins over, while on ``r2`` the limits stage took 69 pins to 24, 8 and 4 in three rounds.

So the release keeps the core of ``g2`` and meets the outline by bringing the north and east die edges to 3.5 um from the core (3,538,580 um2), which leaves every cell, macro and strap where it was.
The limits stage may now take six rounds, since ``r2`` was still converging after three, and a round whose detailed routing stops keeps the best round before it (``i2`` and ``n1`` stopped there).

Margins in force
----------------

.. list-table::
   :header-rows: 1

   * - Run
     - Margins (ns)
     - 95th-percentile loss (ns)
     - Endpoints under the margin at each stage
     - Overflow
     - Final slack (ns)
   * - ``ref``
     - 1.6 / 1.5 / 0.95
     - 1.53 / 1.67 / 0.56
     - 111 / 0 / 5
     - 2,398
     - +0.52
   * - ``b11c``
     - 0.8 / 0.8 / 0.6
     - 1.06 / 1.37 / 1.14
     - 0 / 6 / 0
     - 2,989
     - +0.96
   * - ``g1`` (aim 1.30)
     - 1.1 / 1.4 / 1.2
     - 1.46 / 0.88 / 0.13
     - 0 / 0 / 0
     - 2,306
     - +0.35
   * - ``g2`` (aim 1.20)
     - 1.1 / 1.4 / 1.2
     - 1.37 / 0.73 / 0.71
     - 0 / 1 / 1
     - 2,046
     - +0.32

Final slack is the worst setup slack on OpenROAD's extraction at ss in the functional mode.
