source $::env(DESIGN_CONFIG)

open_stage place
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# CLOCK WIRE ESTIMATE
# The tree is sized on layer capacitance raised by the clock factor, because the extracted
# clock nets of the first routed trees carried twice the load that the placement estimate
# gave them (root 0.18 against 0.09 pF, a gate's first buffer 0.35 against 0.17 pF). The
# estimate prices trunks by their routing layers and not by the set-up's clock wire values,
# so the layer values themselves are raised while the tree is built.
foreach corner $corners {
  set channel [open $corner_layer_rc($corner)]
  foreach line [split [read $channel] \n] {
    if {[regexp {^set_layer_rc \S+ -layer (met[1-4]) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
      set_layer_rc -corner $corner -layer $layer -resistance $resistance \
        -capacitance [expr {$capacitance * $clock_estimate_factor}]
    }
  }
  close $channel
}

# CLOCK TREE
# The spine, trunks and taps are placed by hand, and the builder makes the trees below the taps
# and the gate copies, whose nets route on the signal layers.
set_placement_padding -masters $tie_cell -left 1 -right 1
# A block's own clock structure names the nets that the builder is to finish in
# clock_tree_nets, and the roots of the trees to balance in clock_balance_roots. Without one,
# the builder makes every tree.
set clock_net_args {}
if {[file exists $block_dir/clock.tcl]} {
  source $block_dir/clock.tcl
  set clock_net_args [list -clk_nets $clock_tree_nets]
}
unset_dont_use $clock_tree_cells
clock_tree_synthesis -buf_list $clock_tree_cells -root_buf $cts_root_buffer -apply_ndr none \
  {*}$clock_net_args \
  -max_skew $clock_tree_skew -max_sink_slew $clock_sink_slew \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter
repair_clock_nets
if {[info exists clock_balance_roots]} {
  source flow/clock_balance.tcl
}
set_dont_use $clock_tree_cells
global_connect
read_tech_settings

# TIMING BEHIND THE TREE
# Port budgets count from the tree's mean arrival, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source scripts/clock_report.tcl

repair_design -slew_margin $cts_slew_margin
estimate_parasitics -placement
repair_timing -setup -setup_margin $cts_setup_margin
unset_dont_use $hold_buffers
repair_timing -hold -hold_margin $hold_margin -setup_margin $cts_setup_margin
set_dont_use $hold_buffers
global_connect

# LEGALIZATION
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
source scripts/clock_report.tcl
source scripts/endpoint_slack.tcl
write_endpoint_slack $layout_dir/cts_slack.tsv
save_stage cts
