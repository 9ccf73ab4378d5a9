Port timing against the neighbours
==================================

The stream budgets counted from the block's own mean clock arrival, with minimum delays of 0.
Host fetch and the formatter clock their port registers from 3.5 ns trees on the same root, while the spine reaches the block's registers at 2.78 ns on average at ss.
So the neighbours launch and capture about 0.72 ns later than the budgets assumed at ss, and about 0.27 ns later at ff.
We timed the signed-off layout of commit ``446de25`` against the neighbours' clocks to see what that costs.

Analysis
--------

``make port-timing`` reads the final DEF with the SPEF of each corner, which ``scripts/extract_rc.tcl`` extracts into the layout folder.
These SPEFs equal the ones that sign-off read for that layout line for line, apart from the date.
Each corner is timed in a session of its own, with the block's clock propagated.
Two virtual clocks, one for host fetch and one for the formatter, carry the neighbours' latency as source latency: 3.5 ns latest and 3.17 ns earliest at ss.
At tt and ff the latency is an estimate, the ss figure scaled as the block's mean arrival scales (1.98 and 1.33 ns latest).
Every ``s_axis_*`` and ``m_axis_*`` port gets the specification's budget against its neighbour's clock, with a minimum delay of 0, beside the constraints' own budgets.
``s_axis_tkeep`` was unread in that layout and had no path. Fetch reads it since review case S3, and it has joined the segment inputs.

Worst slack per port group, against the neighbours' clocks, on the signed-off layout:

.. list-table::
   :header-rows: 1

   * - Group
     - Setup ss (ns)
     - Hold ss (ns)
     - Setup tt (ns)
     - Hold tt (ns)
     - Setup ff (ns)
     - Hold ff (ns)
   * - Segment inputs
     - 3.976
     - 1.225
     - 5.750
     - 0.571
     - 6.456
     - 0.351
   * - ``s_axis_tready``
     - 5.691
     - 1.008
     - 6.610
     - 0.499
     - 6.982
     - 0.294
   * - ``m_axis_tready``
     - 1.346
     - 2.177
     - 3.575
     - 1.190
     - 4.520
     - 0.766
   * - Stripe outputs
     - 3.444
     - 0.095
     - 4.800
     - -0.006
     - 5.358
     - -0.029

Two stripe outputs miss hold, as the ff and tt reports and the ff port table show (run with the new constraints, whose figures are the second). ::

    PORTS stripe_outputs hold -0.029 ns at m_axis_tdata[60] against formatter_clk, -0.035 ns against the block's reference FAIL
    PORTS stripe_outputs hold -0.006 ns at m_axis_tdata[60] against formatter_clk, -0.013 ns against the block's reference FAIL

    port              group           clock          setup_ns  hold_ns  reference_setup_ns  reference_hold_ns
    m_axis_tdata[60]  stripe_outputs  formatter_clk  5.941     -0.029   5.849               -0.035
    m_axis_tdata[39]  stripe_outputs  formatter_clk  5.921     -0.018   5.829               -0.024

Their drain registers sit by the east edge, so little more than a clock-to-output lies between register and pin.
Against the block's mean they had 0.30 ns of hold at ff, and the formatter's later clock takes 0.32 ns of it.
Setup gains at the outputs and loses at the inputs, where the least that remains is 1.35 ns (``m_axis_tready`` at ss).

Fix
---

The constraints now carry the neighbours' offset per corner: it is added to every stream input's maximum delay, and every stream output gets minus the offset as its minimum delay.
The offset is the neighbours' latest arrival less the block's mean under the early derate, 0.86 ns at ss, 0.49 ns at tt and 0.33 ns at ff.
The integration notes, section Port timing, derive it and say why it is a figure and not a virtual clock.
No credit is taken for the later neighbours, and no limit of the specification changes.

With the new constraints the budgets from the mean judge the ports as the neighbours' clocks do, within 7 ps at every hold check that binds:

.. list-table::
   :header-rows: 1

   * - Check on the signed-off layout
     - Old constraints (ns)
     - New constraints (ns)
     - Neighbours' clocks (ns)
   * - Stripe output hold, ff
     - 0.295
     - -0.035
     - -0.029
   * - Stripe output hold, tt
     - 0.477
     - -0.013
     - -0.006
   * - Stripe output hold, ss
     - 0.950
     - 0.090
     - 0.095
   * - ``s_axis_tready`` hold, ff
     - 0.618
     - 0.288
     - 0.294
   * - ``m_axis_tready`` setup, ss
     - 2.037
     - 1.062
     - 1.346
   * - Segment input setup, ss
     - 4.553
     - 3.693
     - 3.976

