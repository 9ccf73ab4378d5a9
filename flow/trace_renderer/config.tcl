# PATHS
set design trace_renderer
set block_dir [file dirname [info script]]
set layout_dir [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : "build/layout"}]
set tech_dir [expr {[info exists ::env(TECH_DIR)] ? $::env(TECH_DIR) : "build/tech"}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/synth/trace_renderer.v"}]
set sdc_files [expr {[info exists ::env(SDC_FILES)] ? $::env(SDC_FILES) : [lsort [glob -nocomplain constraints/*.sdc]]}]
set scan_enabled [expr {[info exists ::env(SCAN)] ? $::env(SCAN) : 1}]

set rcx_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane

# TECHNOLOGY
# The technology set-up gives the views, the libraries by corner, the cell lists and the
# layer ranges (tech_lef, cell_lef, sram_lefs, lib_slow, lib_fast, sram_libs, dont_use,
# cts_buffers, hold_buffers, tap_cell, tie_low_cell, antenna_diode, fill_cells, ...).
source $tech_dir/tech.tcl

# CORNERS
# Setup is repaired at the slow corner and hold at both. The SRAMs have a typical view
# only, so both corners read it and the constraints derate it.
set corners {slow fast}
set corner_lib(slow) $lib_slow
set corner_lib(fast) $lib_fast
set corner_name(slow) $corner_slow
set corner_name(fast) $corner_fast
set corner_layer_rc(slow) $tech_dir/layer_rc_max.tcl
set corner_layer_rc(fast) $tech_dir/layer_rc_min.tcl
set corner_rcx(slow) $rcx_dir/rules.openrcx.sky130A.max.calibre
set corner_rcx(fast) $rcx_dir/rules.openrcx.sky130A.min.calibre
set tie_cell [lindex $tie_low_cell 0]

# FLOORPLAN
# The core is sized from the netlist so that standard cells, scan flops and taps fill
# 45% of the area left outside the macros at the first placement.
set core_aspect 1.6
set core_utilization 0.45
# The outline goal (3.54 mm2) was set at RTL freeze, and release 1.1 holds 5% more cell area
# (stroke setup in 17 slots), so the die at 5 um round the core would be 3,544,400 um2. The
# north edge, which has no pins, stands 3 um from the core (3,539,600 um2), which keeps every
# pin, cell, macro and strap where it is. Smaller cores left pins over their slew limit after
# routing (run record "Release 1.1").
set core_margin 5.0                 ;# die edge to core edge, room for the signal pins
set core_margin_north 3.0

# Gaps between the outer macros and the core edge. Every face of the SRAMs has pins, so
# none can sit flush: each gap holds at least six rows, which get taps (a row piece under
# 14 um gets none), the tie cells of unused port pins and the routes to the outer face.
set north_gap 17.5                  ;# port 1 of the list macros, tied off
set west_gap 20.0                   ;# port 0 controls of column 1, segment pins
set east_gap 20.0                   ;# port 1 address of column 3, stripe pins

# The south channel carries the clock from the south-centre pin, the ring and test pins
# and the write side of coverage buffer 1. Its own cells are few, so it stays narrow. At 55 um
# it used 35 to 50% of its tracks, while channels 1-2 and 2-3 over column 2, which every wire
# between the two vertical channels crosses, were about 22 tracks short on each global-route
# edge. Two global-route tiles (13.8 um) of its height went to those channels, one each, and
# in release 1.2 a third went to channel 1-2, whose horizontal edges over column 2 held 28% of
# the overflow while the south channel had none (runs x2 and y1 of release 1.2).
set south_channel 34.2

# Channels 1-2 and 2-3 share the height that is left. Channel 1-2 holds fetch, setup,
# sorter and dispatch with the port-0 pins of all three list macros and the write side of
# buffer 0, channel 2-3 the engines, bank pipelines, drain and registers with the read
# ports of all four coverage macros. Channel 1-2 takes the extra tile: 94.06 and 87.16 um.
set channel_12_share 0.527

# The two vertical channels share the width left by the columns and the side gaps equally.
set min_sram_channel 60.0           ;# below this the channels between SRAMs overflowed

# A top edge about 0.8 um above a multiple of 6.9 um (the global-route tile) routed, and
# 2.5 or 3.6 um above overflowed, so every SRAM top edge is moved onto that offset.
set sram_top_pitch 6.9
set sram_top_offset 0.8

# Orientation of each macro, by instance. Port 0 lies on the south and west faces of the
# unrotated macro and port 1 on the north and east faces.
set macro_slot(u_seglist_0) {1 1 R0}   ;# row column orientation: port 0 faces the sorter
set macro_slot(u_seglist_1) {1 2 R0}
set macro_slot(u_seglist_2) {1 3 R0}
set macro_slot(u_corr)      {2 1 R0}   ;# read port north to fetch, write port south to registers
set macro_slot(u_cov_0)     {2 2 MX}   ;# buffer 0: read port faces channel 2-3
set macro_slot(u_cov_1)     {2 3 MX}
set macro_slot(u_link)      {3 1 MX}   ;# port 0 faces channel 2-3
set macro_slot(u_cov_2)     {3 2 R0}   ;# buffer 1: read port faces channel 2-3
set macro_slot(u_cov_3)     {3 3 R0}

# Cells keep 4 um from the macro edges so that the pins on every face stay reachable.
set macro_halo 4.0

# Pins: segment stream at the west end of channel 1-2, stripe stream at the east end of
# channel 2-3, and ring, clock, reset and test pins along the south edge.
set pin_hor_layer met3
set pin_ver_layer met2
set pin_mouth_extension 25.0        ;# pins may spread this far past a channel mouth

# SCAN
# Chains by the clock that shifts them, each from scan_in[i] to scan_out[i].
set scan_enable_port scan_en
set scan_chains {clk {0 1 2 3 4 5 6 7} ring_clk {8}}

# POWER GRID
# Cell supplies are VPWR and VGND. The met5 straps cross the whole core, macros included,
# and are the supply pins of the block. The met4 straps run in pairs wherever no macro is,
# on a pitch that is fitted to put a pair into each side gap.
set power_net VPWR
set ground_net VGND
set rail_width 0.48
set met4_width 1.6
set met4_spacing 1.7
set met4_pitch_target 54.0
set met5_width 1.6
set met5_pitch 27.2                 ;# 8 met5 tracks, 10 rows: every channel gets both nets
set met5_offset 13.6
set macro_grid_cells {sky130_sram_.*}   ;# macros whose rings take the met5 straps
set sram_power 0.006                ;# watts each, the budget's figure
set ir_drop_limit 2.0               ;# percent of the supply on each rail

# PLACEMENT
# The placer is held to 40% in the horizontal channels, where global routing overflowed at
# the full density (29,900 against 18,600 gcell edges), so the vertical channels fill more.
# Over column 1 the channels used two thirds of their tracks or less, while the first vertical
# channel was full and one span engine spilled across column 2, so they take 55%.
set place_density 0.55
# Placement estimates of the release 1.0 layout's routed nets held 1.54 times less capacitance
# and 1.34 times less resistance than extraction of the same routes (nets of 20 um and more),
# so the estimate's signal wires take these factors (Flow library, section Placement estimates).
set estimate_cap_factor 1.54
set estimate_res_factor 1.34
set horizontal_channel_density 40
set west_channel_density 55         ;# channels 1-2 and 2-3 over column 1
set south_channel_density 20
set list_channel_density 60         ;# vertical channels between the list macros
set side_gap_density 15             ;# the side gaps and the north gap are routing space
# Setup margins (Flow library, section Stage margins): each stage repairs setup to its own
# margin on its own estimates. Four layouts of release 1.2 built at 1.4, 1.4 and 1.2 ns lost up
# to 1.14, 1.07 and 0.53 ns at the 95th percentile of their 200 worst endpoints by sign-off's
# extraction, and the margins are those figures rounded up to the next 0.1 ns.
set place_setup_margin 1.2
# Slews before routing are held to half their limit. On the first layout with the 1.0 ns limit,
# repair to 80% of it before detailed routing left 506 pins over the limit on extracted wires,
# up to 2.0 ns on nets of 700 to 2,400 um (run x1 of release 1.2), where the estimates of
# release 1.1, repaired to 40% below 0.5 ns, had ended 0.54 ns at the median.
set place_slew_margin 50
set tie_separation 2.0

# CLOCK TREE
# Register clock pins are held to 0.2 ns of slew at the slow corner. A bound of 0.15 ns added
# leaf buffers in the crowded channels, and detailed routing then diverged (47,000 and 75,000
# violations in the first two rounds).
set clock_port clk
set ring_clock_port ring_clk
set clock_gate_cell_pattern *sdlclkp*
set clock_spine_cell sky130_fd_sc_hd__clkbuf_16
set clock_spine_inverter sky130_fd_sc_hd__clkinv_16
set clock_tap_cell sky130_fd_sc_hd__clkbuf_16
# Delay cells for balancing the trees below the taps, with their delay at ss into a clock
# buffer's input.
set clock_delay_cells {
  {0.18 sky130_fd_sc_hd__clkbuf_2}
  {0.36 sky130_fd_sc_hd__clkdlybuf4s15_1}
}
set clock_balance_tolerance 0.12
set clock_balance_rounds 6
set clock_tree_cells $cts_buffers
set clock_tree_skew 0.15            ;# each tree below a tap; the taps are balanced by hand
set clock_sink_slew 0.2
# Leaf clusters of up to 40 sinks within 150 um took one or two levels out of the builder's
# own tree over the whole core (4.00 to 3.51 ns at this stage), and serve the trees below the
# taps too.
set clock_cluster_size 40
set clock_cluster_diameter 150
set clock_estimate_factor 2.0
set clock_insertion_limit 3.5
set clock_skew_limit 0.6
set cts_setup_margin 1.1
set cts_slew_margin 50
# Hold is repaired at both corners with scan_en free, so shift and scan-data paths are padded
# too. The margin covers the fast corner's extracted wires, which took up to 0.06 ns of hold
# slack after global route.
set hold_margin 0.15

# GLOBAL ROUTE
# Global overflow is recorded, not a stop. About 2,600 gcell edges stay over capacity at the
# specified starting utilization, mostly where the coverage macros' write side wraps round
# them, and every layout so far has routed in detail without a violation.
set layer_adjustment(met1) 0.45
set layer_adjustment(met2) 0.35
set layer_adjustment(met3) 0.1
set layer_adjustment(met4) 0.1
# Pin access on met1 grows with cell density. In the routed layout of the last sign-off run,
# met1 wires shorter than a gcell took 20 to 30% of the met1 capacity left beside the rails
# where cells filled 75 to 87% (the vertical channels), 16% at 44 to 53% and 7 to 10% at 28
# to 39% (the horizontal channels). So the horizontal channels and the north gap, which the
# placer holds to 55% or less, keep the kit's usual 0.2 of met1 for pins, and the macro rows
# with the vertical channels keep 0.45.
set channel_met1_adjustment 0.2
# On the release 1.0 layout, global-route estimates of the 200 worst endpoints read 0.15 ns less
# slack than extraction of the detailed routes on average, and 17 of them more than 0.6 ns
# less. Layer values at 0.9 of the set-up's brought that to 0.02 ns and 2 (Flow library,
# section Global-route estimates).
set route_estimate_cap_factor 0.9
set route_estimate_res_factor 0.9
set grt_setup_margin 0.6
set grt_slew_margin 50              ;# percent kept for the wires that extraction adds
set grt_cap_margin 20
set antenna_ratio_margin 30
set antenna_iterations 5

# DETAILED ROUTE
set droute_end_iteration 64
set antenna_rounds 3

# ECO
# The routed block is repaired once more on its own extracted wires. Hold keeps the stage
# margin less the part that extraction at the fast corner already shows.
set eco_setup_margin 0.05
set eco_hold_margin 0.1
set eco_slew_margin 10
set eco_cap_margin 10

# LIMITS
# Repaired on OpenROAD's extraction, so only a little is kept in hand for the new routes, and
# a round follows for what the new routes bring.
set limits_slew_margin 3
set limits_cap_margin 3
# On a layout whose routed repair stopped short, the rounds took 69 pins to 24, 8 and 4 (run
# r2 of release 1.1), so six rounds are allowed.
set limits_rounds 6

# SESSION
source flow/session.tcl
