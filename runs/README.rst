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
   * - limits stage on OpenROAD's extraction (current layout)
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

Detailed routing of runs 2, 4 and 5 of the closure series diverged (45,000 to 111,000 violations) and was stopped.
Those runs carried the measured stage margins, a 40% slew margin at global route, or a clock-pin slew bound of 0.15 ns, and none of those settings was kept.
