# MODE
# Sign-off names its mode (func or shift). The flow sets none, so it runs with scan_en and
# test_mode free and gives the shift paths their hold repair as well.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}

# CORE CLOCK
set core_period [expr {$mode eq "shift" ? 50.0 : 13.333}]
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# RING CLOCK
set ring_period [expr {$mode eq "shift" ? 50.0 : 100.0}]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.4 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# TEST MODES
if {$mode eq "func"} {
    # Scan shift is off in functional operation.
    set_case_analysis 0 [get_ports scan_en]
}
if {$mode ne "shift"} {
    # The reset synchronizers are in use outside test.
    set_case_analysis 0 [get_ports test_mode]
} else {
    # Every flop takes its scan input while the chains shift.
    set_case_analysis 1 [get_ports scan_en]
    # Test mode bypasses the reset synchronizers, so the reset ports reach the flops directly.
    set_case_analysis 1 [get_ports test_mode]
    # The tester holds both resets released while it shifts.
    set_case_analysis 1 [get_ports {rst_n ring_rst_n}]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast m_axis_tuser[*]}]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have a typical view only, so their delays are derated by 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_*]

# SLEW LIMITS
# Each net is held to the figure that its loads need (Flow library, section Slew limits).
# Standard-cell nets: 1.0 ns. The slow corner's Liberty holds every output to 1.5 ns (its
# default_max_transition) and characterizes its delay tables at 0.63 and 1.77 ns, so a slew
# above 0.63 ns is read by interpolation across one wide step. The kit has no noise view at the
# sign-off corners and nothing here analyses crosstalk, which stretches slow transitions most, so
# a third of the library's limit is kept in hand for it: 1.0 ns, 7.5% of the core clock's period.
set_max_transition 1.0 [current_design]
# Clock network: 0.5 ns as before, with the tree's own 0.2 ns at the register clock pins.
set_max_transition -clock_path 0.5 [all_clocks]
# Ports: 0.5 ns as before, since the neighbours' inputs are budgeted for it.
set_max_transition 0.5 [all_inputs]
set_max_transition 0.5 [all_outputs]
# SRAM inputs: 0.5 ns, their Liberty's default_max_transition, which the timer applies to
# outputs only. The flow reads views that give every input pin that figure, the address and
# mask pins too in place of the 0.04 ns at the end of their tables, which no driving cell meets.
# An SDC limit can't name a pin, so sign-off, which reads the kit's views, holds these pins to
# the 1.0 ns above.

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Host fetch and the formatter clock their port registers from 3.5 ns trees on the block's
# clock root, so they launch and capture later than the block's mean arrival. Each stream's
# inputs get that offset on top of their budget and its outputs must hold for that long, while
# no credit is taken for it. The offset is the neighbours' latest arrival less the block's mean
# under the early derate, at each corner, and the integration notes derive it. It is a figure
# and not a virtual clock because the flow times both corners in one session, where a clock
# has one latency, and the neighbours' latency differs by corner.
set neighbour_offset [dict create ss_100C_1v60 0.86 tt_025C_1v80 0.49 ff_n40C_1v95 0.33]
if {[info exists ::env(SIGNOFF_CORNER)]} {
    set setup_offset [dict get $neighbour_offset $::env(SIGNOFF_CORNER)]
    set hold_offset $setup_offset
} else {
    # The flow takes each where it binds, setup at the slow corner and hold at the fast one.
    set setup_offset [dict get $neighbour_offset ss_100C_1v60]
    set hold_offset [dict get $neighbour_offset ff_n40C_1v95]
}

# SEGMENT STREAM
set segment_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast}]
set segment_outputs [get_ports s_axis_tready]
set_input_delay {*}$core_outside -max [expr {5.3 + $setup_offset}] $segment_inputs
set_input_delay {*}$core_outside -min 0.0 $segment_inputs
set_output_delay {*}$core_outside -max 5.3 $segment_outputs
set_output_delay {*}$core_outside -min [expr {-$hold_offset}] $segment_outputs

# STRIPE STREAM
set stripe_inputs [get_ports m_axis_tready]
set stripe_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast m_axis_tuser[*]}]
set_input_delay {*}$core_outside -max [expr {6.7 + $setup_offset}] $stripe_inputs
set_input_delay {*}$core_outside -min 0.0 $stripe_inputs
set_output_delay {*}$core_outside -max 6.7 $stripe_outputs
set_output_delay {*}$core_outside -min [expr {-$hold_offset}] $stripe_outputs

# REGISTER RING
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 45.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 45.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# STREAMS AND RING IN SHIFT
if {$mode eq "shift"} {
    # The tester holds the stream and ring inputs still while the chains shift.
    set_case_analysis 0 [concat $segment_inputs $stripe_inputs $ring_inputs]
    # Nothing outside reads the stream and ring outputs during shift, so they are not timed.
    set_false_path -to [concat $segment_outputs $stripe_outputs $ring_outputs]
}

# SCAN PORTS
# Chains 0 to 7 shift on clk and chain 8 on ring_clk. Scan ports take 40% of their clock's
# period outside, which is 20 ns at the shift clock.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set core_scan_budget [expr {0.4 * $core_period}]
set_input_delay {*}$core_outside -max $core_scan_budget $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out

set ring_scan_budget [expr {0.4 * $ring_period}]
set_input_delay {*}$ring_outside -max $ring_scan_budget [get_ports {scan_in[8]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_outside -max $ring_scan_budget [get_ports {scan_out[8]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[8]}]

if {$mode eq "func"} {
    # The scan inputs sit still in functional operation.
    set_case_analysis 0 [get_ports {scan_in[*]}]
    # Once the chains are stitched, the scan outputs show their last flops, which nothing
    # outside reads in functional operation, so they are not timed. Before that they are tied low.
    set chain_ends {}
    foreach cell [get_fanin -to [get_ports {scan_out[*]}] -startpoints_only -only_cells] {
        if {[get_full_name $cell] ne ""} {
            lappend chain_ends $cell
        }
    }
    if {[llength $chain_ends]} {
        set_false_path -to [get_ports {scan_out[*]}]
    }
}

# SCAN ENABLE
# The flow alone times it, on the core clock with the scan share. Its paths into the ring
# domain then count as crossings.
if {$mode eq "flow"} {
    set_input_delay {*}$core_outside -max $core_scan_budget [get_ports scan_en]
    set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]
}

# RESETS
# Both resets assert asynchronously and are released through two-stage synchronizers, and the
# core reset also enters the ring domain through a synchronizer. Their wires are bounded to
# one core period so that the release reaches every first stage within a cycle.
set reset_ports [get_ports {rst_n ring_rst_n}]
set_max_delay 13.333 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# The flow gives each reset an arrival on its own clock, so that the core reset's path into
# the ring domain's synchronizer counts as a bounded crossing and not as an untimed endpoint.
if {$mode eq "flow"} {
    set_input_delay {*}$core_outside 0.0 [get_ports rst_n]
    set_input_delay {*}$ring_outside 0.0 [get_ports ring_rst_n]
}

# CLOCK DOMAIN CROSSINGS
# Core and ring meet only at the register handshake. Request and acknowledge pass two-stage
# synchronizers, and the request bundle and the read data are held stable from before the
# request or acknowledge rises until it has been seen. Each way the wires are bounded to one
# core period, well inside the two synchronizer cycles that the bundle is held, and there is
# no hold check between clocks that never share an edge.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
