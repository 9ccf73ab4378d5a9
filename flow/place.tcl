source $::env(DESIGN_CONFIG)

open_stage floorplan

# CONSTRAINTS
# The reading is logged so that a constraint which matches nothing stops the stage below.
log_begin $layout_dir/place_constraints.log
read_constraints
log_end
set_routing_layers -signal $signal_layers -clock $clock_layers

# CHANNEL DENSITY
# Cells in the horizontal channels have only met1 and met3 along the channel, and the first
# global routes overflowed there at the full density, while the vertical channels had room.
# Partial blockages cap the horizontal channels during global placement only.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
array set edge {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^\\?([^./]+)} [$inst getName] -> wrapper]} {
    foreach side {xMin yMin xMax yMax} {
      set edge($wrapper,$side) [expr {[[$inst getBBox] $side] / double($dbu)}]
    }
  }
}
set columns [list [expr {[$core xMin] / double($dbu)}] $edge(u_seglist_0,xMax) $edge(u_seglist_1,xMin) \
  $edge(u_seglist_1,xMax) $edge(u_seglist_2,xMin) [expr {[$core xMax] / double($dbu)}]]
set channels [list $edge(u_cov_0,yMax) $edge(u_seglist_1,yMin) $edge(u_cov_2,yMax) $edge(u_cov_0,yMin)]
set channel_blockages {}
foreach {y0 y1} $channels {
  foreach {x0 x1} $columns density [list $west_channel_density $horizontal_channel_density \
      $horizontal_channel_density] {
    lappend channel_blockages [create_blockage -region [list $x0 $y0 $x1 $y1] -max_density $density]
  }
}

# The side gaps beside the outer columns carry the wires to the macros' outer faces, and
# detailed routing failed there once cells filled them, so they are capped too.
set gap_low $edge(u_cov_2,yMin)
set gap_high $edge(u_seglist_0,yMax)
foreach {x0 x1} [list [lindex $columns 0] $edge(u_seglist_0,xMin) $edge(u_seglist_2,xMax) [lindex $columns end]] {
  lappend channel_blockages [create_blockage -region [list $x0 $gap_low $x1 $gap_high] \
    -max_density $side_gap_density]
}

# The south channel is the narrowest and carries the clock spine, the south pins and the
# write side of buffer 1, which leaves it little room for logic. At 40% over the columns, and
# uncapped under the vertical channels (76 to 87%), it took the drain's output stage and much
# of the sorter, whose wires then climbed the east gap and the vertical channels in row 3.
lappend channel_blockages [create_blockage -region [list [lindex $columns 0] \
  [expr {[$core yMin] / double($dbu)}] [lindex $columns end] $edge(u_cov_2,yMin)] \
  -max_density $south_channel_density]

# The north gap holds only the tie-offs of the list macros' port 1 and routes along its
# length alone. Left open, it filled to 45 to 85% with setup and engine logic and held 11%
# of the overflowing gcell edges, so it gets the side gaps' cap.
lappend channel_blockages [create_blockage -region [list [lindex $columns 0] $gap_high \
  [lindex $columns end] [expr {[$core yMax] / double($dbu)}]] -max_density $side_gap_density]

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
repair_design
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
