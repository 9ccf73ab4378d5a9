Flow library
============

The flow is a small Tcl library driven by make.
It takes the synthesized netlist through floorplan, placement, clock tree, global and detailed routing, an ECO, a slew and load repair and a final stage, and then writes the hand-off views.
Each stage reads the database that the stage before it saved, runs a plain sequence of OpenROAD commands and saves its own database, DEF and SDC in ``build/layout``.
The stages run in the router, which ``tools/tools.mk`` names as ``PNR_RUN`` with a fixed thread count (``THREADS``).
Extraction for the sign-off reports and the views runs in OpenROAD.

A stage is redone when the content of one of its inputs changes, not its date.
Its ``.inputs`` file lists the checksums of the scripts, settings, constraints, technology files and the previous database that it reads, and make rewrites that file only when a checksum differs.
A stage that fails keeps its database as ``<stage>.failed.odb`` for a look, prints the end of its log and stops make.
The lines that a stage prints for the record start with ``FLOORPLAN``, ``CLOCK``, ``ROUTE``, ``ECO``, ``LIMITS`` or ``FINAL``, and make repeats them after the stage.

The technology set-up (``make tech``) runs before synthesis and writes ``build/tech``, which every stage and synthesis read.
It is redone in the same way when one of its scripts changes (``build/tech/setup.inputs``).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Make target
     - Scripts
     - What it does
   * - floorplan
     - ``floorplan``
     - ``flow/floorplan.tcl``, ``flow/pdn.tcl``, ``flow/scan_replace.tcl``, the block's ``macros.tcl`` and ``pins.tcl``
     - Sizes the core from the netlist, places the macros, taps and pins, builds the power grid and swaps every flop for its scan twin
   * - place
     - ``place``
     - ``flow/place.tcl``, ``flow/scan_stitch.tcl``, ``scripts/endpoint_slack.tcl``, the block's ``place_regions.tcl``
     - Global placement under the block's density caps, scan stitching, port buffers, tie cells, repair of limits and setup on placement estimates, legalization, and the checks of constraints, unconstrained endpoints, macros and supplies
   * - cts
     - ``cts``
     - ``flow/cts.tcl``, ``flow/clock_balance.tcl``, ``scripts/clock_report.tcl``, the block's ``clock.tcl``
     - The block's own clock structure, the tree builder below it, balancing of the trees, then repair of limits, setup and hold on placement estimates and legalization
   * - grt
     - ``grt``
     - ``flow/route.tcl`` (``ROUTE_STAGE=grt``), the block's ``route_regions.tcl``
     - Global routing, repair of limits, antennas, setup and hold on the global routes, and the route guides for detailed routing
   * - drt
     - ``route``
     - ``flow/route.tcl`` (``ROUTE_STAGE=drt``)
     - Detailed routing along the guides, with up to three rounds of antenna repair, and a stop on any router violation
   * - eco
     - ``eco``
     - ``flow/eco.tcl``, the router's hook in ``tools/``
     - Repair of limits, setup and hold on the routed block's extracted wires, with only the touched nets routed again
   * - limits
     - none of its own (``final`` runs it)
     - ``flow/limits.tcl``, ``scripts/extract_rc.tcl``
     - Rounds of slew and load repair on OpenROAD's extraction, the one that sign-off reads, until none is over its limit
   * - final
     - ``final``
     - ``flow/final.tcl``, ``scripts/gds_merge.py``
     - Fill, the router's extraction at each corner, timing, limits, antennas, clock and grid reports, static IR drop, the netlist without physical cells, and the merged GDS
   * - views
     - ``views``
     - ``flow/views/*.tcl``, ``flow/views/manifest.py``, ``scripts/extract_rc.tcl``
     - SPEF, constraints and a timing model for each corner, the abstract, and ``build/views`` with its manifest, as the integration notes list them

Placement and the clock tree repair setup on placement estimates, whose wires are priced as extracted (section Placement estimates), and global route on its own routes with the refitted layer values and the block's route adjustments (``set_route_adjustments`` in ``flow/session.tcl``).
Each of the three stages repairs setup to its own margin (section Stage margins).
The limits stage mends what is left over a slew or load limit on OpenROAD's extraction by resizing drivers, with one buffer on an SRAM output's net, and keeps the round with the fewest misses.

The ECO stage calls the router's own repair of a routed block where ``tools/pnr_hooks.tcl`` defines one, or else extracts both corners itself and repairs with OpenROAD's commands.
Setting ``ECO_SPEF_DIR`` makes it read sign-off's parasitics instead.

Settings by stage
-----------------

The block's settings stand in ``flow/trace_renderer/config.tcl``, in the order of the stages.
The tables give the main ones, with the reason that the config's comments record.

Synthesis aim
~~~~~~~~~~~~~

Synthesis trades spare time for area, so its paths end close to the late derate that it aims at, and that aim decides how much placement has to repair.
It aims beyond the layout's derate of 1.05 by what placement then adds: the wires of the placement estimate, the scan muxes, the clock gates and the stage margin.
With placement estimates priced as extracted, we synthesized the release 1.1 RTL at three aims and placed each with the same settings (runs/README.rst, runs g1, g2 and b11f).

.. list-table::
   :header-rows: 1

   * - Aim
     - Cells
     - Endpoints under the margin at placement, clock tree, global route
     - Overflow
     - Final setup slack (ns)
   * - 1.30 (release 1.0)
     - 38,858
     - 0, 0, 0
     - 2,306
     - +0.35
   * - 1.20
     - 38,136
     - 0, 1, 1
     - 2,046
     - +0.32
   * - 1.15 (RTL before the setup change)
     - 37,142
     - 0, 1, repair of 3,184 cells
     - 3,070
     - +0.31, against +0.96 at 1.30 on the same RTL

The margins were 1.1, 1.4 and 1.2 ns in the first two runs and 0.8, 0.8 and 0.6 ns in the third.
At 1.20 placement meets its margin without setup repair and the later stages repair one endpoint each, for 722 cells fewer than at 1.30, so synthesis aims at 1.20 (``tools/synth.tcl``).
At 1.15 global route had to repair thousands of cells and the final slack fell by 0.65 ns.

Floorplan
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - ``core_aspect``, ``core_utilization``
     - 1.6, 0.45
     - The specification's rectangle and starting utilization
   * - ``core_margin``, ``core_margin_north``
     - 5.0, 3.0 um
     - Room for the signal pins between die and core edge. The north edge has no pins, and 3 um there keeps the die of release 1.1 (5% more cell area than at RTL freeze) inside the outline goal of 3.54 mm2 without moving anything in the core (run record "Release 1.1")
   * - ``north_gap``, ``west_gap``, ``east_gap``
     - 17.5, 20.0, 20.0 um
     - Every face of the SRAMs has pins, so no outer macro sits flush. Each gap holds at least six rows, which get taps, tie cells and the routes to the outer face
   * - ``south_channel``
     - 34.2 um
     - Carries the clock spine, the south pins and the write side of coverage buffer 1. At 55 um it used 35 to 50% of its tracks while the channels over column 2 were about 22 tracks short on each global-route edge, so two global-route tiles of its height went to them. A third went to channel 1-2 in release 1.2 (section Overflow)
   * - ``channel_12_share``
     - 0.527
     - Channel 1-2 gets the south channel's third tile, 94.06 um against 87.16 um for channel 2-3, because its horizontal edges over column 2 held 28% of the overflow
   * - ``min_sram_channel``
     - 60 um
     - Narrower channels between SRAMs overflowed
   * - ``sram_top_pitch``, ``sram_top_offset``
     - 6.9, 0.8 um
     - A macro top edge 0.8 um above a multiple of the global-route tile routed, and 2.5 or 3.6 um above it overflowed
   * - ``macro_halo``
     - 4.0 um
     - Keeps the pins on every face of a macro reachable
   * - ``pin_hor_layer``, ``pin_ver_layer``, ``pin_mouth_extension``
     - met3, met2, 25 um
     - Side pins on met3 and south pins on met2. Stream pins may spread this far past the mouth of their channel
   * - ``met4_width``, ``met4_spacing``, ``met4_pitch_target``
     - 1.6, 1.7, 54.0 um
     - Met4 straps in pairs wherever no macro is, on the pitch nearest the target that puts a pair in each side gap
   * - ``met5_width``, ``met5_pitch``, ``met5_offset``
     - 1.6, 27.2, 13.6 um
     - The pitch is 8 met5 tracks and 10 rows, so every channel gets both nets. The straps cross the macros and are the block's supply pins
   * - ``sram_power``, ``ir_drop_limit``
     - 0.006 W, 2.0%
     - The specification's figure for each SRAM and its limit on each rail

Placement
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - ``place_density``
     - 0.55
     -
   * - ``horizontal_channel_density``
     - 40%
     - At the full density, global routing overflowed on 29,900 gcell edges against 18,600 with the caps, so the vertical channels fill more
   * - ``west_channel_density``
     - 55%
     - Over column 1 the horizontal channels used two thirds of their tracks or less, while the first vertical channel was full and one span engine spilled across column 2
   * - ``south_channel_density``
     - 20%
     - At 40% the south channel took the drain's output stage and much of the sorter, whose wires then climbed the east gap and the vertical channels
   * - ``list_channel_density``
     - 60%
     - The vertical channels between the list macros held 200 to 750 overflowing gcell edges each in the runs of release 1.1, the most of any region and the most variable between runs
   * - ``side_gap_density``
     - 15%
     - The side gaps and the north gap are routing space. Detailed routing failed in the side gaps once cells filled them, and the open north gap held 11% of the overflowing gcell edges
   * - ``place_setup_margin``
     - 1.2 ns
     - See Stage margins
   * - ``place_slew_margin``
     - 50%
     - See Slew limits
   * - ``tie_separation``
     - 2.0 um
     -

Clock tree
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - ``clock_spine_cell``, ``clock_spine_inverter``, ``clock_tap_cell``
     - clkbuf_16, clkinv_16, clkbuf_16
     - Root buffer, inverting trunk and branch stages, and the taps of the block's own spine
   * - ``clock_sink_slew``
     - 0.2 ns
     - A bound of 0.15 ns added leaf buffers in the crowded channels, and detailed routing then diverged
   * - ``clock_tree_skew``
     - 0.15 ns
     - For each tree below a tap. The taps are balanced by the spine and by ``flow/clock_balance.tcl``
   * - ``clock_cluster_size``, ``clock_cluster_diameter``
     - 40 sinks, 150 um
     - Took one or two levels out of the builder's tree over the whole core (4.00 to 3.51 ns at this stage)
   * - ``clock_estimate_factor``
     - 2.0
     - The extracted clock nets of the first routed trees carried twice the load that the placement estimate gave them, so the layer capacitance is doubled while the tree is built
   * - ``clock_delay_cells``, ``clock_balance_tolerance``, ``clock_balance_rounds``
     - clkbuf_2 (0.18 ns), clkdlybuf4s15_1 (0.36 ns), 0.12 ns, 6
     - The trees below the taps differ by up to four levels. Each round puts at most one delay cell of at most three quarters of the gap in front of an early tree, because a delay cell also slows the edge into the tap
   * - ``clock_insertion_limit``, ``clock_skew_limit``
     - 3.5, 0.6 ns
     - The specification's limits, which the clock reports check
   * - ``cts_setup_margin``
     - 1.1 ns
     - See Stage margins
   * - ``cts_slew_margin``
     - 50%
     - See Slew limits
   * - ``hold_margin``
     - 0.15 ns
     - Covers the fast corner's extracted wires, which took up to 0.06 ns of hold slack after global route. Hold is repaired with ``scan_en`` free, so shift paths are padded too

Routing
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - ``layer_adjustment`` met1 to met4
     - 0.45, 0.35, 0.1, 0.1
     - Room for pin access on the lower layers, read by the router alone. Given before placement, the placer would swell its cells by them
   * - ``channel_met1_adjustment``
     - 0.2
     - Short met1 wires took 20 to 30% of the met1 capacity beside the rails where cells filled 75 to 87%, and 7 to 16% where they filled 28 to 53%. So the horizontal channels and the north gap keep the kit's usual 0.2 and the macro rows keep 0.45
   * - ``grt_setup_margin``
     - 0.6 ns
     - See Stage margins
   * - ``grt_slew_margin``, ``grt_cap_margin``
     - 50%, 20%
     - See Slew limits. The load margin keeps room for the wires that extraction adds
   * - ``antenna_ratio_margin``, ``antenna_iterations``
     - 30%, 5
     -
   * - ``droute_end_iteration``, ``antenna_rounds``
     - 64, 3
     -

Global overflow is recorded and does not stop the flow (section Overflow).
Every layout so far has routed in detail without a violation.

ECO and limits
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - ``eco_setup_margin``
     - 0.05 ns
     - Setup is closed here on extracted wires
   * - ``eco_hold_margin``
     - 0.1 ns
     - The clock-tree stage's hold margin less the part that extraction at the fast corner already shows
   * - ``eco_slew_margin``, ``eco_cap_margin``
     - 10%, 10%
     - With no margin the routed repair ended at 11 slews over the limit on the router's extraction and 101 on OpenROAD's (run n1 of release 1.1)
   * - ``limits_slew_margin``, ``limits_cap_margin``, ``limits_rounds``
     - 3%, 3%, 6
     - The repair reads OpenROAD's extraction, which sign-off reads, so little is kept in hand. The router's own extraction read up to 18% less wire capacitance on the nets that sign-off then found over their limits. One layout was still converging after three rounds (69, 24, 8 and 4 pins)

The router's repair of the routed block (``tools/pnr_hooks.tcl``) takes up to twelve rounds, each of which it takes back when it costs more than it mends.
On the release 1.2 layout its first round found 10 pins at or over a limit, mended them with 20 repeaters, and was kept with none left, so the limits stage found nothing to mend.
On release 1.1 it had stopped after its seventh round, which it took back, with one slew over the limit on its own extraction.
The limits stage resizes the driver of each net over a limit, buffers an SRAM output next to the macro, and buffers the net of a driver already at its family's strongest cell halfway along it, moved out of any macro under that point.
The last case is a scan hop across a macro column: on the release 1.1 layout one ran 712 um from a ``buf_16``.
A round whose detailed routing stops, for instance on a resized cell without pin access, ends the stage, and the stage always keeps its best round.
A buffer that a round inserts is legalized with the resized cells; until release 1.2 it stayed where it was put, off the rows, and one such buffer left 7 off-grid violations (run x1).

Technology set-up
-----------------

The set-up is generated from the installed kit at build time by ``flow/setup/setup.mk``.
It never edits the kit, and it only removes or tightens: it leaves cells out, narrows the lists that a step may pick from, and writes copies of the SRAM views with a bound added or a bound moved into the constraints.
``flow/setup/tech.py`` writes ``build/tech/tech.tcl``, which names the views, the libraries of the three corners, the cell lists and the layer ranges, and ``dont_use.txt`` beside it.
It stops when a named cell is missing from the kit, a named layer is no routing layer of the technology LEF, or a view is missing.
``flow/setup/sram_views.py`` writes the SRAM copies, and ``flow/setup/layer_rc.py`` the layer values of the next section.

Cells that no step may pick
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cells
     - Reason
   * - ``lpflow_*``, ``probe_p_*``, ``probec_p_*``, ``macro_sparecell``
     - Other supplies, isolation, level shifting, probes and spares, none of which the block has a use for
   * - ``clkbuf_*``, ``clkinv_*``, ``clkinvlp_*``
     - Clock cells stay on the clock tree
   * - ``clkdlybuf4s*``, ``dlygate4sd*``, ``dlymetal6s*``
     - Delay cells, for hold repair and clock balancing only
   * - ``dl[rx][bt][np]_*``
     - Latches
   * - ``dlclkp_*``
     - The clock gate without a test enable. The block's gates are ``sdlclkp``
   * - ``edfxbp_*``, ``edfxtp_*``
     - Enable flops, whose scan twins are slow
   * - ``dfbb[np]_*``, ``df[rsx]bp_*``
     - Flops with both outputs or both set and reset
   * - ``ebufn_*``, ``einv[np]_*``
     - Three-state drivers
   * - ``*_0``
     - Drive strength 0

Synthesis also leaves out the scan flops (``sdf*``, ``sedf*``), because every plain flop is swapped for its scan twin after the floorplan (``dfxtp``, ``dfrtp``, ``dfstp`` and ``dfrtn`` to ``sdfxtp``, ``sdfrtp``, ``sdfstp`` and ``sdfrtn``).

Cells by job
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Job
     - Cells
     - Note
   * - Clock tree
     - clkbuf_4, clkbuf_8, clkbuf_16, clkinv_4, clkinv_8, clkinv_16, root clkbuf_16
     - Allowed only while the tree is built. The inverters join the buffers because an inverter stage is about half a buffer stage, and a tree of buffers alone reached 4.3 ns of insertion against 3.0 ns with both
   * - Hold repair
     - dlygate4sd1_1, dlygate4sd2_1, dlygate4sd3_1, buf_1, buf_2
     - The delay cells are allowed only during hold repair
   * - Taps
     - tapvpwrvgnd_1
     - Tap distance 14 um, so each row gets a tap every 28 um
   * - Ties
     - conb_1 (HI and LO)
     - Padded by one site on each side at every legalization
   * - Fill
     - fill_1, fill_2, fill_4, fill_8
     - Placed by the final stage. The decap cells are listed so that the final netlist leaves them out, and no stage places them
   * - Antenna repair
     - diode_2
     -
   * - Scan outputs
     - buf_4
     - Drives each ``scan_out`` pin from its chain's last flop

The set-up's copy of the cells' LEF leaves out the li1 port of ``SET_B`` on ``dfstp`` and ``sdfstp``.
The kit's LEF omits that port's contact, and a via that the router drops onto the port overlaps the contact and forms a bar that breaks rule ct.1_b.
The pin keeps its met1 port.

Layers
~~~~~~

.. list-table::
   :header-rows: 1

   * - Use
     - Layers
   * - Signals
     - met1 to met4
   * - Clock nets
     - met3 to met4, except the nets below the taps, which route on the signal layers
   * - Power grid
     - met4 and met5, with met1 rails
   * - Site
     - unithd

Met5 carries no signal because the chip shares it.

SRAM views
~~~~~~~~~~

The kit gives each SRAM one LEF and one Liberty view, at the typical corner (``TT_1p8V_25C``).
The flow, synthesis and sign-off read run-time copies in ``build/tech``:

- The LEF copy gives every input pin a gate area (``ANTENNAGATEAREA 0.06``), so that antenna repair protects the nets into the SRAMs. The script stops unless every input pin gets one.
- The Liberty copy gives every input pin the library's ``default_max_transition`` (0.5 ns) as its own ``max_transition``, since the timer applies the default to outputs only. The address and mask buses (``addr*``, ``wmask*``) take it in place of their 0.04 ns, which lies at the end of their tables and which no driving cell meets. The script stops unless it replaces the bus limits and adds the others (section Slew limits).

Every corner reads the typical view, and the constraints derate the SRAMs by 10% each way.
Figures that rest on it are estimates.

Layer RC
--------

``flow/setup/layer_rc.py`` computes one value a micron for each metal layer from the kit's OpenRCX rules, once for each rule file, and writes ``layer_rc_max.tcl``, ``layer_rc_nom.tcl`` and ``layer_rc_min.tcl``.

- Capacitance is that of a wire over the layer below and under the layer above, with a neighbour on each side 1.5 tracks away: the rules' fringe term plus twice their coupling term at that spacing, times the layer's fitted factor.
- Resistance is the rules' own value a micron for the layer, times its fitted factor.
- Cut resistances come from the kit's nominal LEF (mcon 9.3, via 4.5, via2 and via3 3.41, via4 0.38 ohm a cut) and are the same in all three files. ``scripts/extract_rc.tcl`` loads them into the technology before every OpenROAD extraction.
- The clock wire value is the mix of layers that a routed tree of this block used (met1 20%, met2 26%, met3 30%, met4 24%), with capacitance raised 1.57 times and resistance 1.3 times. Its extracted clock nets (126 mm, max rules) carried that much more than the mix, because a clock wire runs between neighbours on both sides and the short leaf branches add vias.

.. list-table::
   :header-rows: 1

   * - Layer
     - Capacitance factor
     - Resistance factor
   * - met1
     - 0.806 (0.789 x 1.022)
     - 0.947
   * - met2
     - 0.978 (0.935 x 1.046)
     - 0.940
   * - met3
     - 0.804 (0.724 x 1.110)
     - 0.908
   * - met4
     - 0.892 (0.821 x 1.086)
     - 0.938
   * - met5
     - 1.0
     - 1.0

The factors make estimates on global routes foretell OpenROAD's extraction with the max rules.
``flow/setup/fit_layer_rc.py`` found the first factor of each pair on a routed trial layout of this block (19,796 nets over 20 um, 2.7 m of wire on met1 to met4) against the router's own extraction, and they are typed into ``layer_rc.py``.
The second factor carries the difference to OpenROAD's extraction, which sign-off reads: a least-squares fit of each net's capacitance over its routed length on each layer, on both extractions of one later routed layout (16,973 nets over 20 um), priced a micron of met1 to met4 2, 5, 11 and 9% higher in OpenROAD's (``fit_layer_rc.py --reference``).
The router writes parasitics only from its own extraction, not from an estimate, so the unit estimates of the first fit could not be written again for this one.
The script reads four global-route estimates of that layout, each with 1 pF and 1 kilohm a micron on one layer and nothing elsewhere, which give every net's global-route length on each layer.
Capacitance is then a least-squares fit of each net's extracted capacitance over those lengths, and the factor is the fitted value over the model's.
Resistance is scaled by the ratio of drawn length to global-route length on each layer.
Global routes run longer than the drawn wires and count their pin stubs, so both factors lie under 1.
Met5 carries no signal and keeps the rules' values.
The factors were fitted against the max rules alone, and the nom and min files use the same ones.

.. list-table::
   :header-rows: 1

   * - Corner
     - Cell library
     - Rules
     - Layer values
     - Used by
   * - ss_100C_1v60
     - ss_100C_1v60
     - max
     - ``layer_rc_max.tcl``
     - The flow's slow corner (setup and hold), sign-off, views
   * - tt_025C_1v80
     - tt_025C_1v80
     - nom
     - ``layer_rc_nom.tcl``
     - Sign-off, views and reports. The flow does not time it
   * - ff_n40C_1v95
     - ff_n40C_1v95
     - min
     - ``layer_rc_min.tcl``
     - The flow's fast corner (hold), sign-off, views

Estimates on routes take the layer values alone (``read_layer_rc`` in ``flow/session.tcl``).
The set-up's plain wire values price every wire as met2 and met3, and on global routes they read 1.07 ns of slack where extraction found -0.15 ns, against 0.12 ns by the layer values.
While the clock tree is built, ``flow/cts.tcl`` doubles the layer capacitance (``clock_estimate_factor``).

Placement estimates
~~~~~~~~~~~~~~~~~~~

Placement and the clock tree time the block on estimates from where the cells stand: each net is a Steiner tree of its pins, priced as met3 across and met2 up and down (``set_signal_wire_rc`` in ``flow/session.tcl``).
These estimates run straight through the SRAMs, whose obstructions cover met1 to met4, and through the crowded channels, where the routes go round.
We measured the difference on the detailed routes of the release 1.0 layout, net by net and endpoint by endpoint, with ``make placement-estimate``.
It estimates that layout's own placement and netlist (``scripts/estimated_slack.tcl``) and sets the result against OpenROAD's extraction of its routes with the max rules, so that only the wire model differs.

- ``scripts/net_detour.tcl`` and ``scripts/net_detour.py`` give, for each region of the floorplan, the routed length over the pins' half perimeter (nets of two or three pins, whose shortest tree that is) and the summed capacitance and resistance of extraction over the estimate's (every net of 20 um and more).
- Regions are the three macro rows and the two horizontal channels, by the two macro columns and the two vertical channels.
- A net goes round a macro when a straight route between two of its pins would run through one.

.. list-table::
   :header-rows: 1

   * - Nets (release 1.0, 20 um and more)
     - Nets of two or three pins
     - Routed length / half perimeter
     - Capacitance, extraction / estimate
     - Resistance, extraction / estimate
   * - All
     - 7,327
     - 1.074
     - 1.543
     - 1.336
   * - Clear of the macros
     - 6,677
     - 1.055
     - 1.532
     - 1.326
   * - Round a macro
     - 650
     - 1.189
     - 1.659
     - 1.534
   * - Regions, lowest to highest
     -
     - 1.017 to 1.210
     - 1.344 to 1.779
     - 0.889 to 2.608

The detours alone are small: routes run 7% longer than the half perimeter, and 19% round a macro.
Most of the difference is in the price of a micron.
The layer values are fitted for global routes, which run longer than the drawn wires, so they lie under the rules' values (Layer RC), and the estimate has no vias, pin stubs or neighbours on met1.
The estimate's signal wires therefore take the capacitance and resistance ratios over all nets, 1.54 and 1.34 (``estimate_cap_factor``, ``estimate_res_factor``).
OpenROAD's estimate commands take one value a micron for the whole block, so the factor cannot follow the regions; the largest regional capacitance ratio, 1.78 in the middle column's lower rows, is 15% above the one in force.

.. list-table::
   :header-rows: 1

   * - Placement estimate of the release 1.0 routes, 200 worst endpoints
     - Mean loss (ns)
     - 95th-percentile loss (ns)
     - Largest difference (ns)
     - Outside 0.6 ns
   * - Without factors
     - 0.48
     - 0.89
     - 1.35
     - 37
   * - With 1.54 and 1.34
     - -0.03
     - 0.13
     - 0.37
     - 0

The loss here is the estimate's slack less the extracted slack of the same endpoint, with propagated clocks in both, so it is the part of a stage's loss that the wire model makes.
The factors apply at both corners.
On the release 1.1 layout the same comparison gave 1.544 and 1.342 over all nets (1.736 and 1.760 round a macro), and the factors took the 95th-percentile loss of the 200 worst endpoints from 0.65 to 0.07 ns and those outside 0.6 ns from 26 to none.
Regions in ``make placement-estimate`` are counted between the macros' edges, so their numbers follow the floorplan.

Global-route estimates
~~~~~~~~~~~~~~~~~~~~~~

Global route and the stages after it time the block on the global routes, with each layer's own values (``read_layer_rc`` in ``flow/session.tcl``) times ``route_estimate_cap_factor`` and ``route_estimate_res_factor``.
We fitted the two factors on the comparison that the specification sets, on one layout: the release 1.0 global-route stage estimated again with scaled layer values (``scripts/routed_estimate.tcl``) against OpenROAD's extraction of its detailed routes, 200 worst endpoints.

.. list-table::
   :header-rows: 1

   * - Capacitance and resistance factors
     - Mean difference (ns)
     - Largest (ns)
     - Outside 0.6 ns
   * - 1.0, 1.0 (release 1.0)
     - +0.152
     - 0.963
     - 17
   * - 1.27, 0.85 (the net totals of extraction over estimate)
     - +0.630
     - 1.541
     - 112
   * - 1.1, 0.8
     - +0.315
     - 1.182
     - 72
   * - 1.0, 0.8
     - +0.138
     - 0.962
     - 17
   * - 0.9, 0.75
     - -0.034
     - 0.745
     - 3
   * - 0.9, 0.9
     - -0.023
     - 0.746
     - 2
   * - 0.85, 0.85
     - -0.110
     - 0.642
     - 5

A positive difference is an estimate more pessimistic than extraction.
The net totals would raise capacitance and lower resistance, which made the estimate far more pessimistic, because the delay of the long nets that set the worst paths follows their resistance, which global routes price high.
We keep 0.9 for both, which centres the estimate; the two endpoints left outside 0.6 ns are ``u_setup.s1_square_y[18]`` and ``[19]``, whose global routes detour round channel 1-2.

``make rc-correlation`` compares the 200 worst setup endpoints after global route (``grt_slack.tsv``) with the same endpoints on OpenROAD's extraction of the detailed routes with the max rules, both in the flow's mode of the constraints.
The specification's target is that every one of them lies within 0.6 ns of its extracted slack, and the script fails on one outside or on one that extraction does not find.

**Correlation.**
On the release layout, the global-route estimates of the 200 worst setup endpoints lie on average 0.15 ns below their slack on OpenROAD's extraction of the detailed routes of the same netlist, in the flow's own mode, with 90% of them between -0.30 and +0.65 ns.
Seventeen lie more than 0.6 ns away, all pessimistic, the largest 0.96 ns at ``u_setup.s1_square_y[18]``, where a global route detours round the crowded channel 1-2 and the detailed route does not (``make rc-correlation``).
Before the capacitance factors carried the difference to OpenROAD's extraction, a layout repaired on global routes read 0.06 ns optimistic on average, with six outliers, all on the scan enable's tree.

Slew limits
-----------

The constraints hold each net to the figure that its loads need (``constraints/trace_renderer.sdc``, section SLEW LIMITS).
Release 1.1 held every net to the SRAM inputs' 0.5 ns.

.. list-table::
   :header-rows: 1

   * - Nets
     - Limit
     - Reason
   * - Standard-cell nets
     - 1.0 ns
     - The slow corner's Liberty holds every output to 1.5 ns (``default_max_transition``) and characterizes its delay tables at 0.63 and 1.77 ns, so a slew above 0.63 ns is read across one wide step. The kit has no noise view at the sign-off corners and nothing here analyses crosstalk, so a third of the library's limit is kept in hand. 1.0 ns is 7.5% of the clock period
   * - SRAM inputs
     - 0.5 ns
     - The macros' ``default_max_transition``, which the run-time views give every input pin (section SRAM views)
   * - Clock network
     - 0.5 ns
     - As before. The tree holds the register clock pins to 0.2 ns (``clock_sink_slew``)
   * - Ports
     - 0.5 ns
     - As before, the figure that the neighbours' budgets assume

The limit alone did not do it, because the estimates before routing read the slews of long nets low.
With the 1.0 ns limit repaired in full at placement and the clock tree and to 80% at global route (run x1), 506 pins were over 1.0 ns after detailed routing, up to 2.0 ns, on nets of 700 to 2,400 um driven by ``buf_4`` to ``buf_16``.
On release 1.1, repaired to 0.4 ns at global route, the nets over their limit after routing had ended at 0.55 ns at the median.
So placement, the clock tree and global route repair to half the limit (``place_slew_margin``, ``cts_slew_margin`` and ``grt_slew_margin`` of 50%), and synthesis aims at 0.5 ns (``tools/synth.tcl``).
Before routing, standard-cell nets are held to 0.5 ns as in release 1.1, and SRAM inputs and ports to 0.25 ns.
After routing, a net's slew must now double its estimate before the routed repair has to mend it.

``make mended-nets`` lists the nets over their limit on OpenROAD's extraction of the detailed routes, how the routed repair and the limits stage mended each, and their lengths and overflowing gcells (``scripts/mended_nets.tcl``, ``scripts/mended_nets.py``).
The first measurement was on the release 1.1 layout, and the run record of release 1.2 gives the table.
The stage figures come from the stage logs:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - x1
     - x2
     - Release 1.2 (y2)
   * - Slews found before routing: placement, clock tree, global route
     - 659, 42, 160
     - 463, 15, 61
     - 1,820, 244, 454
     - 1,714, 255, 501
   * - Buffers added for them
     - 789, 116, 211
     - 602, 43, 64
     - 1,287, 136, 333
     - 1,187, 135, 309
   * - Global-route overflow (gcell edges)
     - 1,950
     - 4,194
     - 2,172
     - 1,533
   * - Nets over their limit after detailed routing
     - 154 (329 pins)
     - 506 pins
     - 29 (82 pins)
     - 2 (3 pins)
   * - Routed repair: slews found, repeaters
     - 313, 365
     - 327, 277
     - 39, 51
     - 12, 20
   * - Pins over a limit at the limits stage's first round
     - 1
     - 14
     - 2
     - 0
   * - 95th-percentile losses: placement, clock tree, global route (ns)
     - 0.79, 1.84, 1.47
     - not reached
     - 0.84, 0.84, 0.24
     - 0.32, 0.60, 0.19

Run x1 also synthesized at 1.0 ns, which left 1,337 cells fewer and a smaller core, so synthesis now aims at the layout's 0.5 ns and the release 1.1 netlist comes out unchanged.
Runs x2 and y2 differ in floorplan and margins (section Overflow).
Placement now finds 1,055 more slews over its target than release 1.1, at the same 0.5 ns for standard-cell nets.
The 529 SRAM inputs and 192 ports, whose target before routing fell to 0.25 ns, can account for at most 721 of them, and the rest was not traced.

Sign-off's electrical check applies the Liberty's and the constraints' limits, the tighter of the two.
Its ``[[timing.macro_pin]]`` entry holds the 196 SRAM address and mask pins to the constraints' limit in place of their own 0.04 ns, as its note says.
A limit in the constraints can name the design, ports and clocks but no pin, so sign-off holds every SRAM input to 1.0 ns.
A view's ``default_max_transition`` does not reach input pins either: OpenROAD's timer, with the kit's SRAM views edited to 0.1 ns and the constraints' 1.0 ns, reported 126 address and mask pins over their own 0.04 ns and no data or control input, on the release 1.2 layout at ss.
``make sram-slew`` checks them against 0.5 ns on the hand-off parasitics at the slow corner (``scripts/sram_input_slew.tcl``).
Sign-off reported ``0 pins over; worst u_cov_1.u_macro/addr1[5] 0.4731 ns (at most 0.5)`` at ss on release 1.1, and the run record of release 1.2 gives its new line.

Stage margins
-------------

Placement, clock tree and global route each carry their own setup margin (``place_setup_margin``, ``cts_setup_margin``, ``grt_setup_margin``), which ``scripts/stage_margins.py`` measures on the final layout with ``make stage-margins``.

- Each stage writes the setup slack of every endpoint at the slow corner in ``<stage>_slack.tsv``, on its own estimate: placement estimates for placement and the clock tree, global routes for global route.
- The reference is the final layout on OpenROAD's extraction with the max rules, the parasitics that sign-off reads, at ss in the functional mode (``final_extracted_slack.tsv``).
- For the 200 worst setup endpoints of each stage, the loss is the stage's own slack less the slack on that extraction.
- The margin must be at or above the 95th percentile of the loss. The script fails when it is not, or when fewer than 200 endpoints are common to both tables.

The script splits each loss into a clock part and a data part, from the slack, the arrival at the path's first pin and the arrival at the endpoint.
The clock part is the change of the required time, which moves with the capture clock, less the change of the first pin's arrival, which moves with the launch clock.
The data part is the change of the arrival from the first pin to the endpoint, which moves with the cells and wires of the path.
The two add up to the loss, and the report lists them for the 20 worst losses of each stage.

Each stage repairs setup to its margin on its own estimates: placement and the clock tree on placement estimates priced as extracted (section Placement estimates), global route on its global routes.
On release 1.1 the clock tree and global route lost 1.84 and 1.47 ns at the 95th percentile, against margins of 1.4 and 1.2 ns.
Those losses came with the routed repair, which mended 154 nets after detailed routing and added 365 repeaters, and the repeaters had no place in any estimate before routing.
With the slew limits of section Slew limits the routed repair mends a few nets, and the losses are what the estimates miss of the wires themselves.

We derive the margins from the layouts of release 1.2.
Four layouts built at 1.4, 1.4 and 1.2 ns (runs x2 and y1, and the cores of runs i1 and q1 of release 1.1, which converged badly then) lost up to 1.14, 1.07 and 0.53 ns at the 95th percentile, so the margins are those figures rounded up to the next 0.1 ns: 1.2, 1.1 and 0.6 ns.
The layout built with them holds the rule at every stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - Margin (ns)
     - 95th-percentile loss (ns)
     - Mean loss (ns)
     - Clock part, 20 worst (ns)
     - Data part, 20 worst (ns)
   * - Placement
     - 1.2
     - 0.32
     - -0.31
     - 0.10
     - 0.29
   * - Clock tree
     - 1.1
     - 0.60
     - 0.16
     - 0.06
     - 0.59
   * - Global route
     - 0.6
     - 0.19
     - -0.07
     - -0.17
     - 0.38

The figures are those of run y2, the layout of release 1.2; the clock and data parts are the means over each stage's 20 worst losses.
Its largest losses at every stage are the stripe outputs from ``u_drain.buffer_rd_ptr``, the select of the drain's output buffer (0.78, 0.94 and 0.49 ns for ``m_axis_tdata[63]``).
The paths from ``u_setup.s8_width`` into the product ``W * L``, which led the losses of release 1.1, now lose 0.83 ns at most, at the clock tree, so the stroke setup RTL stays as it is.
No stage had to repair setup, since every endpoint met its stage's margin on the stage's own estimate.
The margins of 1.2, 1.1 and 0.6 ns are the defaults that a next block starts from, and its own layouts then set its margins by the same rule.

Overflow
--------

Global routing leaves overflowing gcell edges at the specified starting utilization, and detailed routing has always ended clean from them.
``scripts/congestion_regions.py`` counts them by region of the macro floorplan from the router's congestion report, with the macro rows counted from the north.
On release 1.1 the nets that needed mending after routing were routed 1.40 times their half-perimeter at the median, against 1.06 for all nets, and 89% of them used an overflowing edge, against 26% of all nets, so the overflow is where the slews came from.

.. list-table::
   :header-rows: 1

   * - Region
     - Release 1.1
     - x2
     - Release 1.2 (y2)
   * - Channel 1-2 over column 2, horizontal edges
     - 553
     - 605
     - 549
   * - Second vertical channel of macro row 3, vertical edges
     - 494
     - 398
     - 353
   * - Elsewhere
     - 903
     - 1,169
     - 631
   * - All
     - 1,950
     - 2,172
     - 1,533

Both hot spots are wires passing through, not cells: in channel 1-2 over column 2 nearly every overflowing edge is horizontal, the east-west traffic between the two vertical channels, which has only met1 and met3 across the channel.
The south channel had no overflow, so one more global-route tile of its height went to channel 1-2 (``south_channel`` 34.2 um, ``channel_12_share`` 0.527).
That took the total from 2,172 to 1,708 (run y1), and to 1,533 with the margins of release 1.2, though channel 1-2 over column 2 fell only from 605 to 549.
The cores of runs i1 and q1 of release 1.1 fell from 2,722 and 3,051 to 1,830 and 1,689 with the change and the new margins.
Release 1.0 had tried the same change when the flow still repaired on global routes from placement on, and did not keep it, because the overflow moved to other channels (run record "Congestion in the horizontal channels", third pass).
The vertical edges in the second vertical channel of row 3 carry the wires from channel 2-3 to the south channel and to the two macro faces beside them (port 1 of ``u_cov_2``, port 0 of ``u_cov_3``), and that channel was left as it is.

ECO 1
-----

ECO 1 (segment bit 84, ``no_die``, specification section ECO 1) is made on the final routed database of release 1.2, which stays as it is and is still built by ``make``.
The change is written once, as ``eco/eco1.patch`` to the RTL, the model, the bench and the test cases.
``make eco1`` applies it to a copy of the sources in ``build/eco1/src``, synthesizes the copy with the frozen build's script, compares that netlist with the frozen one, edits the frozen layout and runs the final stage and the views on it.
``make signoff-eco1`` (``signoff-eco1-record`` with its record) judges the result with ``signoff/trace_renderer_eco1.toml``.

Finding the change
~~~~~~~~~~~~~~~~~~

No tool computes a functional patch, so ``scripts/eco_compare.py`` does it from simulation signatures (``scripts/netlist_sim.py``, every gate evaluated on 512 random vectors at once).
Registers are paired by name between the frozen final netlist and the patched RTL's synthesis:

- 37 registers are new, 9,009 are in both, none is gone.
- With the new registers at 0, every register's next state is the same in both netlists.
  This is the check that ``no_die`` at 0 changes nothing.
- With them random, 192 registers change: the 64 endpoint bits of each of the three output queue entries.
  The change shows only in rare states (a push into one entry, say), so these cones are simulated again on 8,192 vectors.
  On 512 vectors two of the 192 had shown no difference.

Copying the synthesis of the changed cones would have taken 235 gates, because synthesis folds the new choice into the queue's multiplexers.
The script instead looks in the frozen netlist for the point where the RTL makes its choice: for each bit of the arrived endpoint, a frozen net that, forced to that bit while ``done_no_die`` is 1, gives the new next state of its queue bits and leaves every other register alone.
30 of the 32 bits have one such net (25 of them carry the limited endpoint inverted). Bits 1 and 5 of x have none, because synthesis merged them into the multiplexers of the endpoint's two places, and need two nets each, of which those nearer the queue are taken only while ``done_die_end`` has one value.
Each patch point gets a 2:1 multiplexer whose other input is the arrived endpoint (its complement from the flip-flop's second output where the net is inverted), and the loads of the frozen net move to it.
The next-state logic of the new registers is copied from the new synthesis down to nets that both netlists share (40 gates).
Candidates are tried in sorted order: an earlier version took them in the order of a set of names, which follows Python's string hashing, and two of four hash seeds tried gave the two multiplexers of bit 5 of x in the other order.

.. list-table::
   :header-rows: 1

   * - Cells added by the edits
     - Count
   * - Scan flip-flops (25 of them with both outputs)
     - 37
   * - Next-state logic of the new registers
     - 40
   * - Multiplexers at patch points
     - 34
   * - Selects for the conditioned patch points
     - 2
   * - Total
     - 113

The edits are checked twice: sign-off's equivalence check proves the ECO's final netlist equal to the patched RTL's synthesis, and its rtl check to the patched RTL.

An all-layer ECO
~~~~~~~~~~~~~~~~

The block has no spare cells (none were placed in release 1.2), so the new cells take free sites on the base layers and every mask may change.
A metal-only ECO was not possible.

Stage
~~~~~

``flow/eco1.tcl`` runs on the frozen ``final.odb``, with the procedures that it shares with the last limits stage (pins of a net, free gaps and buffers in them, ``route_clean``, OpenROAD's extraction, the strongest cell of a family) in ``flow/eco_routing.tcl``:

- Fill comes out. Its names follow its place (``FILLER_row_site``), so when the final stage fills again only the fill of the sites that the new cells take changes, and sign-off counts no fill as removed.
- The edits are applied. Each new register takes the scan enable of its sibling, the frozen register of the same stage that the RTL loads with it.
- The last stage of the move, where the patch points lie, has almost no free site: 12% of the area within 50 um of a patch point is fill, in gaps of one to eight sites. The multiplexers and the two selects go to the middle of the frozen cells of their nets, the 32 registers of the arrived endpoint, whose paths have most of a cycle to spare, to the nearest 40 um bin that keeps a fifth of its area free, the five ``no_die`` registers, whose enables come late, beside their siblings, and the hold logic to the middle of the cells it connects. All new cells are then legalized in one pass with the frozen cells locked, so none of those moves; new cells land up to 146 um from their targets. An earlier version legalized the multiplexers first, and that pass also placed the still unplaced hold logic, in the core's corner (run record "Release 1.3 (ECO 1)").
- Each new register takes the clock leaf of the nearest frozen register that has its sibling's clock source (a clock gate, or the root), so no leaf wire runs far. The tree's cells are those of release 1.2.
- The new registers join the scan chain of the nearest frozen link, in nearest-neighbour order. The stage writes the new chain table and fails unless the grown chain, followed from its scan input, holds its old length plus 37.
- A frozen driver was sized for its frozen loads. Each of the move's 32 registers now also feeds the next-state gate of its ``done_own`` register, 150 to 290 um away in a bin with room, and those nets held most of the slews over the limit in the second release layout. So every net whose new loads lie over 100 um from its frozen driver gets a buffer in the free gap nearest the driver, which takes the new loads: buf_4 where six sites are free, buf_2 where only four are and that is 10 um nearer (40 buffers, 3 to 8 um from the move's registers, 111 um from the drivers of the two enables, since no site within 60 um of those is free). The buffers keep their cells, which fill their gaps.
- Where a buffer's loads lie over 140 um from it, a second buffer goes to the free gap nearest the midpoint between them and takes the loads (33 of them in attempt 14, 0 to 7 um from the midpoints). In attempt 12 those nets ran 150 to 290 um through the crowded channel east of the move, and the pins on them and their neighbours made 17 of its 22 slews over the limit.
- Frozen cells and nets and those buffers are held (do-not-touch) while repair sizes and buffers on placement estimates, so it reaches only the ECO's paths.
- Wires of every net whose pins changed are taken up and routed again (incremental global and detailed routing) after antenna repair on the global routes at no ratio margin. Sign-off judges the antenna rules at no margin, and the frozen layout passes them so; the frozen flow's margin of 30% finds 467 frozen nets between 70% and 100% of their ratio, and repairing them, as earlier versions of the stage did, rerouted those nets and put repeaters, load gates and diodes up to 700 um from their nets.
- Each detailed routing is cut after 24 iterations, past which the router only traded a few shorts back and forth in this region, and the nets of its violations are taken up and routed again from new global routes, up to four times. Detoured nets go with them, each at most twice: a net with its frozen pins once its wire is over 1.5 times its frozen length and 100 um more, and any other net once its wire is over twice the half-perimeter of its cells and 150 um more. Global routing with congestion allowed had sent one new net of attempt 12 round the block's west edge (2.4 mm for 270 um between its pins), and routed again such nets took their short ways. The tool hooks may give the router options for these routings (``eco_route_options``); none is given now. With the router's antenna cure held to metal bridges, attempt 13 ended with 10 slews over, but the fourth release run, with the edits in the other order, left 17 nets of router violations that further rounds did not clear, so the option went out again (run record "Release 1.3 (ECO 1)").
- Slew and load limits are mended on OpenROAD's extraction, which sign-off reads, in up to three rounds: every new driver of a net over a limit takes its family's strongest cell, up to size 8, but the buffers beside frozen drivers, whose gaps take no larger cell; and each frozen driver over a limit gets a buffer in a free gap within 30 um of it, which takes all its loads. Buffers placed by repair after routing were legalized up to 2 mm from their nets in a trial, since every row near the change is full, so the stage places them in gaps it finds itself. In attempt 12, 59, 43 and 25 pins were over before three rounds, and sign-off then found 22 slews over at ss (118 in the second release run), on the nets of buffers beside the move's registers, whose routes detour to about 400 fF, and on nets to which the router's own antenna cure added repeaters and load gates far away. In attempt 14, whose scripts these are (the midway buffers and the detours added), 37, 4 and 5 pins were over, and sign-off found 2 slews over at ss (1.044 and 1.007 ns), on a frozen buffer's net rerouted from 757 to 1,049 um (the scan input of ``u_fetch.beat_data[17]``) and on a net that a limit-round buffer drove alone over 1.1 mm (into ``u_dispatch._208_``). Attempt 15 aimed at those two: the nets of cells beside a violation routed again with it, a tighter detour bound, a midway buffer after a limit-round buffer and four rounds against 95% of the limit; it left 29 slews over at ss, 28 of them on nets of frozen drivers that the router had lengthened, among them eight nets of repair buffers now 1.3 to 2.2 mm long (680 to 1,060 um in release 1.2), five of which its antenna cure had given repeaters or load gates, so the stage stays attempt 14's. Attempt 16 put a limit round's buffer on a long frozen net in the free gap nearest its midpoint and gave a stage buffer's net still over a midway buffer, in up to four rounds; it mended the two nets, but the stage ended with 5 pins over on nets that the router had moved, one of them with no free gap near its driver, and was taken back (run record "Release 1.3 (ECO 1)"). Attempt 17 leaves these rounds as attempt 14 has them and reads the result again in a stage of its own (Last limits, below).
- Antennas are checked on the detailed routes, repaired with diodes alone at no margin and routed again, up to three times.
- Violations that a limit round's routing leaves, when the next round finds nothing to size or buffer and routes nothing, are routed again, up to twice; the third release run's stage stopped on 19 such violations.
- The stage fails if the router ends with any violation.

The stage saves its database in the place of the frozen build's repair stage (``eco.odb``), and the last limits stage below takes the place of the limits stage.

Last limits
~~~~~~~~~~~

``flow/eco_limits.tcl`` reads the ECO stage's routed database and does for it what the frozen limits stage does for the frozen block.
The ECO stage's own limit rounds never read the routing of their last round again: its closing report still held the parasitics from before that routing, and in the fifth release run sign-off found 2 slews over at ss that the stage had not seen.
On that same layout the last limits stage's first extraction reads the two pins at 1.05 and 1.01 ns, where sign-off read 1.044 and 1.007, so the extraction that the rounds read agrees with sign-off's within 0.01 ns.

- Each round extracts every corner with OpenROAD (``scripts/extract_rc.tcl``), reads the pins over a load limit or over 99% of the slew limit (1% for that agreement and the report's rounding), and lists them; round 0 is the ECO stage's layout as it is.
- A driver that the ECO added takes its family's strongest cell, up to size 8, only where a free gap beside it in its row takes the wider cell in place. In a trial round with a margin of 5%, a multiplexer sized without that check was legalized 106 um away, and the router then left the same 10 nets of violations in the crowded last stage of the move round after round.
- Any other driver, frozen ones among them, gets a buffer in a free gap. On a net whose farthest load lies over 140 um away, the buffer goes to the gap that splits the way from the driver to that load most evenly, and takes the loads nearer it than the driver; it is placed only if the longer part is at most 70% of the whole. The two nets of the fifth release run cross the block past the correction table's SRAM, in which their midpoints lie: the scan hop from the repair buffer ``load_slew5288`` to ``u_fetch.beat_data[17]``, 528 um from driver to load and 1,049 um routed, and the net from the limit-round buffer ``eco1_near_47`` to ``u_dispatch._208_``, 673 um and 1,127 um routed; a buffer at the free gap nearest the midpoint (within 100 um, as attempt 16 placed them) stood 91 um from it, and the balanced gap splits them into parts of at most 343 and 338 um. On a shorter net the buffer goes beside the driver, within 30 um, and takes all loads.
- Only the nets that a round changed are routed again, through ``route_clean`` with its detour bound counted from the stage's start, then antennas are checked and repaired with diodes as in the ECO stage.
- The round with the fewest pins over, on routing and antennas that are clean, is kept, and the stage fails if none is. Up to four rounds are made.

Attempt 17 (run record "Release 1.3 (ECO 1)"): on attempt 14's ECO stage, round 0 found the two pins over 0.99 ns, round 1 put a buffer on each of the two nets, routed with 14 nets of violations in its first pass and none after, and read no pin over 0.99 ns; setup stayed at +1.22 ns and hold at +0.13 ns on the stage's extraction.

The final stage of the frozen build then fills, extracts and writes the netlist, DEF and GDS.

Targets
~~~~~~~

The ECO's goals in its configuration follow from the size of the change, 113 cells of edits and the nets whose pins they change (239 to 358 in the runs, with the repair's buffers; 278 with the buffers beside frozen drivers):

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Derivation
   * - ``cells_added``
     - 340
     - The 113 cells of the edits, and at most one repeater and one diode for each of them, since the new cells stand far from their nets
   * - ``cells_removed``
     - 0
     - No frozen cell is removed. Fill is not counted
   * - ``cells_moved``
     - 0
     - Frozen cells are locked while the rows are legalized
   * - ``nets_rerouted``
     - 600
     - The touched nets, and those of the rounds on violations, limits and antennas

The second release run met three of them (170 cells added, none removed or moved) and missed ``nets_rerouted``: 1,627 nets were rerouted, and 1,434 in attempt 12 (177 cells added), whose antenna repair no longer took frozen nets, because the router also takes up and moves the wires of neighbouring nets to make room, which no option of it prevents. The sixth release run (release 1.3) rerouted 1,483, 8 of them in the last limits stage. Of the 463 nets in violations after the stage's first detailed routing only 14 were frozen nets whose wires the router had not already changed (attempt 18), so taking up the nets of violations adds little: the router's own rip-up of neighbours makes the count. The run record "Release 1.3 (ECO 1)" gives the attempts, and the miss stands in ``signoff/pending``.

Scripts that apply
~~~~~~~~~~~~~~~~~~

``make signoff-eco1`` runs the scan flush (with the ECO's chain table), the four-state smoke run on its final netlist, the clock on sign-off's parasitics, the ports against the neighbours and the SRAM input slew.
The global-route overflow, layer RC and stage-margin scripts compare the stages from placement to routing, which the ECO build does not have, so they belong to the frozen build alone.
The ECO's own routing ends with no detailed-routing violation, or its stage fails.

A next block
------------

A next block reuses ``flow/``, ``flow/setup/``, ``tools/`` and the stage scripts in ``scripts/`` (``endpoint_slack.tcl``, ``clock_report.tcl``, ``extract_rc.tcl``, ``extracted_slack.tcl``, ``estimated_slack.tcl``, ``routed_estimate.tcl``, ``net_detour.tcl``, ``net_detour.py``, ``stage_margins.py``, ``rc_correlation.py``, ``mended_nets.tcl``, ``mended_nets.py``, ``congestion_regions.py``, ``sram_input_slew.tcl``, ``settings_check.py``) as they are.
It writes its own folder ``flow/<block>/``, its ``design.json``, its constraints in ``constraints/`` and its ``signoff/`` files, and sets ``DESIGN`` in the Makefile, which names the folder.

.. list-table::
   :header-rows: 1

   * - File
     - Sourced by
     - Must
   * - ``config.tcl``
     - every stage, first
     - Set ``design``, ``block_dir``, ``layout_dir``, ``tech_dir``, ``netlist``, ``sdc_files`` and ``scan_enabled`` (each may come from the environment that make gives), source ``$tech_dir/tech.tcl``, set the corners (``corners`` and the arrays ``corner_lib``, ``corner_name``, ``corner_layer_rc``, ``corner_rcx``) and ``tie_cell``, set every setting that the stages read (the tables above name the main ones, and the trace renderer's file holds them all), and end by sourcing ``flow/session.tcl``
   * - ``macros.tcl``
     - ``flow/floorplan.tcl``, after the core is made
     - Place every macro of ``macros`` with ``place_macro`` and fix it, in the orientation that ``macro_slot`` gives for its wrapper, and set the channel variables that ``pins.tcl`` reads. The core edges (``core_x0`` to ``core_y1``), ``core_width``, ``core_height``, ``dbu`` and ``site_width`` are set
   * - ``pins.tcl``
     - ``flow/floorplan.tcl``, after the taps
     - Place every signal pin, from the channel variables and ``core_margin``
   * - ``place_regions.tcl``
     - ``flow/place.tcl``, before global placement (optional)
     - Append each partial blockage that it creates to ``channel_blockages``. They are removed after global placement
   * - ``route_regions.tcl``
     - every global route of the place, clock-tree and global-route stages (optional)
     - Set region adjustments on top of ``layer_adjustment``
   * - ``clock.tcl``
     - ``flow/cts.tcl``, before the tree builder (optional)
     - Build the block's own clock structure and set ``clock_tree_nets``, the nets that the builder finishes, and ``clock_balance_roots``, the cells whose trees ``flow/clock_balance.tcl`` balances. Without it the builder makes every tree

``macro_slot`` holds, for the wrapper instance of each macro, its row, column and orientation.
The place stage checks every macro against it (fixed, inside the core, on the manufacturing grid, apart from the others and oriented as set), and fails when a slot is empty or a macro has none.
The trace renderer's ``macros.tcl`` sets ``channel_12_low``, ``channel_12_high``, ``channel_23_low``, ``channel_23_high``, ``vertical_1_low`` and ``vertical_1_high`` for its pins and puts soft blockages where the channels cross.

The scan chains (``scan_chains``, each clock with its chain numbers), the scan enable port (``scan_enable_port``) and the macros that take the met5 straps in their rings (``macro_grid_cells``) are settings of the block, and the set-up takes its SRAM views from the macro list in ``design.json``.
Some parts still hold this block's choices, and a block that differs must change them:

- ``flow/setup/sram_views.py`` stops on a macro whose Liberty has no address or mask limit to replace.
- ``scripts/mended_nets.py`` ends with a table of this block's ``u_setup.s8_width`` nets, which another block replaces or drops.
- ``scripts/congestion_regions.py`` names regions by macro rows and columns, so it assumes macros in a grid.
- ``flow/pdn.tcl`` fits the met4 pitch to the gaps beside the outermost macros, so it assumes macros.
- ``scripts/floorplan_check.tcl`` checks the stream pins by name and four channel crossings, and ``scripts/port_neighbours.tcl`` times this block's stream ports. Both are the block's own checks.

Main sizes
----------

The floorplan stage sizes the core from the synthesized netlist.
The cell area counts each flop at the area of its scan twin, because the swap follows the floorplan.
Taps take a fixed share of every row, their width over twice the tap distance.
The area outside the macros is the cell area over the starting utilization less that share, and the core is that area plus the macros', at the set aspect, rounded to the site width and row height.
The figures below are from the floorplan log of the release layout, release 1.2 (``make floorplan`` at commit ``3ad75e2``).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - Cell area
     - from the netlist
     - 394,065 um2
   * - Scan swap
     - twin area less flop area
     - 56,464 um2
   * - Tap share
     - 0.46 um / (2 x 14 um)
     - 1.6%
   * - Area outside the macros
     - 450,529 / (0.45 - 0.016)
     - 1,039,111 um2
   * - Macro area
     - eight 683.10 x 416.54 um and one 479.78 x 397.50 um
     - 2,467,020 um2
   * - Core
     - sqrt(3,506,131 x 1.6) wide
     - 2368.54 x 1479.68 um, aspect 1.60
   * - Core origin
     - ``core_margin`` rounded to the nearest site and row. The die extends 5 um past the upper and right core edges
     - 5.06, 5.44 um
   * - Utilization at first placement
     - cells and taps over the core outside the macros, after rounding the core to sites and rows
     - 44.9%

The channels follow from the core and the macro sizes.
The two vertical channels share the width that the three columns and the two 20 um side gaps leave, (2368.54 - 40 - 3 x 683.10) / 2 = 139.62 um, and come out at 139.84 um each on the site grid.
The two horizontal channels share the height that the three rows, the north gap and the south channel leave, 1479.68 - 17.5 - 34.2 - 3 x 416.54 = 178.36 um, and channel 1-2 takes 0.527 of it (94.00 um, against 84.36 um for channel 2-3).
Each row's top edge then moves onto the global-route grid, which gives 94.06 um for channel 1-2, 87.16 um for channel 2-3, 34.22 um for the south channel and 14.62 um for the north gap.
The met4 straps come out in pairs every 53.47 um from 5.44 um.
