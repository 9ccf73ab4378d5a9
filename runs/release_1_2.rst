Release 1.2
===========

Release 1.1 signed off with its placement margin in force, but the clock tree and global route lost 1.84 and 1.47 ns at the 95th percentile against margins of 1.4 and 1.2 ns, and the routed repair left pins over a limit on 8 of the 11 layouts that reached the limits stage.
Release 1.2 takes the cause out: every net was held to the SRAM inputs' 0.5 ns, and the repair of that limit after routing was what the losses consisted of.
Runs are named as in the run table (runs/README.rst); each used ``THREADS=8`` unless said otherwise.

Nets mended after routing
-------------------------

``make mended-nets`` lists every net over its slew limit on OpenROAD's extraction of the detailed routes, how the routed repair (ECO stage) and the limits stage mended it, its loads, slew, routed length against its global route and its pins' half perimeter, and whether it crosses an overflowing gcell (Flow library, section Slew limits).
We ran it first on the release 1.1 layout:

.. code-block:: text

   Nets over their slew limit on drt: 154 nets, 329 pins, of 52111 routed nets
   loads     buffer  resize  buffer+resize  none   all
   sram          39       7              1     0    47
   cells         80      24              1     2   107
   Worst slew (limit 0.50 ns): median 0.545 ns, p90 0.716 ns
     over 0.63 ns: 27, over 0.75: 14, over 1.00: 9, over 1.50: 4
   Detour (pins 20 um or more apart)     routed/hpwl median, p90   routed/global median, p90
     nets over the limit                 1.400  2.204              1.009  1.065
     all routed nets                     1.062  1.406              1.020  1.213
   Through an overflowing edge           nets over the limit 88.9%, all routed nets 25.6%
   u_setup.s8_width: 13 bit nets, none over the limit (worst 0.447 ns); 46 partial-product nets, none over

Two thirds of the nets mended after routing had only standard cells as loads, and nine in ten ended under 0.72 ns, within the library's 1.5 ns.
They were routed 1.4 times their half perimeter, close to their global routes, because global routing had already led them round the overflowing channels: 89% used an overflowing edge, against a quarter of all nets.
The nets of ``u_setup.s8_width`` were not among them.
The losses of release 1.1's clock tree and global route on those paths (14 to 20 pins and 1.5 to 2 ns) came with the routed repair all the same.
Its first round took the worst setup slack on its own extraction from 1.37 to 0.31 ns while it mended 220 of 329 pins, and five of its seven rounds were kept, with 365 repeaters in all:

.. code-block:: text

   Routed: setup slack 1.370, total 0.000, hold slack 0.127, pins at or over limits 329.
   Round 1 kept: setup slack 0.310, total 0.000, hold slack 0.141, pins at or over limits 109.
   Round 3 undone: it brought violations, or lost a check that was met: setup slack -0.668, total -11.033, ...
   Round 6 kept: setup slack 0.254, total 0.000, hold slack 0.135, pins at or over limits 2.

Which of its cells landed on the ``s8_width`` paths was not traced.
Its counts, measured from the netlists, cannot tell slew buffers from hold or antenna cells; the report lists each new cell's type.

Slew limits
-----------

The constraints now hold standard-cell nets to 1.0 ns, and the SRAM inputs, the clock network and the ports to 0.5 ns (Flow library, section Slew limits, for the derivation).
The first run with the new limit (``x1``) repaired it in full at placement and the clock tree and to 80% at global route, and synthesis aimed at it too:

- Synthesis left 1,337 cells fewer (36,799), and the core, sized from them, came out 2359.3 x 1474.2 um; the layout's own repair then added the buffers back into it, and overflow rose to 4,194.
- After detailed routing 506 pins were over 1.0 ns, up to 2.0 ns, on nets of 700 to 2,400 um from ``buf_4`` to ``buf_16`` drivers, many of them into the list macros' data inputs. The estimates before routing read such nets low, and the lower the target, the less a net's estimate matters.
- The limits stage stopped with 7 off-grid violations: the buffer that it put halfway along a strongest driver's net was never legalized, because ``insert_buffer`` gives the timer's instance and the stage compared it with the database's. It is looked up now, for the SRAM output buffers too.

