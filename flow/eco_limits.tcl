source $::env(DESIGN_CONFIG)

# LAST LIMITS OF A FUNCTIONAL ECO
# The ECO stage ends with rounds that read OpenROAD's extraction, mend the pins over a slew or
# load limit and route the changed nets again, but nothing reads the routing of its last round
# again: its closing report still had the parasitics from before that routing. In the fifth
# release run of ECO 1 sign-off then found 2 pins over the slew limit at ss (1.044 and 1.007 ns),
# on two long nets across the block that the router had lengthened. A later trial that changed
# the rounds themselves moved the routes from the first round on and ended with 5 pins over (run
# record "Release 1.3 (ECO 1)", attempts 14 to 16). So this stage leaves the ECO stage as it is
# and does for its routed block what the frozen limits stage does for the frozen one: each round
# reads the extraction again, mends what is over a limit, routes only the nets that it changed,
# and the round with the fewest pins over, on clean routing and antennas, is kept, the ECO
# stage's own layout being round 0.
open_stage eco
read_layer_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
source flow/eco_routing.tcl

# MARGIN
# On the fifth release layout this stage's first extraction read the two pins at 1.05 and
# 1.01 ns where sign-off read 1.044 and 1.007, so the two agree within 0.01 ns. The rounds aim 1%
# below the slew limit, for that and for the report's rounding; no load came near its limit.
set eco_last_slew 0.99
set_max_transition $eco_last_slew [current_design]

# FROZEN CELLS
# The cells of the frozen final layout, read from its DEF, which escapes brackets in names.
set frozen_names {}
set channel [open $::env(FROZEN_DIR)/final.def]
set inside 0
while {[gets $channel line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set inside 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$inside && [regexp {^\s*- (\S+) } $line -> name] && ![string match FILLER_* $name]} {
    dict set frozen_names $name 1
    dict set frozen_names [string map {\\ {}} $name] 1
  }
}
close $channel
set frozen_found 0
set near_buffers {}
set near_count 0
set mid_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $frozen_names $name]} {
    incr frozen_found
  } elseif {[regexp {^eco1_(near|mid)_(\d+)$} $name -> kind index]} {
    lappend near_buffers $inst
    set ${kind}_count [expr {max([set ${kind}_count], $index + 1)}]
  }
}
puts "ECO last limits: $frozen_found frozen cells, [llength $near_buffers] buffers in free gaps"
if {!$frozen_found} {
  error "ECO last limits: no frozen cell found in the layout"
}
set new_cells {}
set near_masters [list [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4] [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]]

# WIRES AT THE START
# A net that this stage's routing lengthens past the detour bound of route_clean is routed again.
set before {}
set frozen_length {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [net_pins $net]
    if {[$net getWire] ne "NULL"} {
      dict set frozen_length [$net getName] [[$net getWire] getLength]
    }
  }
}

# MENDING
# A driver that the ECO added takes its family's strongest cell, up to size 8, where the free
# sites beside it take the wider cell in place: in a trial, a multiplexer sized so was legalized
# 106 um away, and the router then left 10 nets of violations in the crowded last stage of the
# move. Any other driver, frozen ones among them, gets a buffer in a free gap. On a net whose
# farthest load lies past $eco_mid_reach um, the buffer goes to the gap that splits the way from
# the driver to that load most evenly (the longer part at most $eco_mid_share of the whole), and
# takes the loads nearer it than the driver: those two nets run 528 and 673 um from driver to
# load, past the correction table's SRAM, and a midway buffer in a trial stood 91 um from the
# midpoint, which lay in that macro. On a shorter net the buffer goes beside the driver (within $eco_near_limit um) and takes
# all loads. Clock nets are left.
set eco_mid_reach 140
set eco_mid_share 0.7
set eco_near_limit 30

