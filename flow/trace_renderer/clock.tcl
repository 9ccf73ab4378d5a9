# CLOCK SPINE
# The core clock runs from the root buffer at the pin along the south channel to the two inner
# vertical channels, up each of them as a trunk, and along the row channels to taps. Each tap
# drives the registers and SRAM clock pins of its region, and a copy of every clock gate that
# has registers there, so that no gated branch crosses the core behind its gate. The tree
# builder then builds the small trees below the taps and the gate copies.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc spine_um {value} {
  expr {$value / double($::dbu)}
}

proc spine_place {inst x y} {
  set master [$inst getMaster]
  set left [expr {round(($x - [spine_um [$master getWidth]] / 2.0) * $::dbu)}]
  set bottom [expr {round(($y - [spine_um [$master getHeight]] / 2.0) * $::dbu)}]
  $inst setOrient R0
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED
}

proc spine_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "clock spine: [$inst getName] has no output"
}

proc spine_buffer {name cell x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $cell] $name]
  spine_place $inst $x $y
  set net [odb::dbNet_create $::block ${name}_clock]
  $net setSigType CLOCK
  [spine_output $inst] connect $net
  return $inst
}

proc spine_drive {driver loads} {
  set net [[spine_output $driver] getNet]
  foreach load $loads {
    [$load findITerm A] connect $net
  }
}

# The point of a clock pin: a register's centre, or the pin's own shape on an SRAM.
proc spine_sink_point {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
  } else {
    set box [$inst getBBox]
  }
  list [spine_um [expr {([$box xMin] + [$box xMax]) / 2}]] [spine_um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set db [ord::get_db]

# CHANNELS
array set edge {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^\\?([^./]+)} [$inst getName] -> wrapper]} {
    foreach side {xMin yMin xMax yMax} {
      set edge($wrapper,$side) [spine_um [[$inst getBBox] $side]]
    }
  }
}
set core_left [spine_um [$core xMin]]
set core_right [spine_um [$core xMax]]
set core_bottom [spine_um [$core yMin]]
set core_top [spine_um [$core yMax]]

set column_a [expr {($edge(u_seglist_0,xMax) + $edge(u_seglist_1,xMin)) / 2}]
set column_b [expr {($edge(u_seglist_1,xMax) + $edge(u_seglist_2,xMin)) / 2}]
set row_y(south) [expr {($core_bottom + $edge(u_cov_2,yMin)) / 2}]
set row_y(23) [expr {($edge(u_cov_2,yMax) + $edge(u_cov_0,yMin)) / 2}]
set row_y(12) [expr {($edge(u_cov_0,yMax) + $edge(u_seglist_1,yMin)) / 2}]
set row_y(north) [expr {($edge(u_seglist_1,yMax) + $core_top) / 2}]

# Bands of the core that hold cells, as boxes: each sink is served from a tap in its own band,
# never across an SRAM.
set slack_um 6.0
set band(south) [list $core_left $core_bottom $core_right $edge(u_cov_2,yMin)]
set band(23) [list $core_left $edge(u_cov_2,yMax) $core_right $edge(u_cov_0,yMin)]
set band(12) [list $core_left $edge(u_cov_0,yMax) $core_right $edge(u_seglist_1,yMin)]
set band(north) [list $core_left $edge(u_seglist_1,yMax) $core_right $core_top]
set band(a) [list $edge(u_seglist_0,xMax) $core_bottom $edge(u_seglist_1,xMin) $core_top]
set band(b) [list $edge(u_seglist_1,xMax) $core_bottom $edge(u_seglist_2,xMin) $core_top]
set band(corr) [list $edge(u_corr,xMax) $edge(u_corr,yMin) $edge(u_seglist_0,xMax) $edge(u_corr,yMax)]
set band(west) [list $core_left $core_bottom $edge(u_seglist_0,xMin) $core_top]
set band(east) [list $edge(u_seglist_2,xMax) $core_bottom $core_right $core_top]

proc spine_bands {x y} {
  set found {}
  foreach name [array names ::band] {
    lassign $::band($name) x0 y0 x1 y1
    if {$x >= $x0 - $::slack_um && $x <= $x1 + $::slack_um && $y >= $y0 - $::slack_um && $y <= $y1 + $::slack_um} {
      lappend found $name
    }
  }
  return $found
}

