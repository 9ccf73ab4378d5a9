Sign-off of the spine layout
============================

The whole sign-off ran on the layout that ``make signoff-record`` built in a fresh clone of commit ``1ceb177``, in both modes at the three corners.
Every check passes but electrical, whose slew and capacitance misses stood in the pending list, and the verdict is SIGNOFF OPEN. The limits stage that followed cleared them (run record "Sign-off with the limits stage").
The lock check had nothing to compare there, since the clone stood outside the project's folder; run on its own in the working checkout, it passes.
Its figures stood in ``runs/signoff.csv`` at commit ``501e4a9``.

Lines from the report
---------------------

::

    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    OPEN  electrical   13 of 19 items passed
            fail slew/func/ss_100C_1v60: 17 pins over; worst rebuffer17039/A 0.5383 ns (at most 0.5)
            fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_seglist_2.u_macro/dout0[20] 28.36 fF (at most 27.56)
            fail capacitance/func/tt_025C_1v80: 1 pins over; worst u_seglist_2.u_macro/dout0[20] 27.87 fF (at most 27.56)
    PASS  slack        42 of 42 items passed
    PASS  equiv        6 of 6 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          23 of 23 items passed
    PASS  rtl          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          200 of 200 items passed
    SIGNOFF OPEN trace_renderer (not signed off): 27 passed; open: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, ss_100C_1v60
     - +0.701 ns
   * - Hold slack, ff_n40C_1v95 (ss, tt)
     - +0.132 ns (+0.582, +0.245)
   * - Mean core clock arrival at ss (tt, ff)
     - 2.78 ns (1.57, 1.06 ns)
   * - Core clock insertion and skew on the flow's extraction at ss
     - 3.09 ns, 0.34 ns
   * - Register clock-pin slew at tt
     - 113 ps
   * - Port skew at ss
     - 0.14 ns
   * - Power on the workload at tt
     - 126.0 mW
   * - Static IR drop
     - 0.05% (0.91 mV)
   * - Coverage, lines and branches
     - 99.5%, 98.2%
   * - Mutants caught, all and control
     - 86.7%, 95.0%
   * - Cells, synthesis
     - 38,457
   * - Wire length
     - 2.72 m

The project's own scripts ran in the same target on the same build: the scan flush passes on all nine chains, and so does the four-state run of the final netlist.
Clock insertion and skew pass, while the global-route overflow check (2,575 gcell edges), the layer RC correlation (1 of 200 endpoints outside 0.6 ns) and the stage margins fail, as the pending list states.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Previous layout (builder's tree)
     - Spine layout
   * - Setup slack at ss
     - +0.44 ns
     - +0.70 ns
   * - Hold slack at ff
     - +0.091 ns
     - +0.132 ns
   * - Core clock insertion, flow's extraction
     - 4.51 ns
     - 3.09 ns
   * - Mean core clock arrival at ss
     - 4.29 ns
     - 2.78 ns
   * - Register clock-pin slew at tt
     - 143 ps
     - 113 ps
   * - Slew pins over 0.5 ns at ss
     - 10 (worst 0.594 ns)
     - 17 (worst 0.538 ns)
   * - Capacitance pins over their limit
     - 0
     - 1 (3% over)
   * - Global-route overflow
     - 6,278 gcell edges
     - 2,575 gcell edges
   * - Wire length
     - 2.94 m
     - 2.72 m

What failed or was not checked
------------------------------

- The slew misses lie on nets that the flow's own extraction reads under 0.5 ns. The routed repair caps the margin that it keeps at 8% of a limit, whatever the flow asks. A flow limit of 0.45 ns in place of 0.5 ns, with the SRAM output loads held to 90%, gave a layout with more misses (up to 0.95 ns against 0.45) and was dropped. A pass that sized up the drivers of the pins over the limit moved the misses to those drivers' inputs, and a limits pass on full extraction after the routed repair rerouted 454 nets and lost 3 ns of setup. Neither was kept.
- The capacitance miss is one read-data net of ``u_seglist_2`` at ss and tt, which the flow's extraction reads under the macro's limit.
- Paths that touch the SRAMs rest on their typical-only Liberty derated by 10%, and the SRAMs' power on the 6 mW each that the budget states, so those figures are estimates.