proc manhattan {x0 y0 x1 y1} {
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Sizes a cell in place where a free gap beside it in its row takes the wider cell: it grows
# into a gap on its right, or moves left by the extra width into one on its left.
proc size_in_place {inst master} {
  global gaps
  set extra [expr {[$master getWidth] - [[$inst getMaster] getWidth]}]
  set box [$inst getBBox]
  set index 0
  foreach gap $gaps {
    lassign $gap row y from to site
    if {$y == [$box yMin] && $to - $from >= $extra} {
      if {$from == [$box xMax]} {
        $inst swapMaster $master
        lset gaps $index [list $row $y [expr {$from + $extra}] $to $site]
        return 1
      }
      if {$to == [$box xMin]} {
        $inst swapMaster $master
        $inst setLocation [expr {[$box xMin] - $extra}] [$box yMin]
        lset gaps $index [list $row $y $from [expr {$to - $extra}] $site]
        return 1
      }
    }
    incr index
  }
  return 0
}

# The point in a free gap, wide enough for the weaker buffer, whose longer way to the driver or
# to the load is shortest, with that length.
proc balanced_point {driver load} {
  global gaps near_masters
  lassign $driver dx dy
  lassign $load lx ly
  set width [[lindex $near_masters end] getWidth]
  set best {}
  set best_cost 1e30
  foreach gap $gaps {
    lassign $gap row y from to site
    if {$to - $from < $width} {
      continue
    }
    set a [expr {abs($y - $dy)}]
    set b [expr {abs($y - $ly)}]
    set low [expr {min($dx, $lx)}]
    set high [expr {max($dx, $lx)}]
    set even [expr {$dx <= $lx ? ($lx + $dx + $b - $a) / 2.0 : ($lx + $dx + $a - $b) / 2.0}]
    set lowest [expr {$from + $width / 2}]
    set highest [expr {$to - $width / 2}]
    foreach x [list $even $low $high] {
      set x [expr {min(max($x, $lowest), $highest)}]
      set cost [expr {max(abs($x - $dx) + $a, abs($x - $lx) + $b)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list [expr {round($x)}] $y]
      }
    }
  }
  return [list $best $best_cost]
}

proc place_note {buffer} {
  global micron
  lassign [$buffer getLocation] x y
  puts [format "ECO last limits: %s at (%.1f, %.1f)" [$buffer getName] [expr {$x / double($micron)}] \
    [expr {$y / double($micron)}]]
}

proc mend_net {net} {
  global frozen_names near_buffers eco_mid_reach eco_mid_share eco_near_limit micron
  set driver ""
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    } else {
      if {[[$term getMTerm] getSigType] eq "CLOCK"} {
        puts "ECO last limits: [$net getName] is a clock net, left"
        return ""
      }
      lappend loads $term
    }
  }
  if {$driver eq "" || ![llength $loads]} {
    puts "ECO last limits: [$net getName] has no driver or no load in the block, left"
    return ""
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] isBlock]} {
    puts "ECO last limits: [$net getName] is driven by a macro, left"
    return ""
  }
  if {![dict exists $frozen_names [$inst getName]] && [lsearch -exact $near_buffers $inst] < 0} {
    set master [strongest_master [$inst getMaster]]
    set old [[$inst getMaster] getName]
    if {$master ne "" && [size_in_place $inst $master]} {
      puts "ECO last limits: [$inst getName] from $old to [$master getName] in place"
      return [list sized $inst]
    }
  }
  lassign [cell_centre $inst] dx dy
  set reach 0
  foreach term $loads {
    set here [cell_centre [$term getInst]]
    set distance [manhattan $dx $dy {*}$here]
    if {$distance > $reach} {
      set reach $distance
      set farthest $here
    }
  }
  if {$reach >= $eco_mid_reach * $micron} {
    lassign [balanced_point [list $dx $dy] $farthest] point cost
    if {[llength $point] && $cost <= $eco_mid_share * $reach} {
      set far {}
      foreach term $loads {
        set here [cell_centre [$term getInst]]
        if {[manhattan {*}$point {*}$here] < [manhattan $dx $dy {*}$here]} {
          lappend far $term
        }
      }
      set buffer [near_buffer $net $far 20 $point mid]
      if {$buffer ne ""} {
        place_note $buffer
        puts [format "ECO last limits: %s splits %.1f um into %.1f um at most" [$net getName] \
          [expr {$reach / double($micron)}] [expr {$cost / double($micron)}]]
        return [list buffered $buffer]
      }
    }
    puts [format "ECO last limits: no free gap splits %s (%.1f um)" [$net getName] [expr {$reach / double($micron)}]]
    return ""
  }
  set buffer [near_buffer $net $loads $eco_near_limit]
  if {$buffer ne ""} {
    place_note $buffer
    return [list buffered $buffer]
  }
  puts [format "ECO last limits: no free gap beside the driver of %s" [$net getName]]
  return ""
}