# TAPS
# Row channels get taps at fixed shares of each span between the vertical channels, and the
# vertical channels, which hold the densest logic, two taps between each pair of rows. The
# side gaps hold few registers and are served by the outermost row taps.
set taps {}
proc spine_tap {x y bands group} {
  lappend ::taps [list [llength $::taps] $x $y $bands $group]
}
set west_span [list $core_left $edge(u_seglist_0,xMax)]
set middle_span [list $edge(u_seglist_1,xMin) $edge(u_seglist_1,xMax)]
set east_span [list $edge(u_seglist_2,xMin) $core_right]
foreach row {south 23 12 north} {
  set y $row_y($row)
  lassign $west_span x0 x1
  foreach share {0.17 0.5 0.83} {
    spine_tap [expr {$x0 + $share * ($x1 - $x0)}] $y [list $row west] a_$row
  }
  spine_tap $column_a $y [list $row a] a_$row
  lassign $middle_span x0 x1
  spine_tap [expr {$x0 + 0.25 * ($x1 - $x0)}] $y [list $row] a_$row
  spine_tap [expr {$x0 + 0.75 * ($x1 - $x0)}] $y [list $row] b_$row
  spine_tap $column_b $y [list $row b] b_$row
  lassign $east_span x0 x1
  foreach share {0.17 0.5 0.83} {
    spine_tap [expr {$x0 + $share * ($x1 - $x0)}] $y [list $row east] b_$row
  }
}
foreach {low high} {south 23 23 12 12 north} {
  foreach share {0.33 0.67} {
    set y [expr {$row_y($low) + $share * ($row_y($high) - $row_y($low))}]
    spine_tap $column_a $y [list a] a_$low
    spine_tap $column_b $y [list b] b_$low
  }
}
set corr_x [expr {($edge(u_corr,xMax) + $edge(u_seglist_0,xMax)) / 2}]
foreach share {0.25 0.75} {
  set y [expr {$edge(u_corr,yMin) + $share * ($edge(u_corr,yMax) - $edge(u_corr,yMin))}]
  spine_tap $corr_x $y [list corr] [expr {$share < 0.5 ? "a_23" : "a_12"}]
}

# Nearest tap in one of the sink's bands, by Manhattan distance.
proc spine_nearest_tap {x y} {
  set bands [spine_bands $x $y]
  set best -1
  set best_distance 1e12
  foreach tap $::taps {
    lassign $tap index tap_x tap_y tap_bands
    set shared 0
    foreach name $bands {
      if {$name in $tap_bands} {
        set shared 1
      }
    }
    if {!$shared && [llength $bands]} {
      continue
    }
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  if {$best < 0} {
    error "clock spine: no tap for a sink at $x $y (bands $bands)"
  }
  return $best
}

# SINKS
# Registers and SRAMs on the clock net go to taps, and clock gates are copied to taps.
set clock_net [[$block findBTerm $clock_port] getNet]
set free_sinks {}
set clock_gates {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isOutputSignal]} {
    error "clock spine: $clock_port already has a driver, [[$iterm getInst] getName]"
  }
  set inst [$iterm getInst]
  if {[string match $clock_gate_cell_pattern [[$inst getMaster] getName]]} {
    lappend clock_gates $inst
  } else {
    lappend free_sinks $iterm
  }
}

array set tap_sinks {}
foreach iterm $free_sinks {
  lappend tap_sinks([spine_nearest_tap {*}[spine_sink_point $iterm]]) $iterm
}
array set gate_sinks {}
foreach gate $clock_gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend gate_sinks($gate,[spine_nearest_tap {*}[spine_sink_point $iterm]]) $iterm
    }
  }
}

# SPINE AND TRUNKS
# Root at the pin, one cell at the foot of each inner vertical channel, and one driver for
# each row channel on each side: every tap is four cells from the pin. Trunk and branch cells
# are inverters, one stage each where a buffer takes two, and the pair restores the edge ahead
# of the gate copies. The root stays a buffer, whose small input keeps the pin's edge sharp.
# The north branch cells stand beside those of channel 1-2, so that each trunk ends there: with
# the trunk up to the north gap, its far end had 0.51 ns of slew at the slow corner.
set pin_box [[$block findBTerm $clock_port] getBBox]
set root_x [spine_um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set root [spine_buffer clock_root $clock_spine_cell $root_x $row_y(south)]
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
}
[$root findITerm A] connect $clock_net
set spine_cells [list $root]
set spine_nets [list [[spine_output $root] getNet]]