So the stages before routing repair to half the limit, and synthesis aims at 0.5 ns, which gives back the release 1.1 netlist (38,136 cells).
Run ``x2`` kept the release 1.1 floorplan and margins with these settings:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - x1
     - x2
     - Release 1.2
   * - Slews found before routing: placement, clock tree, global route
     - 659, 42, 160
     - 463, 15, 61
     - 1,820, 244, 454
     - 1,714, 255, 501
   * - Buffers added for them
     - 789, 116, 211
     - 602, 43, 64
     - 1,287, 136, 333
     - 1,187, 135, 309
   * - Nets over their limit after detailed routing
     - 154 (329 pins)
     - 506 pins
     - 29 (82 pins)
     - 2 (3 pins)
   * - Routed repair: slews found, repeaters, rounds kept
     - 313, 365, 5 of 7
     - 327, 277
     - 39, 51
     - 12, 20, 1
   * - Pins over a limit at the limits stage's first round
     - 1
     - 14
     - 2
     - 0
   * - Global-route overflow
     - 1,950
     - 4,194
     - 2,172
     - 1,533
   * - 95th-percentile losses (ns)
     - 0.79, 1.84, 1.47
     - not reached
     - 0.84, 0.84, 0.24
     - 0.32, 0.60, 0.19

The routed repair's work fell by an order of magnitude, and with it the losses of the clock tree and global route.
The price is paid before routing: placement found 1,714 slews over its target against 659 and added 1,187 buffers against 789.
The 529 SRAM inputs and 192 ports, now repaired to 0.25 ns before routing, can account for at most 721 of the extra pins, and the rest was not traced.
The mended nets of ``x2`` were few but long: 28 of its 29 were over 1.0 ns, routed 1.96 times their half perimeter at the median, and 26 of them used an overflowing edge.

Sign-off's electrical check applies the Liberty's and the constraints' limits, and holds the 196 SRAM address and mask pins, listed under ``[[timing.macro_pin]]``, to the constraints' limit in place of their own, as its note says ("196 listed macro pins are held to the SDC's limits in place of their own").
The constraints can't name a pin, so sign-off now holds every SRAM input to 1.0 ns, and ``make sram-slew`` checks them against the macros' 0.5 ns on the hand-off parasitics.
It was seen to fail with the limit set to 0.3 ns (30 of 529 pins over on run ``x2``).
At ss in the functional mode sign-off reported, before and after:

.. code-block:: text

   release 1.1  slew/func/ss_100C_1v60  0 pins over; worst u_cov_1.u_macro/addr1[5] 0.4731 ns (at most 0.5), u_cov_0.u_macro/addr0[1] 0.4725 ns (at most 0.5)
   release 1.2  slew/func/ss_100C_1v60  0 pins over; worst u_cov_3.u_macro/addr1[4] 0.3929 ns (at most 1), u_cov_3.u_macro/addr1[5] 0.38 ns (at most 1)
   release 1.2  make sram-slew: SRAM INPUTS 529 pins at ss_100C_1v60, worst u_seglist_1.u_macro/din0[0] 0.427 ns, limit 0.50 ns, 0 over

Stroke setup's product
----------------------

With the new limits, the paths from ``u_setup.s8_width`` into ``W * L`` lose at most 0.51 ns at placement, 0.83 ns at the clock tree and 0.11 ns at global route among each stage's 200 worst endpoints on the release layout, all within their margins, and none of its bit nets is over a limit after routing (worst 0.40 ns, on a buffer of bit 10).
The routed repair's only round on the release layout kept the worst setup slack at 1.216 ns on its own extraction while it mended 10 pins.
The RTL step that the release 1.1 record named was therefore not taken, and stroke setup is unchanged.
The largest losses now are the stripe outputs from ``u_drain.buffer_rd_ptr``, the select of the drain's output buffer (up to 0.94 ns at the clock tree).

Routed repair on other layouts
------------------------------

The cores of runs ``i1`` and ``q1`` of release 1.1, whose routed repair left 30 and 194 pins over a limit then, stand as flow configurations in ``runs/variants/``.
Each core comes out one site wider than in release 1.1, because its width is rounded from the utilization and aspect, and has the same channels.
Built at 4 threads through the final stage:

.. list-table::
   :header-rows: 1

   * - Run
     - Core (um)
     - Settings
     - Routed repair: slews found, round kept
     - Pins over a limit, limits stage
     - Overflow
     - 95th-percentile losses (ns)
     - Final slack (ns)
   * - ``i1`` (release 1.1)
     - 2365.32 x 1476.96
     - release 1.1, margins 1.45 / 1.4 / 1.2
     - not kept in its record
     - 30, rising in later rounds
     - 2,148
     - 2.27 / 2.17 / 1.06
     - +0.50
   * - ``vi1_a``
     - 2365.78 x 1476.96
     - slew limits of release 1.2, release 1.1 floorplan and margins
     - 56, round 2
     - 0 in round 1
     - 2,722
     - 1.14 / 1.07 / 0.53
     - +0.72
   * - ``vi1``
     - 2365.78 x 1476.96
     - release 1.2
     - 16, round 1
     - 0 in round 1
     - 1,830
     - 0.75 / 0.76 / 0.32
     - +1.46
   * - ``q1`` (release 1.1)
     - 2362.56 x 1479.68
     - release 1.1, margins 1.1 / 1.4 / 1.2
     - not kept in its record
     - 194, not finished
     - 3,470
     - not reached
     - not reached
   * - ``vq1_a``
     - 2363.02 x 1479.68
     - slew limits of release 1.2, release 1.1 floorplan and margins
     - 48, round 2
     - 0 in round 1
     - 3,051
     - 0.82 / 0.61 / 0.36
     - +0.39
   * - ``vq1``
     - 2363.02 x 1479.68
     - release 1.2
     - 21, round 1
     - 0 in round 1
     - 1,689
     - 0.64 / 0.68 / 0.21
     - +1.37

Final slack is the worst setup slack on OpenROAD's extraction at ss in the functional mode.
Every layout built with release 1.2's slew settings ended the limits stage with no pin over a limit: six at its first round and ``x2`` at its second (2 pins, then none).
Two layouts per core is still a small sample, and a layout whose routed repair does not converge may yet turn up.

Margins in force
----------------

Each stage's margin must be at or above the 95th percentile of its loss on the layout built with it (Flow library, section Stage margins).
Four layouts at release 1.1's margins set the new ones, which the release layout then met:

.. list-table::
   :header-rows: 1

   * - Run
     - Margins (ns)
     - Worst slack after each stage's repair (ns)
     - 95th-percentile loss (ns)
     - Endpoints repaired for setup
     - Buffers for slew and load
     - Overflow
     - Final slack (ns)
   * - ``x2``
     - 1.4 / 1.4 / 1.2
     - 2.52 / 2.29 / 1.63
     - 0.84 / 0.84 / 0.24
     - 17 / 0 / 7
     - 1,287 / 136 / 333
     - 2,172
     - +0.77
   * - ``y1``, ``x2`` with the floorplan change
     - 1.4 / 1.4 / 1.2
     - 2.69 / 1.91 / 2.01
     - 0.83 / 0.51 / 0.15
     - not kept
     - 1,187 / 150 / 275
     - 1,708
     - +1.52
   * - ``vi1_a``
     - 1.4 / 1.4 / 1.2
     - 2.52 / 2.45 / 0.87
     - 1.14 / 1.07 / 0.53
     - 16 / 0 / 1
     - 1,427 / 172 / 377
     - 2,722
     - +0.72
   * - ``vq1_a``
     - 1.4 / 1.4 / 1.2
     - 2.79 / 2.03 / 1.84
     - 0.82 / 0.61 / 0.36
     - 1 / 0 / 5
     - 1,164 / 181 / 374
     - 3,051
     - +0.39
   * - ``y2`` and the release
     - 1.2 / 1.1 / 0.6
     - 1.38 / 2.02 / 1.96
     - 0.32 / 0.60 / 0.19
     - 0 / 0 / 0
     - 1,187 / 135 / 309
     - 1,533
     - +1.31

Worst slack after repair is each stage's own estimate; the release layout's 95th-percentile losses stand against margins of 1.2, 1.1 and 0.6 ns, so the rule holds at every stage.
The new margins are the largest losses of the four layouts rounded up to the next 0.1 ns, and they are the flow library's defaults for the next blocks.
The stage logs of ``y1`` before detailed routing were overwritten by a rebuild with the main configuration, so its repaired endpoints are not known; its other figures were read before that.

Overflow and layer RC
---------------------

The mended nets of both releases crossed overflowing gcells far more often than other nets, so the floorplan was changed where the congestion map pointed (Flow library, section Overflow).
Channel 1-2 over column 2 and the second vertical channel of macro row 3 held 1,003 of ``x2``'s 2,172 edges, 595 of the first horizontal and 397 of the second vertical: through traffic in both.
The south channel had none, so channel 1-2 took one more global-route tile of its height (6.9 um) from it.
Release 1.0 tried the same change and did not keep it, when the flow repaired on global routes from placement on (run record "Congestion in the horizontal channels", third pass); with this flow it held on three cores:

