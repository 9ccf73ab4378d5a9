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

The smallest change to ``g2`` that meets the outline moves no cell of the core: the north edge, which has no pins, 3 um from the core (3,539,640 um2).
It did not give ``g2`` back: with it alone (``t3``) placement came out differently and overflow rose to 4,175, and with the north and east edges at 3.5 um (``s1``, ``s2``) to 3,632 and 3,161.
In those runs the vertical channels between the list macros held 370 to 750 overflowing edges each, against about 200 in ``g2`` and 120 to 150 in release 1.0, the most variable region of every congestion report, so they are capped at 60% during global placement (``list_channel_density``).

.. list-table::
   :header-rows: 1

   * - Run
     - List channels
     - Margins (ns)
     - Overflow (list channels)
     - Slews after the routed repair, its own extraction
     - Pins over a limit after the limits stage
   * - ``t3``
     - uncapped
     - 1.1 / 1.4 / 1.2
     - 4,175
     - 310, rounds taken back
     - not run
   * - ``t1``
     - 60%
     - 1.1 / 1.4 / 1.2
     - 2,428
     - 39
     - 36, routing stopped in round 2
   * - ``t2``
     - 60%
     - 1.4 / 1.4 / 1.2
     - 1,950 (34 and 57)
     - 13 after six rounds, still falling
     - 1

In ``t2`` the routed repair was still mending when its six rounds ran out, so it may now take twelve; it stopped after its seventh with one slew left.
The last pin over a limit was the scan input of ``g_engine[2].slot_c[8]``, 0.52 ns: its chain hop runs 712 um across macro column 2 from a ``buf_16``, which the limits stage cannot make stronger.
The limits stage now buffers such a net halfway, moved out of the list macro under that point, and the release layout then had no pin over a limit after its fourth round (``u2``, and the release run).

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
   * - ``i1``
     - 1.45 / 1.4 / 1.2
     - 2.27 / 2.17 / 1.06
     - 22 / 0 / 3
     - 2,148
     - +0.50, 30 pins over a limit
   * - ``m2``
     - 1.1 / 1.4 / 1.2
     - 1.64 / 1.64 / 0.55
     - 15 / 1 / 8
     - 2,661
     - +0.32, 24 pins over a limit
   * - ``t2`` and the release
     - 1.4 / 1.4 / 1.2
     - 0.79 / 1.84 / 1.47
     - 4 / 9 / 2
     - 1,950
     - +0.59

Final slack is the worst setup slack on OpenROAD's extraction at ss in the functional mode.
The release's stages resized and added these cells: placement 9,720 resized (6,766 up) and 40 buffers for setup, 789 for slew and load; the clock tree 5,681 resized, 1,959 buffers added and 2,723 taken out; global route 6,238 resized, 283 added and 82 taken out for setup, 211 for slew and load.
Placement's margin holds its rule and the other two do not.
Every one of the 20 worst losses of the clock tree and global route starts at ``u_setup.s8_width``, whose bits feed stroke setup's product ``W * L``: after global route the routed repair puts slew repeaters on those nets, and the paths gain 14 to 20 pins and 1.5 to 2 ns.
The losses moved between layouts with how well the routed repair converged, by up to 1 ns at the same margins (``g2``, ``m2``), so a higher margin does not settle the rule either (``i1``).
The next step is in the RTL: the width's bits registered once more for the multiplier, or the product spread over two cycles.
After the three RTL changes, the estimates, the synthesis aim and four sets of margins, the item stays open with these figures.

Layer RC and overflow
---------------------

On the release layout the global-route stage's 200 worst endpoints lie on average 0.06 ns below their slack on OpenROAD's extraction of the detailed routes, the largest 0.48 ns away and none outside 0.6 ns, so the target is met (``make rc-correlation``; release 1.0: mean +0.15 ns, 17 outside).
The factors were fitted on the release 1.0 layout and not refitted on this one.
The placement estimate of the release layout's routes, with the factors, lost 0.07 ns at the 95th percentile (0.65 ns without them).

Global routing leaves 1,950 gcell edges over capacity (release 1.0: 2,054).
By region, from the congestion report:

.. code-block:: text

   region (macro rows counted from the north)         release 1.0   release 1.1
   channel 1-2 over column 2                                  787           456
   second vertical channel, macro row 3                       378           433
   east column, macro row 3 and channel 2-3                    75           269
   list channels (vertical channels, macro row 1)             266            91
   all                                                      2,054         1,950

