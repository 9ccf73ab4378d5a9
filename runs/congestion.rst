Congestion in the horizontal channels
=====================================

The first placement of the full netlist left 29,860 global-route edges over capacity.
Most of it lay in channel 1-2 over column 2 (5,175 edges), over ``u_cov_3``, in channel 2-3 over column 2 and over ``u_link``.

Cause
-----

The horizontal channels are 73 um tall.
Their cells route along the channel on met1, half of which the rails and cell pins take, and on met3.
About 80% of the overflowing nets there are shorter than 200 um and lie inside the engines, and the nets crossing the SRAM columns (160 to 280 per column against about 600 tracks) are not the limit.
So the cells were packed too densely in the channels, not routed too far.

Fix
---

Global placement holds the horizontal channels to 40% and the side gaps to 15% density, and leaves the rest of the core to the placer.
Routing-driven placement stays on.

.. list-table::
   :header-rows: 1

   * - Run
     - Global-route overflow (edges)
     - Detailed-route violations
   * - No density caps
     - 29,860
     - not routed
   * - Channels at 40%
     - 18,576
     - 0 (probe)
   * - Channels at 40%, layer RC from the set-up (real2)
     - 9,322
     - 824 (548 shorts, 268 spacing)
   * - Ring pins moved, side gaps at 15% (real3)
     - 5,483
     - 0
   * - No double-width clock trunks (real4)
     - 6,362
     - 0

The 824 violations of real2 lay in the 20 um gaps beside ``u_cov_1`` (521) and ``u_link`` (264).
The ring pins had been placed under ``u_link``, and the channel caps had pushed cells into the side gaps.
Moving the ring pins under the first vertical channel and capping the side gaps cleared them.

Open
----

The global router still reports a few thousand edges over capacity, and the detailed router finishes them with no violation.
We record the overflow in the run table and let the detailed route judge, which departs from the rule that detailed routing starts only with no overflow.
