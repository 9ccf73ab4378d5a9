source $::env(DESIGN_CONFIG)

read_views
read_libraries
read_verilog $netlist
link_design $design
read_constraints
read_tech_settings

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# CELL AREA
# Scan flops replace plain ones after the floorplan, so the area of each flop's scan
# twin counts here already.
set cell_area 0.0
set scan_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {$scan_enabled && [regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_(\d+)$} [$master getName] -> base size]
      && [dict exists $scan_twins $base]} {
    set twin [$db findMaster [dict get $scan_twins $base]_$size]
    if {$twin eq "NULL"} {
      set twin [$db findMaster [dict get $scan_twins $base]_1]
    }
    set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    set scan_area [expr {$scan_area + $twin_area - $area}]
  }
}

# CORE SIZE
# Taps stand in every row at twice the tap distance, so they take a fixed share of the rows.
set site [$db findMaster $tap_cell]
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width 0.46
set tap_share [expr {double([$site getWidth]) / $dbu / (2.0 * $tap_distance)}]
set macro_area 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set free_area [expr {($cell_area + $scan_area) / ($core_utilization - $tap_share)}]
set core_area [expr {$free_area + $macro_area}]
set core_width [expr {$site_width * round(sqrt($core_area * $core_aspect) / $site_width)}]
set core_height [expr {$row_height * round($core_area / $core_width / $row_height)}]
puts [format "FLOORPLAN cells %.0f um2, scan swap %.0f um2, taps %.1f%%, macros %.0f um2" \
  $cell_area $scan_area [expr {100 * $tap_share}] $macro_area]
puts [format "FLOORPLAN core %.2f x %.2f um, aspect %.2f" $core_width $core_height \
  [expr {$core_width / $core_height}]]

