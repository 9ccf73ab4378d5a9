Layer RC correlation
====================

The specification asks the flow's layer RC to place the 200 worst setup endpoints after global route within 0.6 ns of their extracted slack.
The first comparison took the extracted slack of the final layout, so every repair after global route (ECO, limits, hold padding) counted as an RC error too.
``make rc-correlation`` now compares the global-route stage's own slack with OpenROAD's extraction (the one sign-off reads) of the detailed routes of the same netlist, in the flow's own mode, so that only the wires differ (``drt_extracted_slack.tsv``).

The outlier of the layout of ``446de25``, ``u_seglist_2.u_macro/csb0`` (0.76 ns), lies on the path from ``scan_en`` to a list macro's chip select.
The flow times ``scan_en`` on the core clock so that its tree is built and repaired, while sign-off holds it at 0 in the functional mode and at 1 in shift, so that path is the flow's alone.
Its last net, from ``load_slew25012`` to the pin, was 36 um of met3 in the detailed route against 62 um of met3 in the global-route guide, and the rest of the difference lay upstream on the enable's tree; we did not trace the whole tree net by net.

.. list-table::
   :header-rows: 1

   * - Layout
     - Layer RC
     - Outside 0.6 ns
     - Mean (ns)
     - Largest (ns)
     - Where
   * - r2 (repair on global routes from placement on)
     - fitted on the router's extraction
     - 6
     - -0.06
     - -1.09
     - clock-gate test enables (``SCE``) at the end of the ``scan_en`` tree, estimate optimistic
   * - release (``a5a9fee``)
     - capacitance raised 2 to 11% a micron to OpenROAD's extraction
     - 17
     - +0.15
     - +0.96
     - setup's long arithmetic paths, estimate pessimistic

In r2 the last nets of the ``scan_en`` tree carried 1.5 to 2 times more capacitance extracted than estimated (``load_slew18958`` 0.170 against 0.261 pF, ``load_slew20546`` 0.071 against 0.137 pF), and the reference arrival of the port budgets moved from 2.67 to 2.95 ns with the extracted clock wires.
In the release layout the worst estimate at ``u_setup.s1_square_y[18]`` (1.86 ns against 2.83 ns extracted) runs through ``rebuffer5787``, a ``buf_1`` driving 0.037 pF over a global route that detours round channel 1-2.
The detailed router found a shorter way, and another path became the worst at that endpoint.
So the remaining misses are routes that detour in global routing and not in detailed routing, where the overflow is; the per-layer factors move the mean, not these.
Raising the capacitance factors moved the mean from -0.06 to +0.15 ns and the spread to -0.30 to +0.65 ns (5th to 95th percentile).

What we would try next: less overflow in channel 1-2, which removes the detours, and a fit of the factors on this comparison itself rather than on the capacitance of routed wires.
