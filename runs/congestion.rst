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

Third pass: the named cause and three attempts
----------------------------------------------

The write ports of the coverage macros face away from the accumulator (buffer 0's port 0 faces channel 1-2, buffer 1's the south channel), so every write bus wraps round its macro.
We traced the nets of the 756 overflowing edges in channel 1-2 over column 2, the worst region, on the signed-off layout.
Every one of them is horizontal, across all twelve gcell rows of the channel, and the nets that cross them most are span engine 0's and engine 2's own (1,140 of the edge crossings), then the setup unit's write bus to ``u_seglist_2`` (four nets of 95 edges each) and only then ``u_cov_0``'s write side (197).
Any orientation of a coverage macro faces one of its two ports away from the accumulator, because port 0 and port 1 lie on opposite faces, and a register stage beside the write face would not take a wire off the channel.
So we judged the engines' cells in channel 1-2 and the channel heights to be the causes to work on, and left the accumulator as it is.

The attempts were judged at global route, on the netlist with review cases S1 and S3 fixed, in the flow that then repaired on global routes from placement on:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Overflow
     - Kept
   * - reference (r1), no margins
     - none
     - 8,270
     -
   * - 1
     - south channel 41.1 to 34.2 um, channel 1-2 given the tile (87.2 um), from the crossing counts
     - 5,368
     - no
   * - 2
     - channel 1-2 over columns 2 and 3 held to 20%, to keep the engines in the vertical channels
     - 3,659
     - no, its gain did not hold with margins in force (5,581 in r2)
   * - 3
     - core aspect 1.55 in place of 1.6, which gives the horizontal channels 14 um each and takes 21 um from each vertical channel
     - 6,869
     - no

None of the three reached zero, and each moved the overflow to the vertical channels or channel 2-3 rather than removing it.
The larger cause was the flow itself: repairing on global routes with margins from placement on upsized or buffered enough cells to double or triple the overflow (run record "Stage margins").
With placement estimates in placement and the clock tree again, the release settings give 2,054 edges (787 of them still in channel 1-2 over column 2, 379 in the second vertical channel in row 3), against 2,575 before.
Detailed routing ends with no violation from that start.

Open
----

About 2,000 gcell edges stay over capacity at the specified starting utilization of 45%.
A larger core removes part of it (1,082 edges at 42%) but misses the outline target, so the outline stays.
The rest lies mostly in channel 1-2 over column 2, where the span engines' own nets and the buses to the list macros cross.
The detailed router has finished every layout so far with no violation, so detailed routing still starts with this overflow, which departs from the rule that it starts only with none. The item stands in the pending list.