set trunks {}
foreach side {a b} column [list $column_a $column_b] {
  set trunk [spine_buffer clock_trunk_$side $clock_spine_inverter $column $row_y(south)]
  lappend trunks $trunk
  lappend spine_cells $trunk
  lappend spine_nets [[spine_output $trunk] getNet]
  set branches {}
  foreach row {south 23 12 north} {
    set branch_y [expr {$row eq "north" ? $row_y(12) + 5.44 : $row_y($row)}]
    set branch [spine_buffer clock_branch_${side}_$row $clock_spine_inverter $column $branch_y]
    set branch_cell($side,$row) $branch
    lappend branches $branch
    lappend spine_cells $branch
    lappend spine_nets [[spine_output $branch] getNet]
  }
  spine_drive $trunk $branches
}
spine_drive $root $trunks

# TAP CELLS AND GATE COPIES
set tap_nets {}
set gate_copies {}
set gated_nets {}
foreach tap $taps {
  lassign $tap index x y bands group
  lassign [split $group _] side row
  set branch_net [[spine_output $branch_cell($side,$row)] getNet]
  if {[info exists tap_sinks($index)]} {
    set tap_cell [spine_buffer clock_tap_$index $clock_tap_cell $x $y]
    [$tap_cell findITerm A] connect $branch_net
    set tap_net [[spine_output $tap_cell] getNet]
    foreach iterm $tap_sinks($index) {
      $iterm connect $tap_net
    }
    lappend spine_cells $tap_cell
    lappend tap_nets $tap_net
  }
}

# Each gate keeps its own instance and net at the tap with most of its registers.
foreach gate $clock_gates {
  set largest -1
  set largest_count 0
  foreach tap $taps {
    set index [lindex $tap 0]
    if {[info exists gate_sinks($gate,$index)] && [llength $gate_sinks($gate,$index)] > $largest_count} {
      set largest $index
      set largest_count [llength $gate_sinks($gate,$index)]
    }
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  foreach tap $taps {
    lassign $tap index x y bands group
    if {![info exists gate_sinks($gate,$index)]} {
      continue
    }
    lassign [split $group _] side row
    set branch_net [[spine_output $branch_cell($side,$row)] getNet]
    if {$index == $largest} {
      set copy $gate
      set copy_net $gated_net
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_tap$index"]
      foreach pin {GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set copy_net [odb::dbNet_create $block "[$gated_net getName]_tap$index"]
      $copy_net setSigType CLOCK
      [$copy findITerm GCLK] connect $copy_net
      foreach iterm $gate_sinks($gate,$index) {
        $iterm connect $copy_net
      }
    }
    spine_place $copy $x [expr {$y + 2.72}]
    [$copy findITerm CLK] connect $branch_net
    lappend gate_copies $copy
    lappend gated_nets $copy_net
  }
}

# LEGAL PLACES
# The spine cells are held at their places, the gate copies may move with the tree.
detailed_placement
foreach inst $spine_cells {
  $inst setPlacementStatus FIRM
}
foreach net $spine_nets {
  set_dont_touch [$net getName]
}
foreach inst [lrange $spine_cells 0 [expr {[llength $spine_cells] - [llength $tap_nets] - 1}]] {
  set_dont_touch [$inst getName]
}

# TRUNK WIRES
# Spine, trunk and branch nets carry the longest clock wires, so they get double width and
# spacing, which halves their coupling to the crowded channel wiring.
create_ndr -name clock_trunk -width {met3:met4 *2} -spacing {met3:met4 *2}
foreach net $spine_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# The builder finishes the trees below the taps and gate copies, and the ring clock's tree.
set clock_tree_nets [concat [lmap net $tap_nets {$net getName}] [lmap net $gated_nets {$net getName}]]
lappend clock_tree_nets [[[$block findBTerm $ring_clock_port] getNet] getName]
set clock_balance_roots [concat [lrange $spine_cells end-[expr {[llength $tap_nets] - 1}] end] $gate_copies]
puts [format "CLOCK spine: %d taps, %d gate copies for %d gates, %d spine cells" \
  [llength $tap_nets] [expr {[llength $gate_copies] - [llength $clock_gates]}] [llength $clock_gates] \
  [expr {[llength $spine_cells] - [llength $tap_nets]}]]
