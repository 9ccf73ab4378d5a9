source $::env(DESIGN_CONFIG)

# A timing ECO on the routed block: limits, setup and hold are repaired on extracted
# parasitics, routed again and checked. With ECO_SPEF_DIR the repair reads sign-off's
# parasitics instead of extracting its own.
set spef_dir [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : ""}]

open_stage drt
read_layer_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Tool hooks may bring their own repair of a routed block.
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}

# REPAIR ON THE ROUTER'S OWN TERMS
if {$spef_dir eq "" && [llength [info procs repair_routed_block]]} {
  repair_routed_block
} else {

  # PARASITICS
  file delete $layout_dir/eco_violations.rpt
  foreach corner $corners {
    if {$spef_dir eq ""} {
      set spef $layout_dir/eco_$corner_name($corner).spef
      extract_parasitics -ext_model_file $corner_rcx($corner)
      write_spef $spef
    } else {
      set spef $spef_dir/$corner_name($corner).spef
    }
    set corner_spef($corner) $spef
  }
  foreach corner $corners {
    read_spef -corner $corner $corner_spef($corner)
  }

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
  global_route -start_incremental -allow_congestion
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  repair_timing -setup -setup_margin $eco_setup_margin
  unset_dont_use $hold_buffers
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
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
}

# CHECKS
report_worst_slack -max
report_worst_slack -min
report_tns
check_antennas -report_file $layout_dir/eco_antennas.rpt
save_stage eco
set violations 0
if {[file exists $layout_dir/eco_violations.rpt]} {
  set channel [open $layout_dir/eco_violations.rpt]
  set violations [regexp -all {violation type} [read $channel]]
  close $channel
}
puts "ECO detailed violations $violations"
if {$violations} {
  exit 1
}
