Runs
====

One row for each layout run that decided something, newest last.
Slack and clock figures are at the slow corner (ss_100C_1v60).
Before a sign-off run they come from the flow's own extraction with the kit's maximum rules.
Overflow counts global-route edges over capacity, and DRC counts the detailed router's violations.
The run records beside this table, named in its last column, give cause and fix, and the record "First synthesis and the engine count" gives the sizing.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Core area (mm2)
     - Record
   * - grt 1, no density caps
     - global route
     - not extracted
     - not extracted
     - not extracted
     - 29,860
     - not routed
     - 3.44
     - Congestion in the horizontal channels
   * - real2, channels at 40%
     - detailed route
     - not extracted
     - not extracted
     - not extracted
     - 9,322
     - 824
     - 3.44
     - Congestion in the horizontal channels
   * - real3, ring pins moved, side gaps at 15%
     - final
     - -0.82
     - -28.1
     - +0.05
     - 5,483
     - 0
     - 3.44
     - Congestion in the horizontal channels, Core clock tree
   * - real4, single-width clock trunks
     - final
     - -0.47
     - -3.80
     - +0.04
     - 6,362
     - 0
     - 3.44
     - Core clock tree
   * - layout run 6, tree on doubled layer capacitance, ECO stage
     - final
     - -1.43
     - -24.38
     - +0.11
     - 7,468
     - 0
     - 3.44
     - Core clock tree
   * - synthesis aimed at 1.30, port buffers
     - final
     - +0.49
     - 0
     - +0.10
     - 5,724
     - 0
     - 3.47
     - Core clock tree
   * - leaf clusters of 40 within 150 um
     - final
     - +0.04
     - 0
     - +0.10
     - 6,308
     - 0
     - 3.47
     - Core clock tree
   * - SET_B reached on met1 only
     - final, sign-off
     - +0.09 (sign-off +0.44)
     - 0
     - +0.12 (sign-off +0.09 at ff)
     - 6,278
     - 0
     - 3.47
     - Sign-off of the previous layout
   * - spine with inverter trunks, balanced trees
     - final
     - -0.80
     - -4.26
     - +0.15
     - 5,484
     - 0
     - 3.47
     - Core clock tree
   * - channel caps, met1 by region, south channel 41.1 um
     - final
     - +0.04
     - 0
     - +0.15
     - 2,581
     - 0
     - 3.47
     - Congestion in the horizontal channels
   * - limits pass on full extraction after the routed repair
     - final
     - -2.88
     - -81.0
     - +0.15
     - 2,581
     - 0
     - 3.47
     - Sign-off of the spine layout
   * - north branches beside channel 1-2, six repair rounds
     - final, sign-off
     - +0.26 (sign-off +0.70)
     - 0
     - +0.14 (sign-off +0.13)
     - 2,575
     - 0
     - 3.47
     - Sign-off of the spine layout
   * - limits stage on OpenROAD's extraction (layout of 446de25)
     - final, sign-off
     - +0.25 (sign-off +0.69)
     - 0
     - +0.14 (sign-off +0.13)
     - 2,575
     - 0
     - 3.47
     - Sign-off with the limits stage
   * - flow slew limit 0.45 ns, SRAM output loads at 90%
     - final
     - +0.04
     - 0
     - +0.12
     - 2,901
     - 0
     - 3.47
     - Sign-off of the spine layout
   * - r1, S1 and S3 in the RTL, placement and clock tree repair on global routes
     - detailed route, stopped
     - not extracted
     - not extracted
     - not extracted
     - 8,270
     - 18,141 after three passes
     - 3.47
     - Stage margins
   * - g1, south channel 34.2 um, channel 1-2 87.2 um
     - global route
     - +0.59 (estimate)
     - 0
     - +0.14 (estimate)
     - 5,368
     - not routed
     - 3.47
     - Congestion in the horizontal channels
   * - g2, channel 1-2 over columns 2 and 3 at 20%
     - global route
     - +0.73 (estimate)
     - 0
     - +0.12 (estimate)
     - 3,659
     - not routed
     - 3.47
     - Congestion in the horizontal channels
   * - a3, core aspect 1.55
     - global route
     - +0.87 (estimate)
     - 0
     - +0.13 (estimate)
     - 6,869
     - not routed
     - 3.45
     - Congestion in the horizontal channels
   * - r2, S2 constraints, margins 0.5, 0.45 and 0.4 ns
     - final
     - -6.97
     - -53.9
     - +0.13
     - 5,581
     - 0
     - 3.45
     - Stage margins
   * - r3, margins 0.7, 0.6 and 0.45 ns, layer RC on OpenROAD's extraction
     - limits, stopped
     - -0.12 (ECO)
     - not extracted
     - +0.13 (ECO)
     - 6,496
     - 0
     - 3.45
     - Stage margins
   * - base, placement estimates again, no margins
     - final
     - +0.26
     - 0
     - +0.14
     - 2,013
     - 0
     - 3.45
     - Stage margins
   * - base_g, global-route margin 0.45 ns, limits by resizing
     - final
     - +0.05 (OpenROAD extraction +0.30)
     - 0
     - +0.13
     - 2,054
     - 0
     - 3.45
     - Stage margins
   * - release 1.0, commit a5a9fee from a fresh clone (the settings of base_g)
     - final, sign-off
     - +0.05 (sign-off +0.30)
     - 0
     - +0.13 (sign-off +0.12 at ff)
     - 2,054
     - 0
     - 3.45
     - Sign-off of release 1.0
   * - ref, release 1.0 settings, margins 1.6, 1.5 and 0.95 ns
     - final
     - +0.10 (OpenROAD extraction +0.52)
     - 0
     - +0.15
     - 2,398
     - 0
     - 3.45
     - Release 1.1
   * - r11a, release 1.0 RTL, wire factors in the placement estimate, margins 0.8, 0.8 and 0.6 ns
     - limits, stopped
     - +0.13 (ECO)
     - not extracted
     - +0.10 (ECO)
     - 3,442
     - 0
     - 3.45
     - Release 1.1
   * - b11b, drain output buffer
     - limits, stopped on a port
     - not extracted
     - not extracted
     - not extracted
     - 3,673
     - 0
     - 3.45
     - Release 1.1
   * - b11c, drain and dispatch changes
     - final
     - +0.75 (OpenROAD extraction +0.96)
     - 0
     - +0.16
     - 2,989
     - 0
     - 3.45
     - Release 1.1
   * - b11d, as b11c, placer without the wire factors
     - final
     - +0.27 (OpenROAD extraction +0.52)
     - 0
     - +0.16
     - 2,368
     - 0
     - 3.45
     - Release 1.1
   * - b11f, as b11c, synthesis aimed at 1.15
     - final
     - +0.12 (OpenROAD extraction +0.31)
     - 0
     - +0.15
     - 3,070
     - 0
     - 3.45
     - Release 1.1
   * - g1, all three RTL changes, margins 1.1, 1.4 and 1.2 ns
     - final
     - +0.16 (OpenROAD extraction +0.35)
     - 0
     - +0.15
     - 2,306
     - 0
     - 3.45
     - Release 1.1
   * - g2, as g1, synthesis aimed at 1.20
     - final
     - +0.12 (OpenROAD extraction +0.32)
     - 0
     - +0.16
     - 2,046
     - 0
     - 3.45
     - Release 1.1
   * - i1, core at 45.4% for the outline goal, margins 1.45, 1.4 and 1.2 ns
     - final
     - +0.15 (OpenROAD extraction +0.50)
     - 0
     - +0.14
     - 2,148
     - 0
     - 3.49
     - Release 1.1 (30 pins over a slew limit)
   * - i2, as i1, margins 1.45, 0.8 and 0.8 ns
     - limits, stopped
     - not extracted
     - not extracted
     - not extracted
     - 2,715
     - 0
     - 3.49
     - Release 1.1 (447 pins over a limit)
   * - k1, k2, core of g2 moved 2.72 um south, global-route layer values at 0.9 and 1.0
     - limits
     - not extracted
     - not extracted
     - not extracted
     - 1,927; 2,183
     - 0
     - 3.50
     - Release 1.1 (619 and 190 pins over a limit)
   * - m1, as k1 with a 30% slew margin at global route
     - routed repair, stopped
     - not extracted
     - not extracted
     - not extracted
     - 2,912
     - 0
     - 3.50
     - Release 1.1
   * - m2, as k1, margins 1.1, 1.4 and 1.2 ns
     - final
     - +0.18 (OpenROAD extraction +0.32)
     - 0
     - +0.13
     - 2,661
     - 0
     - 3.50
     - Release 1.1 (24 pins over a limit)
   * - n1, n2, routed repair of m2 again with no slew margin, with twelve rounds
     - limits
     - not extracted
     - not extracted
     - not extracted
     - 2,661
     - 0
     - 3.50
     - Release 1.1 (101 and 24 pins over a limit)
   * - q1, q2, core 2362.56 x 1479.68 um, margins 1.1 / 1.7, 1.4 / 1.7, 1.2 ns
     - limits
     - not extracted
     - not extracted
     - not extracted
     - 3,470; 3,554
     - 0
     - 3.50
     - Release 1.1 (194 pins over a limit, not finished)
   * - r1, r2, OpenROAD's repair of the routed q1 and m2
     - limits
     - -5.84 (r1, ECO); +0.37 (r2, ECO)
     - not extracted
     - +0.16, +0.15 (ECO)
     - 3,470; 2,661
     - 0
     - 3.50
     - Release 1.1 (329 and 4 pins over a limit)
   * - s1, s2, core of g2, north and east edges 3.5 um from it
     - routed repair, stopped
     - not extracted
     - not extracted
     - not extracted
     - 3,632; 3,161
     - 0
     - 3.50
     - Release 1.1
   * - t1, north edge 3 um from the core, list channels at 60%, margins 1.1, 1.4 and 1.2 ns
     - final
     - +0.22 (OpenROAD extraction +0.55)
     - 0
     - +0.15
     - 2,428
     - 0
     - 3.50
     - Release 1.1 (36 pins over a limit)
   * - t2, as t1, margins 1.4, 1.4 and 1.2 ns
     - final
     - +0.25 (OpenROAD extraction +0.59)
     - 0
     - +0.14
     - 1,950
     - 0
     - 3.50
     - Release 1.1 (1 pin over a limit)
   * - t3, as t1 without the list channel cap
     - routed repair, stopped
     - not extracted
     - not extracted
     - not extracted
     - 4,175
     - 0
     - 3.50
     - Release 1.1
   * - u1, u2, routed repair of t2 with twelve rounds; limits with the halfway buffer
     - limits
     - +0.25 (ECO)
     - 0
     - +0.14 (ECO)
     - 1,950
     - 0
     - 3.50
     - Release 1.1 (1 pin, then none)
   * - release 1.1, commit d1a6f1f from a fresh clone (the settings of t2)
     - final, sign-off
     - +0.25 (sign-off +0.59)
     - 0
     - +0.14 (sign-off +0.14 at ff)
     - 1,950
     - 0
     - 3.50
     - Release 1.1
   * - x1, release 1.1 settings with the 1.0 ns slew limit, repaired in full before routing, synthesis at 1.0 ns
     - limits, stopped
     - +0.55 (limits stage)
     - 0
     - +0.14 (limits stage)
     - 4,194
     - 7
     - 3.48
     - Release 1.2 (7 off-grid violations at the limits stage's buffer)
   * - x2, slew limits of release 1.2, repaired to half before routing, release 1.1 floorplan and margins
     - final
     - +0.70 (OpenROAD extraction +0.77)
     - 0
     - +0.15
     - 2,172
     - 0
     - 3.50
     - Release 1.2
   * - y1, as x2 with south channel 34.2 um and channel 1-2 94.06 um
     - final
     - +1.21 (OpenROAD extraction +1.52)
     - 0
     - +0.16
     - 1,708
     - 0
     - 3.50
     - Release 1.2
   * - vi1_a, vq1_a, cores of i1 and q1 of release 1.1 with the settings of x2
     - final
     - +0.63, +0.26 (OpenROAD extraction +0.72, +0.39)
     - 0
     - +0.15, +0.15
     - 2,722; 3,051
     - 0
     - 3.49; 3.50
     - Release 1.2
   * - y2, as y1 with margins 1.2, 1.1 and 0.6 ns
     - final
     - +1.20 (OpenROAD extraction +1.31)
     - 0
     - +0.15
     - 1,533
     - 0
     - 3.50
     - Release 1.2
   * - vi1, vq1, cores of i1 and q1 of release 1.1 with the settings of y2
     - final
     - +1.02, +1.26 (OpenROAD extraction +1.46, +1.37)
     - 0
     - +0.15, +0.14
     - 1,830; 1,689
     - 0
     - 3.49; 3.50
     - Release 1.2
   * - release 1.2, commit f9ad429 from a fresh clone (the settings of y2)
     - final, sign-off
     - +1.20 (sign-off +1.31)
     - 0
     - +0.15 (sign-off +0.15 at ff)
     - 1,533
     - 0
     - 3.50
     - Release 1.2
   * - ECO 1, attempts 2 to 4 on the release 1.2 layout (placement of the new cells)
     - ECO stage, final; attempt 4 sign-off
     - -9.57, -1.70, +0.31
     - -107.8, -1.70, 0
     - +0.09, +0.15, +0.15
     - not measured
     - 0
     - 3.50
     - Release 1.3 (ECO 1)
   * - ECO 1 first release, commit f80ee77 from a fresh clone (hold logic in the core's corner)
     - final, sign-off
     - +0.41 (sign-off +0.42)
     - 0
     - +0.15 (sign-off +0.14 at ff)
     - not measured
     - 0
     - 3.50
     - Release 1.3 (ECO 1)
   * - ECO 1 second release, commit e738368 in the same clone
     - final, sign-off
     - +1.17 (sign-off +1.31)
     - 0
     - +0.14 (sign-off +0.13 at ff)
     - not measured
     - 0
     - 3.50
     - Release 1.3 (ECO 1)
   * - ECO 1, attempts 12 and 13 (buffers beside frozen drivers, antenna repair at no margin; 13 with antenna cures by bridges alone)
     - ECO stage, final; sign-off's electrical, goals, frozen, slack, antenna and routing checks
     - +1.26, +1.26 (sign-off +1.30, +1.27)
     - 0
     - +0.13, +0.14 (sign-off +0.13, +0.14 at ff)
     - not measured
     - 0
     - 3.50
     - Release 1.3 (ECO 1)
   * - ECO 1 third release, commit 59f5b0e in the same clone
     - ECO stage, stopped on 19 router violations
     - not measured
     - not measured
     - not measured
     - not measured
     - 19
     - 3.50
     - Release 1.3 (ECO 1)
   * - ECO 1 fourth release, commit edbcac8 in the same clone
     - ECO stage, stopped with 17 nets of router violations left
     - not measured
     - not measured
     - not measured
     - not measured
     - 17 nets
     - 3.50
     - Release 1.3 (ECO 1)
   * - ECO 1, attempt 14, trial build (midway buffers, detoured nets routed again)
     - ECO stage, final; sign-off's electrical, goals, frozen, slack, antenna and routing checks
     - +1.26 (sign-off +1.31)
     - 0
     - +0.13 (sign-off +0.13)
     - not measured
     - 0
     - 3.50
     - Release 1.3 (ECO 1)
   * - ECO 1, attempt 15, fresh clone of 791d40f (neighbours of violations, tighter detours, 95% margin)
     - ECO stage, final; sign-off's electrical, goals, frozen, slack, antenna and routing checks
     - +1.26 (sign-off +1.31)
     - 0
     - +0.14 (sign-off +0.14)
     - not measured
     - 0
     - 3.50
     - Release 1.3 (ECO 1)
   * - ECO 1 fifth release, fresh clone of 0e8ff8f (attempt 14)
     - final, sign-off
     - +1.26 (sign-off +1.31)
     - 0
     - +0.13 (sign-off +0.13)
     - not measured
     - 0
     - 3.50
     - Release 1.3 (ECO 1)
   * - ECO 1, attempt 16, project build of 0227c16 (limit-round buffers midway on long nets, four rounds)
     - ECO stage, final; not signed off (5 pins over a slew limit at the stage's end)
     - +1.26
     - 0
     - +0.12
     - not measured
     - 0
     - 3.50
     - Release 1.3 (ECO 1)
   * - ECO 1, attempt 17, project build of c30db04 (last limits stage)
     - ECO stage, last limits, final; sign-off's electrical, goals and frozen checks
     - +1.18 (last limits +1.22)
     - 0
     - +0.14 (last limits +0.13)
     - not measured
     - 0
     - 3.50
     - Release 1.3 (ECO 1)
   * - ECO 1 sixth release, fresh clone of c30db04 (attempt 17)
     - final, sign-off
     - +1.18 (sign-off +1.31)
     - 0
     - +0.14 (sign-off +0.13)
     - not measured
     - 0
     - 3.50
     - Release 1.3 (ECO 1)

Detailed routing of runs 2, 4 and 5 of the closure series diverged (45,000 to 111,000 violations) and was stopped.
Those runs carried the measured stage margins, a 40% slew margin at global route, or a clock-pin slew bound of 0.15 ns, and none of those settings was kept.
