Sign-off with the limits stage
==============================

The sign-off of the spine layout ended SIGNOFF OPEN on electrical alone: 17 pins up to 0.538 ns of slew against the SDC's 0.5 ns, and one SRAM read-data net (``u_seglist_2.u_macro/dout0[20]``) at 28.36 fF against the macro's 27.56 fF.
The flow's own extraction read all of them under their limits.

Cause
-----

We read that net with each extraction in the router's timer.
The router's extraction gave it 0.0225 pF of wire, and OpenROAD's, with the same rules file, 0.0266 pF, which is what sign-off reads.
With sign-off's parasitics the router's timer gave the same slews as sign-off (0.5385 ns at ``rebuffer17039/A``), so the difference lies in the extraction and not in the timer.
The router's own repair keeps at most 8% of a limit in hand, whatever the flow asks, and judges its rounds whole, so a margin set in the flow could not cover 18%.

Fix
---

A limits stage now stands between the ECO and final stages (``flow/limits.tcl``).
Each round writes the block's DEF, extracts both corners with OpenROAD (``scripts/extract_rc.tcl``, the kit's rules and the set-up's cut resistances), repairs slew and load with 3% in hand, and routes only the nets whose pins changed or moved.
It stops when a round finds nothing over its limit.

.. list-table::
   :header-rows: 1

   * - Round
     - Pins over their limit
     - Nets routed again
   * - 1
     - 18
     - 67
   * - 2
     - 1
     - 9
   * - 3
     - 12
     - 2
   * - 4
     - 0
     -

The repair of round 2 left 12 pins over on two nets (worst 0.61 ns at ``rebuffer10404/Y``), which round 3 mended.

Sign-off
--------

``make signoff-record`` ran in a fresh clone of commit ``446de25``.

::

    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          200 of 200 items passed
    SIGNOFF PASS trace_renderer: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Every check of the command passes, in both modes at the three corners, and the verdict is SIGNOFF PASS.
The figures are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Spine layout (``1ceb177``)
     - With the limits stage (``446de25``)
   * - Setup slack at ss
     - +0.701 ns
     - +0.692 ns
   * - Hold slack at ff (ss, tt)
     - +0.132 ns
     - +0.132 ns (+0.582, +0.245)
   * - Slew pins over 0.5 ns at ss
     - 17 (worst 0.538 ns)
     - 0 (worst 0.453 ns, an SRAM address pin)
   * - Capacitance pins over their limit
     - 1 (28.36 fF against 27.56)
     - 0 (worst 26.52 fF)
   * - Mean core clock arrival at ss, port skew
     - 2.78 ns, 0.14 ns
     - 2.78 ns, 0.14 ns
   * - Core clock insertion and skew, flow's extraction
     - 3.09 ns, 0.34 ns
     - 3.09 ns, 0.34 ns
   * - Register clock-pin slew at tt
     - 113 ps
     - 113 ps
   * - Power on the workload at tt
     - 126.0 mW
     - 126.0 mW
   * - Static IR drop
     - 0.05%
     - 0.05%
   * - Cell area, wire length
     - 512,844 um2, 2.72 m
     - 512,974 um2, 2.72 m

The project's own scripts ran in the same target on the same build.
The scan flush passes on all nine chains, the four-state smoke run of the final netlist passes, and clock insertion (3.09 ns) and skew (0.34 ns) pass.
The global-route overflow check (2,575 gcell edges), the layer RC correlation (1 of 200 endpoints outside 0.6 ns, 0.76 ns at ``u_seglist_2.u_macro/csb0``) and the stage margins (95th-percentile losses of 3.30, 2.80 and 2.30 ns) fail, so the target exits with an error, as the pending list states.

What was not checked
--------------------

- The lock check had nothing to compare in the clone, which stood outside the project's folder. Run alone in the working checkout, it passes.
- The project's own items stay open as the pending list states: global-route overflow, the layer RC correlation and the stage margins, and three cases of the second review.
- Paths that touch the SRAMs rest on their typical-only Liberty derated by 10%, and the SRAMs' power on the 6 mW each that the budget states, so those figures are estimates.