.. code-block:: text

   region (macro rows counted from the north)      release 1.1     x2     y1   release 1.2
   channel 1-2, column 2                                   553    605    563           549
   macro row 3, vertical channel 2                         494    398    377           353
   elsewhere                                               903  1,169    768           631
   all                                                   1,950  2,172  1,708         1,533

   cores of release 1.1 runs i1 and q1: 2,722 and 3,051 before the change, 1,830 and 1,689 with it and the new margins

The main hot spot fell by less than a tenth, and most of the gain came elsewhere.
Overflow stays open in ``signoff/pending`` with this figure; the vertical channel of row 3 was not changed, and detailed routing ends with no violation from it.

On the release layout the global-route stage's 200 worst endpoints lie within 0.6 ns (mean difference +0.069 ns, largest 0.487 ns at ``m_axis_tdata[63]``, none outside) from their slack on OpenROAD's extraction of the detailed routes, so the layer RC target is met without a refit; the factors are still those fitted on the release 1.0 layout.
On ``x2`` one endpoint (``m_axis_tdata[63]``) lay 0.77 ns away, and on the release layout the same output is the largest difference.

Settings tables
---------------

The flow document's tables gave ``place_setup_margin``, ``cts_setup_margin`` and ``grt_setup_margin`` as 0.0 ns, while the configuration set 1.4, 1.4 and 1.2 ns.
``make settings-check`` (``scripts/settings_check.py``) now compares every row of the settings tables with ``config.tcl`` and runs first in CI; on the old document it failed on exactly those three rows.
All 41 rows now give the configuration of release 1.2.

Release run
-----------

