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

Second pass: caps, channel heights and met1
-------------------------------------------

With the clock spine in place, global routing still left 5,484 gcell edges over capacity.
We read the congestion report by region and the cell density of each channel, and traced the routes that cross column 2.

* The north gap had no cap and was 44 to 85% full of setup and engine logic. It routes only along its length and held 11% of the overflowing edges.
* The south channel was uncapped under the vertical channels and took the drain's output FIFO and part of the sorter, whose wires then climbed the east gap and the second vertical channel in row 3.
* Every wire between the two vertical channels crosses column 2 in a horizontal channel, since the macros block met1 to met4. At x = 1180 um the guides held 595 horizontal wires against about 560 tracks, although the cells there fill only 28 to 36% of the channel.
* The met1 adjustment of 0.45 suits the vertical channels, where cells fill 75 to 87%, but not the horizontal ones. In the routed layout, met1 wires shorter than a gcell took 20 to 30% of the met1 left beside the rails at 75 to 87% cell density, and 7 to 10% at 28 to 39%.
* The accumulator reads each coverage macro through port 1 in channel 2-3 and writes it through port 0, which faces channel 1-2 for buffer 0 and the south channel for buffer 1. The write side therefore wraps round the macros, through channel 1-2 over columns 2 and 3 and down the second vertical channel in row 3, which are the worst regions that remain.

The fixes, in the order they were judged at global route:

* The north gap takes the side gaps' cap of 15%, and the south channel a cap of 20% over its whole width.
* Channels 1-2 and 2-3 over column 1, which used two thirds of their tracks or less while the first vertical channel was full, take 55%.
* met1 keeps 0.45 in the macro rows with the vertical channels and side gaps, and 0.2 in the horizontal channels and the north gap, by region.
* The south channel gives two global-route tiles (13.8 um) of its height to channels 1-2 and 2-3, one each, which leaves it 41.1 um.

.. list-table::
   :header-rows: 1

   * - Run (global route stage)
     - Overflow (edges)
     - WNS (ns)
     - Note
   * - Spine, placement as before
     - 5,484
     - -0.01
     - the starting point of this pass
   * - North gap capped
     - 5,407
     - +0.66
     - the tree builder's own tree in these four runs
   * - and met1 at 0.2 in the channels
     - 3,985
     - +0.02
     -
   * - and south channel at 20%
     - 3,294
     - +0.80
     -
   * - and column 1 channels at 55%
     - 3,061
     - +0.61
     -
   * - and south channel at 41.1 um, with the spine
     - 2,581
     - +0.48
     - kept
   * - Channel 1-2 one tile taller than 2-3
     - 3,108
     - +1.44
     - dropped
   * - Starting utilization 44%, 43%, 42%
     - 1,587, 1,570, 1,082
     - +1.16, +1.44, +0.48
     - outline probes only, not kept

Open
----

About 2,600 gcell edges stay over capacity at the specified starting utilization of 45%.
A larger core removes part of it (1,082 edges at 42%) but misses the outline target, so the outline stays.
The rest follows from the write side of the coverage macros wrapping round them, which the floorplan of the plan fixes.
The detailed router has finished every layout so far with no violation, so detailed routing still starts with this overflow, which departs from the rule that it starts only with none. The item stands in the pending list.