# ROUNDS
proc limit_report {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  return [sta::redirect_string_end]
}

proc detailed_violations {} {
  global layout_dir
  set count 0
  if {[file exists $layout_dir/eco1_violations.rpt]} {
    set channel [open $layout_dir/eco1_violations.rpt]
    set count [regexp -all {violation type} [read $channel]]
    close $channel
  }
  return $count
}

file delete $layout_dir/eco1_violations.rpt
set eco_last_rounds 4
set best_round -1
set best_over 0
for {set round 0} {1} {incr round} {
  extract_by_openroad
  set text [limit_report]
  set over [regexp -all {\(VIOLATED\)} $text]
  set violations [detailed_violations]
  set antennas [check_antennas]
  puts "ECO last limits round $round: $over pins over their limits (slew at $eco_last_slew ns),\
    $violations routing violations, $antennas nets over the antenna rules"
  foreach {line pin_name limit value slack} [regexp -all -inline -line \
      {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\(VIOLATED\)} $text] {
    puts "ECO last limits round $round: $pin_name $value (limit $limit)"
  }
  report_worst_slack -max
  report_worst_slack -min
  if {!$violations && !$antennas && ($best_round < 0 || $over < $best_over)} {
    set best_round $round
    set best_over $over
    write_db $layout_dir/limits_best.odb
    write_def $layout_dir/limits_best.def
  }
  if {!$over || $round >= $eco_last_rounds} {
    break
  }

  set nets {}
  foreach {line pin_name} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $text] {
    if {[llength [get_ports -quiet $pin_name]]} {
      continue
    }
    set net [$block findNet [get_full_name [get_nets -of_objects [get_pins $pin_name]]]]
    dict set nets [$net getName] $net
  }
  set before_round {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set before_round [$net getName] [net_pins $net]
    }
  }
  set gaps [free_gaps]
  set sized {}
  set buffered 0
  dict for {name net} $nets {
    set result [mend_net $net]
    if {[lindex $result 0] eq "sized"} {
      lappend sized [lindex $result 1]
    } elseif {[lindex $result 0] eq "buffered"} {
      incr buffered
    }
  }
  puts "ECO last limits round [expr {$round + 1}]: [dict size $nets] nets over, [llength $sized] drivers sized,\
    $buffered buffered"
  if {![llength $sized] && !$buffered} {
    break
  }
  global_route -start_incremental -allow_congestion
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $sized $inst] < 0} {
      lappend locked $inst
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  set changed {}
  foreach inst $sized {
    foreach term [$inst getITerms] {
      if {[$term getNet] ne "NULL" && ![[$term getNet] isSpecial]} {
        dict set changed [[$term getNet] getName] [$term getNet]
      }
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] && (![dict exists $before_round [$net getName]]
        || [dict get $before_round [$net getName]] ne [net_pins $net])} {
      dict set changed [$net getName] $net
    }
  }
  dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO last limits round [expr {$round + 1}]: [dict size $changed] nets routed again"
  global_route -end_incremental -allow_congestion
  route_clean "last limits round [expr {$round + 1}]"
  # Antennas as in the ECO stage: diodes on the detailed routes, then routing again.
  for {set pass 1} {$pass <= 3} {incr pass} {
    if {![check_antennas]} {
      break
    }
    repair_antennas -ratio_margin 0 -diode_only
    route_clean "last limits round [expr {$round + 1}], antennas $pass"
  }
  if {[detailed_violations]} {
    route_clean "last limits round [expr {$round + 1}], last routing"
  }
}

# CHECKS
# The kept round's database and DEF become the stage's.
save_stage limits
if {$best_round < 0} {
  puts "ECO last limits: no round ended with clean routing and antennas"
  exit 1
}
if {$best_round != $round} {
  file copy -force $layout_dir/limits_best.odb $layout_dir/limits.odb
  file copy -force $layout_dir/limits_best.def $layout_dir/limits.def
}
puts "ECO last limits kept round $best_round with $best_over pins over their limits (slew at $eco_last_slew ns)"