Commit ``f9ad429`` was cloned beside the project into a new folder, ``build`` linked to an empty folder, and ``make signoff-record`` run at the default ``THREADS=8`` (14:08 to 14:43 UTC, 34.5 minutes).
Synthesis gave 38,136 cells (38,127 by sign-off's count), and floorplan to final stage ended in about two minutes by the stage logs' times; their figures are those of run ``y2`` (overflow 1,533; routed repair 12 slews, 20 repeaters, round 1 kept at 1.216 ns; limits stage 0 pins in round 1; final flow slack +1.20 ns).
Sign-off took 21 minutes of it; its verdict and, condensed from its report, its figures:

.. code-block:: text

   SIGNOFF PASS trace_renderer: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   setup/func/ss_100C_1v60   pass 1.3139 ns, u_setup.stroke_valid$_DFF_PP0_/Q to u_dispatch.list_rd_addr[5]$_DFFE_PP_/D
   output_setup/func/ss      pass 1.6103 ns, u_drain.buffer_rd_ptr$_DFFE_PP0P_/Q to m_axis_tdata[63]
   hold/func/ff_n40C_1v95    pass 0.14985 ns, u_setup.s16_dividend[0]$_DFF_P_/Q to u_setup.s15_dividend[2]$_DFF_P_/SCD
   setup/shift/ss_100C_1v60  pass 4.4441 ns
   slew/func/ss_100C_1v60    pass 0 pins over; worst u_cov_3.u_macro/addr1[4] 0.3929 ns (at most 1)
   clocks                    skew 0.243 ns, port skew 0.064 ns (func), 0.089 ns (shift), clock pin slew 118.28 ps at tt
   power                     125.9 mW at tt on the workload; ir 0.050% on VGND, 0.050% on VPWR
   drc 0 violations, lvs 216 of 216, antenna 0 nets, routing 0 violations, 2,685,026 um of wire

The project's scripts ran after it in the same target, whatever the verdict:

.. code-block:: text

   SCAN FLUSH PASS                  nine chains, 1,106 to 1,107 flops on clk and 158 on ring_clk
   netlist smoke: BENCH PASS        four-state, final netlist
   CLOCK REPORT PASS                ss: insertion 3.034 ns, skew 0.255 ns; tt skew 0.173 ns; ff skew 0.149 ns
   PORT TIMING PASS                 at ss, tt and ff; tightest setup 1.868 ns (m_axis_tdata[63], ss), hold 0.284 ns (m_axis_tdata[27], ff)
   SRAM INPUTS PASS                 529 pins, worst u_seglist_1.u_macro/din0[0] 0.427 ns, limit 0.50 ns
   ROUTE global overflow on 1533 gcell edges      (fails, listed in signoff/pending)
   RC CORRELATION PASS              mean +0.069 ns, largest 0.487 ns, 0 outside 0.6 ns
   STAGE MARGINS PASS               p95 losses 0.323 / 0.596 / 0.186 ns against 1.20 / 1.10 / 0.60 ns

So the target exited non-zero on global-route overflow alone, the one item in ``signoff/pending``.
``runs/signoff.csv`` is the file that this run wrote.

Then ``signoff run signoff/trace_renderer.toml --release`` ran in the same clone (14:44 to 15:04 UTC, 20.4 minutes):

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS trace_renderer: 30 passed; not applicable: frozen, rebuilt, levels, faults

In the same clone, ``make -k views-check`` read the views back (run record "Hand-off views", section Release 1.2 layout): the abstract and the standalone constraints pass, and the timing models agree with the flat block within 11.1 ps on every port but the two resets, as in earlier releases, so the target exits non-zero.
``make mended-nets`` on the release layout found 2 nets (3 pins) over their limit after detailed routing, both with standard-cell loads, at 1.23 ns (``u_drain._0791_``, 338 um) and 1.01 ns (``net2333``, a repair buffer's net of 1,408 um), both through overflowing edges, routed 2.1 and 3.2 times their half perimeter; the routed repair mended one with a buffer and one by resizing its driver.
``make port-nets`` gave the port slews and loads of the integration notes, and ``make picture`` the layout picture in ``runs/layout.png``.
CI (``bash .ci/run``) from another fresh clone of ``f9ad429`` with an empty HOME gave 6 passed, 0 failed, in 251 seconds.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Release 1.1 (``d1a6f1f``)
     - Release 1.2 (``f9ad429``)
   * - Setup slack at ss, sign-off
     - +0.586 ns
     - +1.314 ns
   * - Hold slack, ff
     - +0.141 ns
     - +0.150 ns
   * - Slew limits in the constraints
     - 0.5 ns on every net
     - 0.5 ns on ports and the clock network, 1.0 ns elsewhere; SRAM inputs 0.5 ns by their views and ``make sram-slew``
   * - Worst slew by sign-off at ss
     - 0.473 ns (at most 0.5)
     - 0.393 ns (at most 1)
   * - Routed repair: slews found, repeaters, rounds kept
     - 313, 365, 5 of 7
     - 12, 20, 1
   * - Nets over a limit after detailed routing
     - 154 (329 pins)
     - 2 (3 pins)
   * - Global-route overflow
     - 1,950
     - 1,533
   * - Stage margins; 95th-percentile losses (ns)
     - 1.4 / 1.4 / 1.2; 0.79 / 1.84 / 1.47
     - 1.2 / 1.1 / 0.6; 0.32 / 0.60 / 0.19
   * - Layer RC, 200 worst endpoints
     - largest 0.48 ns, mean +0.06 ns
     - largest 0.49 ns, mean +0.07 ns
   * - Clock insertion at ss, skew at ss (own script)
     - 3.140 ns, 0.302 ns
     - 3.034 ns, 0.255 ns
   * - Delay to add at ``clk``, ss
     - 0.703 ns
     - 0.712 ns
   * - Cell area, wire length
     - 551,509 um2, 2,783,580 um
     - 506,110 um2, 2,685,026 um
   * - Power at tt on the workload
     - 127.5 mW
     - 125.9 mW
   * - Record run, release run
     - 59 and 33 minutes
     - 34.5 and 20.4 minutes


Not done or not checked
-----------------------

- Why placement finds 1,055 more slews over its target than in release 1.1 was traced only as far as the SRAM inputs and ports, which cannot account for all of them.
- The losses of release 1.1 on the ``s8_width`` paths were not traced to single cells of the routed repair.
- Only two cores besides the release were rebuilt to show convergence, each once with release 1.1's margins and once with release 1.2's.
- The layer RC factors were not refitted on the release 1.2 layout, since it still meets the target.
- The second vertical channel of macro row 3 holds a quarter of the overflow and was not changed.
- The release run's layout files were not compared with those of run ``y2``, whose build folder is gone; only their figures were.
- The timing model's largest setup difference on ports other than the resets rose from 6 ps to 11.1 ps (``m_axis_tuser[1]``, ss) and was not traced.
- At ss the constraints' neighbour offset (0.86 ns) is 0.01 ns below the release layout's own (0.87 ns) and was left as it is; the direct timing against the neighbours' clocks passes with at least 0.284 ns (integration notes, section Port budgets).
