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
