source $::env(DESIGN_CONFIG)

open_stage floorplan

# CONSTRAINTS
# The reading is logged so that a constraint which matches nothing stops the stage below.
log_begin $layout_dir/place_constraints.log
read_constraints
log_end
set_routing_layers -signal $signal_layers -clock $clock_layers

# PLACEMENT REGIONS
# The block may cap the density of its channels during global placement. Its blockages are
# listed in channel_blockages and removed after global placement.
set channel_blockages {}
if {[file exists $block_dir/place_regions.tcl]} {
  source $block_dir/place_regions.tcl
}

# GLOBAL PLACEMENT
set_placement_padding -masters $tie_cell -left 1 -right 1
global_placement -timing_driven -routability_driven -density $place_density
foreach blockage $channel_blockages {
  odb::dbBlockage_destroy $blockage
}

# SCAN CHAINS
if {$scan_enabled} {
  set ::scan_chain_report $layout_dir/scan_chains.tsv
  source flow/scan_stitch.tcl
}

# PORT BUFFERS
# Every port that switches gets a buffer of its own next to its pin.
buffer_ports -inputs -outputs

# TIES, LIMITS AND SETUP
repair_tie_fanout -separation $tie_separation
estimate_parasitics -placement
repair_design -slew_margin $place_slew_margin
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin
global_connect

# LEGALIZATION
detailed_placement
improve_placement
check_placement -verbose

# STAGE CHECKS
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
source scripts/endpoint_slack.tcl
write_endpoint_slack $layout_dir/place_slack.tsv
set failures {}

# Constraints that match nothing
set channel [open $layout_dir/place_constraints.log]
foreach line [split [read $channel] \n] {
  if {[regexp {not found|does nothing} $line]} {
    lappend failures "constraint: $line"
  }
}
close $channel

# Unconstrained endpoints
check_setup -verbose -unconstrained_endpoints > $layout_dir/place_unconstrained.rpt
set channel [open $layout_dir/place_unconstrained.rpt]
set unconstrained [read $channel]
close $channel
if {[regexp {unconstrained endpoint} $unconstrained]} {
  lappend failures "timing: [lindex [split [string trim $unconstrained] \n] 0]"
}

# Macros: fixed, inside the core, on the manufacturing grid, apart and as set
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set placed_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  regexp {^\\?([^./]+)} $name -> wrapper
  if {![$inst isFixed]} {
    lappend failures "macro: $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: $name leaves the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro: $name is off the manufacturing grid"
  }
  if {![info exists macro_slot($wrapper)] || [lindex $macro_slot($wrapper) 2] ne [$inst getOrient]} {
    lappend failures "macro: $name has orientation [$inst getOrient]"
  }
  foreach other $placed_macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro: $name overlaps [$other getName]"
    }
  }
  lappend placed_macros $inst
}
if {[llength $placed_macros] != [llength [array names macro_slot]]} {
  lappend failures "macro: [llength $placed_macros] placed for [llength [array names macro_slot]] slots"
}

# Supplies: every supply pin on its net, and each net joined to its pins
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$term getNet]
    set expected [expr {$type eq "POWER" ? $power_net : $ground_net}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend failures "supply: [$inst getName]/[[$term getMTerm] getName] is not on $expected"
    }
  }
}
foreach net [list $power_net $ground_net] {
  if {[catch {check_power_grid -net $net -error_file $layout_dir/place_grid_$net.rpt} result] || !$result} {
    lappend failures "supply: $net grid is not connected ($layout_dir/place_grid_$net.rpt)"
  }
}

save_stage place
write_verilog $layout_dir/placed.v

if {[llength $failures]} {
  foreach failure [lrange $failures 0 49] {
    puts "PLACE CHECK FAILED $failure"
  }
  puts "PLACE CHECK FAILED [llength $failures] faults"
  exit 1
}
puts "PLACE CHECK PASSED"