``signoff run signoff/trace_renderer.toml --only sdc,timing -D layout=/var/cache/trace_renderer/clean2/build/layout --out build/so_sdc`` with the new constraints on the same layout passes ``sdc``, ``clocks``, ``constrained``, ``exceptions``, ``electrical``, ``corners`` and ``parasitics``, and fails ``slack`` on the two misses above, as it should until the layout is built again. ::

    FAIL  slack        40 of 42 items passed
            fail output_hold/func/tt_025C_1v80: -0.013215 ns (at least 0), u_drain.m_axis_tdata[60]$_DFFE_PP0P_/Q to m_axis_tdata[60]; 1 of 82 endpoints miss
            fail output_hold/func/ff_n40C_1v95: -0.035135 ns (at least 0), u_drain.m_axis_tdata[60]$_DFFE_PP0P_/Q to m_axis_tdata[60]; 2 of 82 endpoints miss
    PASS  sdc          23 of 23 items passed

The flow reads the ff offset for hold, so its hold repair after the clock tree and after global route pads these outputs with its hold margin.

Clock on sign-off's parasitics
------------------------------

``make clock-signoff`` measured the core clock on the same SPEFs, at every register and SRAM clock pin, with the late arrivals of the rising edge. ::

    CLOCK sinks 8127: min 2.713 mean 2.923 max 3.050 ns
    CLOCK insertion 3.050 ns (limit 3.50) PASS
    CLOCK skew 0.338 ns (limit 0.60) PASS

Skew is 0.208 ns at tt and 0.164 ns at ff, and the integration notes give the whole table.

Checks of the checks
--------------------

- With the stripe outputs' budget raised to 12.0 ns, the analysis failed at ss with -1.856 ns of setup at ``m_axis_tlast``.
- With a report's ``PORTS stripe_inputs hold`` line removed and every verdict set to PASS, ``make port-timing`` failed on the missing section.
- With 0.6 ns of source latency added to ``clk``, the clock report failed at ss on 3.650 ns of insertion, and with a missing SPEF its session stopped with an error and no verdict.

Not checked
-----------

- No layout has been built with the new constraints yet, so the padded outputs and the figures after the fix are not measured.
- The tt and ff latencies of the neighbours are estimates, and their own skew is unknown. A neighbour clocked earlier than the block's mean, which the balancing delay at ``clk`` makes possible, is held only within the block's input hold slack (0.15 ns at ff).
- Shift mode does not time the stream ports, and the ring ports were not part of this analysis.

Release layout
--------------

The release layout (commit ``a5a9fee``, built from a fresh clone) was laid out with the new constraints, so the flow padded the stripe outputs for hold.
Its ``make signoff`` run failed the port-timing step on the script itself: ``s_axis_tkeep`` was still listed as unread, and the script fails a port that is read but not timed.
With the port in the segment inputs (commit ``bd62d05``), the same layout and SPEFs give:

.. list-table::
   :header-rows: 1

   * - Group
     - Setup ss (ns)
     - Hold ss (ns)
     - Setup tt (ns)
     - Hold tt (ns)
     - Setup ff (ns)
     - Hold ff (ns)
   * - Segment inputs
     - 2.917
     - 1.404
     - 5.379
     - 0.702
     - 6.274
     - 0.435
   * - ``s_axis_tready``
     - 5.614
     - 0.955
     - 6.577
     - 0.480
     - 6.951
     - 0.287
   * - ``m_axis_tready``
     - 0.663
     - 2.424
     - 3.284
     - 1.314
     - 4.282
     - 0.842
   * - Stripe outputs
     - 2.539
     - 1.122
     - 4.270
     - 0.533
     - 5.008
     - 0.309

Every group passes at every corner (``PORT TIMING PASS`` three times).
The block's mean arrival at the 149 stream port registers is 2.771 ns at ss (2.567 to 2.960), 1.573 ns at tt and 1.064 ns at ff, so the chip must add 0.729 ns at ss at ``clk`` to meet the neighbours' 3.5 ns trees (0.404 ns at tt and 0.270 ns at ff, estimates).
The tightest figure is ``m_axis_tready`` at ss, 0.663 ns, whose 64-load tree also gives the largest stage losses (run record "Stage margins").

