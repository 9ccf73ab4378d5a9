source $::env(DESIGN_CONFIG)

open_stage place
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# CLOCK TREE
# Skew is bounded by the router's own option, which the tool settings pass in. Clock
# buffers are barred from data paths, so they are freed for the tree alone.
set_placement_padding -masters $tie_cell -left 1 -right 1
unset_dont_use $clock_tree_cells
clock_tree_synthesis -buf_list $clock_tree_cells -root_buf $cts_root_buffer \
  -apply_ndr none {*}$cts_tool_args
repair_clock_nets
set_dont_use $clock_tree_cells
global_connect

# Trunk nets, which drive only cells of the tree, get double width and spacing.
create_ndr -name clock_trunk -width {met3:met4 *2} -spacing {met3:met4 *2}
set trunk_count 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set trunk 1
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [[[$term getInst] getMaster] getName] ni $clock_tree_cells} {
      set trunk 0
      break
    }
  }
  if {$trunk} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_count
  }
}
puts "CTS trunk nets with double width and spacing: $trunk_count"

# TIMING BEHIND THE TREE
# Port budgets count from the tree's mean arrival, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source scripts/clock_report.tcl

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
