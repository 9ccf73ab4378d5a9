source $::env(DESIGN_CONFIG)

# A timing ECO on the routed block: setup and hold are repaired on extracted parasitics,
# by default the final stage's own, or sign-off's when ECO_SPEF_DIR names its folder.
set spef_dir [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : ""}]

open_stage final
remove_fillers
foreach corner $corners {
  if {$spef_dir eq ""} {
    set spef $layout_dir/${design}_$corner_name($corner).spef
  } else {
    set spef $spef_dir/$corner_name($corner).spef
  }
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
report_worst_slack -max
report_worst_slack -min

# PINS BEFORE THE EDITS
set block [ord::get_db_block]
proc net_pins {net} {
  set pins {}
  foreach term [$net getITerms] {
    lappend pins [[$term getInst] getName]/[[$term getMTerm] getName] [[$term getInst] getLocation]
  }
  return [lsort $pins]
}
set before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [net_pins $net]
  }
}
set old_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend old_cells $inst
  }
}

# REPAIR
global_route -start_incremental
repair_design -slew_margin $grt_slew_margin -cap_margin $grt_cap_margin
repair_timing -setup -setup_margin 0.0
unset_dont_use $hold_buffers
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_buffers

# Only new and resized cells move: the rest is locked while the rows are legalized.
foreach inst $old_cells {
  $inst setPlacementStatus LOCKED
}
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
foreach inst $old_cells {
  $inst setPlacementStatus PLACED
}
global_connect

# Wires of every net whose pins changed or moved are taken up and routed again.
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
puts "ECO nets routed again: $touched"
global_route -end_incremental
detailed_route -output_drc $layout_dir/eco_violations.rpt -droute_end_iter $droute_end_iteration -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose
check_antennas -report_file $layout_dir/eco_antennas.rpt
save_stage eco