set core_x0 [expr {$site_width * round($core_margin / $site_width)}]
set core_y0 [expr {$row_height * round($core_margin / $row_height)}]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site unithd \
  -die_area [list 0 0 [expr {$core_x1 + $core_margin}] [expr {$core_y1 + $core_margin}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
make_tracks

# MACRO SLOTS
# Instances are found by master and by the name of their wrapper; each slot is filled once.
array set slot_inst {}
foreach inst $macros {
  regexp {^\\?([^./]+)} [$inst getName] -> wrapper
  if {![info exists macro_slot($wrapper)]} {
    error "macro [$inst getName] has no slot"
  }
  set slot_inst($wrapper) $inst
}
foreach wrapper [array names macro_slot] {
  if {![info exists slot_inst($wrapper)]} {
    error "slot $wrapper has no macro"
  }
}

# Rows and columns take the size of their largest macro.
foreach index {1 2 3} {
  set row_size($index) 0.0
  set column_size($index) 0.0
}
foreach wrapper [array names macro_slot] {
  lassign $macro_slot($wrapper) row column
  set master [$slot_inst($wrapper) getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  set row_size($row) [expr {max($row_size($row), $height)}]
  set column_size($column) [expr {max($column_size($column), $width)}]
}

set vertical_channel [expr {($core_width - $west_gap - $east_gap \
  - $column_size(1) - $column_size(2) - $column_size(3)) / 2.0}]
set column_x(1) [expr {$core_x0 + $west_gap}]
set column_x(2) [expr {$column_x(1) + $column_size(1) + $vertical_channel}]
set column_x(3) [expr {$core_x1 - $east_gap - $column_size(3)}]

set channel_space [expr {$core_height - $north_gap - $south_channel \
  - $row_size(1) - $row_size(2) - $row_size(3)}]
set channel_12 [expr {$channel_space * $channel_12_share}]
set row_top(1) [expr {$core_y1 - $north_gap}]
set row_top(2) [expr {$row_top(1) - $row_size(1) - $channel_12}]
set row_top(3) [expr {$core_y0 + $south_channel + $row_size(3)}]

# MACRO PLACEMENT
# Columns start on the site grid. Each top edge goes onto the nearest offset from the
# global-route grid; the row's tallest macro sets the edge for the row.
foreach wrapper [lsort [array names macro_slot]] {
  lassign $macro_slot($wrapper) row column orientation
  set inst $slot_inst($wrapper)
  set master [$inst getMaster]
  set height [expr {double([$master getHeight]) / $dbu}]
  set x [expr {$core_x0 + $site_width * round(($column_x($column) - $core_x0) / $site_width)}]
  set top [expr {$sram_top_pitch * round(($row_top($row) - $sram_top_offset) / $sram_top_pitch) + $sram_top_offset}]
  set y [expr {$top - $height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "FLOORPLAN %-12s %-34s %s at %.2f %.2f, top %.2f" $wrapper [$master getName] \
    $orientation $x $y $top]
}

# CHANNEL CHECK
# Every gap between two macros that face each other across a channel must hold the minimum.
set boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend boxes [list [$inst getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
foreach first $boxes {
  foreach second $boxes {
    lassign $first name_a ax0 ay0 ax1 ay1
    lassign $second name_b bx0 by0 bx1 by1
    if {$name_a eq $name_b} {
      continue
    }
    if {$bx0 >= $ax1 && $by0 < $ay1 && $by1 > $ay0} {
      set gap [expr {$bx0 - $ax1}]
    } elseif {$by0 >= $ay1 && $bx0 < $ax1 && $bx1 > $ax0} {
      set gap [expr {$by0 - $ay1}]
    } else {
      continue
    }
    if {$gap < $min_sram_channel} {
      error [format "channel of %.2f um between %s and %s" $gap $name_a $name_b]
    }
  }
}

# Realized channel edges, for blockages and pin windows
proc macro_edge {inst side} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {[$box $side] / double($dbu)}]
}
set channel_12_low [macro_edge $slot_inst(u_cov_0) yMax]
set channel_12_high [macro_edge $slot_inst(u_seglist_1) yMin]
set channel_23_low [macro_edge $slot_inst(u_cov_2) yMax]
set channel_23_high [macro_edge $slot_inst(u_cov_0) yMin]
set vertical_1_low [macro_edge $slot_inst(u_seglist_0) xMax]
set vertical_1_high [macro_edge $slot_inst(u_seglist_1) xMin]
set vertical_2_low [macro_edge $slot_inst(u_seglist_1) xMax]
set vertical_2_high [macro_edge $slot_inst(u_seglist_2) xMin]
puts [format "FLOORPLAN channels: 1-2 %.2f, 2-3 %.2f, vertical %.2f and %.2f, south %.2f, north %.2f um" \
  [expr {$channel_12_high - $channel_12_low}] [expr {$channel_23_high - $channel_23_low}] \
  [expr {$vertical_1_high - $vertical_1_low}] [expr {$vertical_2_high - $vertical_2_low}] \
  [expr {[macro_edge $slot_inst(u_cov_2) yMin] - $core_y0}] \
  [expr {$core_y1 - [macro_edge $slot_inst(u_seglist_1) yMax]}]]

# MOUTH BLOCKAGES
foreach {x0 x1} [list $vertical_1_low $vertical_1_high $vertical_2_low $vertical_2_high] {
  foreach {y0 y1} [list $channel_12_low $channel_12_high $channel_23_low $channel_23_high] {
    create_blockage -region [list $x0 $y0 $x1 $y1] -soft
  }
}

# TAPS
tapcell -tapcell_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return $names
}
set die_width [expr {$core_x1 + $core_margin}]
set west_low [expr {$channel_12_low - $pin_mouth_extension}]
set west_high [expr {$channel_12_high + $pin_mouth_extension}]
set east_low [expr {$channel_23_low - $pin_mouth_extension}]
set east_high [expr {$channel_23_high + $pin_mouth_extension}]
set_io_pin_constraint -pin_names [port_names s_axis_*] -region left:$west_low-$west_high
set_io_pin_constraint -pin_names [port_names m_axis_*] -region right:$east_low-$east_high

# The ring node and register file sit at the west end of channel 2-3, so the ring pins
# stand under the first vertical channel: below the link macro their wires had only the
# west gap, which failed detailed routing.
set_io_pin_constraint -pin_names [port_names ring_*] -region bottom:$vertical_1_low-$vertical_1_high
set_io_pin_constraint -pin_names [concat [port_names rst_n] [port_names scan_*] [port_names test_mode]] \
  -region bottom:*

# The clock root is fixed at the south centre, between the two inner vertical channels.
set met2_pitch 0.46
set clock_x [expr {$met2_pitch * round($die_width / 2.0 / $met2_pitch) + $met2_pitch / 2.0}]
place_pin -pin_name $clock_port -layer $pin_ver_layer -location [list $clock_x 0] -force_to_die_boundary
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer

# POWER GRID
source flow/pdn.tcl

# SCAN
if {$scan_enabled} {
  source flow/scan_replace.tcl
  global_connect
}

# FIRST PLACEMENT UTILIZATION
# Cells and taps over the core outside the macros, kept in the database for the checks.
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set core_box [$block getCoreArea]
set outside_macros [expr {double([$core_box dx]) * [$core_box dy] / $dbu / $dbu - $macro_area}]
set first_utilization [expr {$placed_area / $outside_macros}]
odb::dbDoubleProperty_create $block first_placement_utilization $first_utilization
puts [format "FLOORPLAN utilization %.1f%% of the core outside the macros" [expr {100 * $first_utilization}]]

report_design_area
save_stage floorplan
