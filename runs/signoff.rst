Sign-off of the previous layout
===============================

The whole sign-off ran on the layout built from commit ``3c26e59``, before the clock spine (``make final views``, then ``signoff run signoff/trace_renderer.toml --record``).
Every check passes but electrical, whose slew misses stand in the pending list, and the verdict is SIGNOFF OPEN.
The figures are in ``runs/signoff.csv``.

Lines from the report
---------------------

::

    PASS  bench        15 of 15 items passed
    PASS  mutants      2 of 2 items passed
    PASS  coverage     3 of 3 items passed
    OPEN  electrical   17 of 19 items passed
            fail slew/func/ss_100C_1v60: 10 pins over; worst load_slew28619/A 0.5941 ns (at most 0.5)
    PASS  sdc          23 of 23 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          202 of 202 items passed
    PASS  goals        2 of 2 items passed
    SIGNOFF OPEN trace_renderer (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, ss_100C_1v60
     - +0.441 ns
   * - Hold slack, ff_n40C_1v95 (ss, tt)
     - +0.091 ns (+0.463, +0.187)
   * - Mean core clock arrival at ss, skew
     - 4.29 ns, 0.30 ns
   * - Register clock-pin slew at tt
     - 143 ps
   * - Port skew
     - 0.20 ns
   * - Power on the workload (SRAMs)
     - 125.8 mW (90.2 mW)
   * - Static IR drop
     - 0.05% (0.88 mV)
   * - Coverage, lines and branches
     - 99.5%, 98.2%
   * - Mutants caught, all and control
     - 86.7%, 95.0%
   * - Cells, synthesis
     - 38,457
   * - Wire length
     - 2.94 m

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout run 1 (synthesis at 1.10)
     - Current layout
   * - Setup slack at ss
     - +0.49 ns (sign-off), flow's extraction -0.05 ns
     - +0.44 ns (sign-off)
   * - Hold slack
     - -0.018 ns at tt, one scan-data pin
     - +0.091 ns
   * - Slew pins over 0.5 ns at ss
     - 980
     - 10
   * - Missing port buffers
     - 2
     - 0
   * - Register clock-pin slew at tt
     - 156 ps (9 pins over)
     - 143 ps
   * - DRC markers
     - 10 (ct.1_b)
     - 0

The ct.1_b markers lay in five set flops (sdfstp) of the sorter's bucket heads.
The cell's li1 port of SET_B has a contact that the LEF leaves out, and the router's own contact overlapped it into a bar.
The set-up's LEF copy now drops that li1-only port, so the router reaches the pin on met1.
Synthesis aims with a late derate of 1.30, which took the stroke-setup divider steps out of the worst paths, and placement buffers every port.

Project's own scripts on the same layout
----------------------------------------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``make layout-check``
     - pass: 45.0% at first placement, outline 1.60, pin sides, macro slots and orientations, nine chains, routing layers
   * - ``make scan_flush``
     - pass: every chain shifts 256 or more bits through and out, on the final netlist
   * - ``make clock-extracted``
     - fail: insertion 4.505 ns (limit 3.5), skew 0.293 ns (limit 0.6)
   * - ``make rc-correlation``
     - fail: 33 of 200 outside 0.6 ns, mean difference -0.194 ns, largest 1.027 ns
   * - ``make stage-margins``
     - fail: 95th-percentile loss 4.93 ns (placement), 2.71 ns (clock tree), 1.75 ns (global route), margins 0

Each of these scripts has been seen to fail: the clock, correlation and margin scripts on this layout, the floorplan check on a clean-checkout CI run that lost chains behind repair buffers, and the scan flush on a wrong chain length.

Not checked
-----------

- Glitch power, because the workload's activity comes from a run without cell delays.
- The SRAMs' own timing beyond their typical-only views, which the flow derates by 10%.
- The remaining 266 of 25,412 compare points of the RTL check rest on 20,000 random cycles, not on a proof.