The list channels fell with their 60% cap, and channel 1-2 over column 2 with the smaller drain and setup paths that cross it.
The floorplan's channels were not changed otherwise; this release's cells did not need it.

Release run
-----------

A fresh clone of commit ``d1a6f1f`` beside the project, ``build`` linked to an empty folder, ran ``make signoff-record`` at the default thread count (8), so a plain ``make signoff`` rebuilds this layout; it took 59 minutes:

.. code-block:: text

   SIGNOFF PASS trace_renderer: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SCAN FLUSH PASS
   netlist smoke: BENCH PASS
   CLOCK insertion 3.140 ns (limit 3.50) PASS
   CLOCK skew 0.302 ns (limit 0.60) PASS
   PORTS stripe_inputs setup 3.606 ns at m_axis_tready against formatter_clk, 3.260 ns against the block's reference PASS
   PORT TIMING PASS
   ROUTE global overflow on 1950 gcell edges
   mean difference +0.064 ns, largest 0.480 ns, limit 0.6 ns, 0 outside, 0 not found after extraction
   RC CORRELATION PASS
   cts            200     0.290     1.839    1.40  raise to 1.84    3.97 over 49
   grt            200     0.105     1.470    1.20  raise to 1.47    3.02 over 49
   STAGE MARGINS FAIL

The target fails, as it must while overflow and stage margins miss, and both stand in ``signoff/pending``.
``signoff run signoff/trace_renderer.toml --release`` in the same clone then gave ``SIGNOFF PASS trace_renderer: 30 passed; not applicable: frozen, rebuilt, levels, faults`` in 33 minutes, the record check among them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup, worst slack at ss (sign-off)
     - +0.301 ns
     - +0.586 ns
   * - Hold, worst slack (ff)
     - +0.120 ns
     - +0.141 ns
   * - ``m_axis_tready`` setup against the formatter's clock, ss
     - 0.663 ns
     - 3.606 ns
   * - Stage margins, placement / clock tree / global route
     - 0 / 0 / 0.45 ns
     - 1.4 / 1.4 / 1.2 ns
   * - 95th-percentile losses
     - 1.54 / 1.48 / 0.93 ns
     - 0.79 / 1.84 / 1.47 ns
   * - Endpoints outside 0.6 ns after global route
     - 17 of 200
     - none
   * - Global-route overflow
     - 2,054
     - 1,950
   * - Synthesis aim, cells after synthesis
     - 1.30, 37,686
     - 1.20, 38,127
   * - Registers
     - 8,285
     - 9,009
   * - Die
     - 2359.7 x 1479.2 um (3,490,622 um2)
     - 2378.6 x 1488.1 um (3,539,642 um2)
   * - Clock insertion at ss, skew (own script)
     - 3.001 ns, 0.281 ns
     - 3.140 ns, 0.302 ns
   * - Power on the workload, estimate
     - 125.3 mW
     - 127.5 mW

Not done or not checked
-----------------------

- The stage-margin rule holds for placement only. A fifth set of margins (about 1.9, 1.9 and 1.5 ns) was not tried, because every layout of this release moved by up to 1 ns with how its routed repair converged, and the cause is a multiplier operand's fan-out in stroke setup, which the RTL should take out first.
- Which layouts the routed repair leaves clean is not explained: of the eleven layouts with all three RTL changes that reached the limits stage, three came to it with at most one pin over a limit (``g1``, ``g2``, ``t2``), and no single floorplan figure tells them apart from the others.
- The factors of the estimates were fitted on the release 1.0 layout and checked, not refitted, on this one.
- Run ``t2``'s one remaining pin was mended in the limits stage of the release run; ``t2`` itself was not routed again.
- Sign-off's RTL check proved 27,370 of 27,635 compare points and compared the other 265 (bits of the engines' ``slot_c``) over 20,000 random cycles, as its note says.
- ``make -k views-check`` on the release layout: abstract and standalone SDCs pass (0.0 ps), the timing model agrees within 6 ps except on ``rst_n`` and ``ring_rst_n`` (1.84 and 2.31 ns at ss), whose bound a Liberty model cannot carry, so the target fails as in release 1.0.
