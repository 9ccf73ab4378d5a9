# ECO PROCEDURES
# What the stages of a functional ECO share: pins of a net, free gaps of the rows and buffers
# placed in them, routing of the touched nets to no violation, OpenROAD's extraction and the
# strongest cell of a family. A stage sources this file after it has read its database and set
# micron, layout_dir and the globals that the procedures name (before, frozen_length, gaps,
# new_cells, near_buffers, near_masters, near_count, mid_count).

# Pins of a net with their cells' places, to tell whether a net has changed.
proc net_pins {net} {
  set pins {}
  foreach term [$net getITerms] {
    lappend pins [[$term getInst] getName]/[[$term getMTerm] getName] [[$term getInst] getLocation]
  }
  return [lsort $pins]
}

# Free gaps of the rows: the runs of sites that no placed cell takes, each as {row y from to
# site_width}, with a site kept free on either side of a tie cell.
proc free_gaps {} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict set rows [$box yMin] [list $row [$box xMin] [$box xMax] {}]
  }
  set ys [lsort -integer [dict keys $rows]]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set pad [expr {[[$inst getMaster] getName] eq $::tie_cell ? $site_width : 0}]
    foreach y $ys {
      if {$y >= [$box yMax]} {
        break
      }
      set entry [dict get $rows $y]
      set row_box [[lindex $entry 0] getBBox]
      if {[$row_box yMax] <= [$box yMin]} {
        continue
      }
      lset entry 3 [concat [lindex $entry 3] [list [list [expr {[$box xMin] - $pad}] [expr {[$box xMax] + $pad}]]]]
      dict set rows $y $entry
    }
  }
  set gaps {}
  dict for {y entry} $rows {
    lassign $entry row x_min x_max taken
    set site [[$row getSite] getWidth]
    set x $x_min
    foreach span [lsort -integer -index 0 $taken] {
      lassign $span from to
      if {$from > $x} {
        lappend gaps [list $row $y $x $from $site]
      }
      set x [expr {max($x, $to)}]
    }
    if {$x < $x_max} {
      lappend gaps [list $row $y $x $x_max $site]
    }
  }
  return $gaps
}

# A buffer in the free gap nearest the driver of a net, or nearest the point given, which takes
# over the loads given; none if no gap lies within the distance given (in um). The stronger buffer
# is taken unless a gap for the weaker one is 10 um nearer.
proc near_buffer {net terms limit {point {}} {kind near}} {
  global gaps near_count mid_count near_buffers near_masters new_cells micron
  set block [ord::get_db_block]
  if {[llength $point]} {
    lassign $point dx dy
  } else {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    set box [$driver getBBox]
    set dx [expr {([$box xMin] + [$box xMax]) / 2}]
    set dy [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set best ""
  set best_cost 1e30
  set index 0
  foreach gap $gaps {
    lassign $gap row y from to site
    set width [expr {$to - $from}]
    foreach master $near_masters penalty [list 0 [expr {10 * $micron}]] {
      if {[$master getWidth] > $width} {
        continue
      }
      set x [expr {min(max($dx - [$master getWidth] / 2, $from), $to - [$master getWidth])}]
      set x [expr {$from + (($x - $from) / $site) * $site}]
      set cost [expr {abs($x + [$master getWidth] / 2 - $dx) + abs($y + [$master getHeight] / 2 - $dy) + $penalty}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $index $master $x]
      }
    }
    incr index
  }
  if {$best eq "" || $best_cost > $limit * $micron} {
    return ""
  }
  lassign $best index master x
  lassign [lindex $gaps $index] row y from to site
  set name [expr {$kind eq "mid" ? "eco1_mid_$mid_count" : "eco1_near_$near_count"}]
  set out [odb::dbNet_create $block ${name}_net]
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out
  foreach term $terms {
    $term disconnect
    $term connect $out
  }
  $buffer setOrient [$row getOrient]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend new_cells $buffer
  lappend near_buffers $buffer
  # The gap keeps what is left on either side
  set left [list $row $y $from $x $site]
  set right [list $row $y [expr {$x + [$master getWidth]}] $to $site]
  set gaps [lreplace $gaps $index $index $left $right]
  puts [format "ECO %s buffer %s %s on %s: %d loads, %.1f um from the %s" $kind $name \
    [$master getName] [$net getName] [llength $terms] [expr {$best_cost / double($micron)}] \
    [expr {$kind eq "mid" ? "midpoint" : "driver"}]]
  incr ${kind}_count
  return $buffer
}

# Every detailed routing of the stage goes through route_clean. The new cells sit in the crowded
# last stage of the move, where the router ended passes with a few shorts that it traded back and
# forth past about 20 iterations. Each pass is cut there, and the nets of its violations are
# taken up and routed again from new global routes, up to four times. A router that cures antenna
# violations at the end of a route may add repeaters and load gates, which legalization put up to
# 500 um from their nets in a trial, since every row near the change is full: the tool hooks may
# give the routing options that keep it to metal bridges (eco_route_options), and the antenna
# rounds below add diodes where bridges are not enough.
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}
proc route_options {} {
  if {[llength [info procs eco_route_options]]} {
    return [eco_route_options]
  }
  return {}
}
set route_iterations 24
proc violation_nets {report} {
  set nets {}
  if {![file exists $report]} {
    return $nets
  }
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {[regexp {srcs:(.*)} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name]} {
          lappend nets $name
        }
      }
    }
  }
  close $channel
  return [lsort -unique $nets]
}

# Detours. Global routing with congestion allowed sent one new net of attempt 12 round the west
# edge of the block (2.4 mm for 270 um between its pins), and a frozen net that the router moved
# can come back far longer; routed again, such a net took its short way. A net whose pins are
# those of the frozen layout is detoured once its wire is over 1.5 times its frozen length and
# 100 um more; any other net, once its wire is over twice the half-perimeter of its cells and
# 150 um more. Each net is routed again for a detour at most twice.
set detour_tries {}
proc detoured_nets {} {
  global frozen_length before detour_tries micron
  set block [ord::get_db_block]
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
      continue
    }
    set name [$net getName]
    set length [[$net getWire] getLength]
    if {[dict exists $frozen_length $name]} {
      set frozen [dict get $frozen_length $name]
      if {$length <= 1.5 * $frozen + 100 * $micron} {
        continue
      }
      if {[dict get $before $name] eq [net_pins $net]} {
        set detour 1
      } else {
        set detour [expr {$length > 2 * [half_perimeter $net] + 150 * $micron}]
      }
    } else {
      set detour [expr {$length > 2 * [half_perimeter $net] + 150 * $micron}]
    }
    if {$detour && (![dict exists $detour_tries $name] || [dict get $detour_tries $name] < 2)} {
      dict incr detour_tries $name
      lappend nets $name
      puts [format "ECO detour: %s, %.1f um of wire" $name [expr {$length / double($micron)}]]
    }
  }
  return $nets
}

proc half_perimeter {net} {
  set xs {}
  set ys {}
  foreach term [$net getITerms] {
    lassign [[$term getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} {
    return 0
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc route_clean {label} {
  global layout_dir route_iterations
  set block [ord::get_db_block]
  set report $layout_dir/eco1_violations.rpt
  file delete $report
  detailed_route -output_drc $report -droute_end_iter $route_iterations -verbose 1 {*}[route_options]
  for {set round 1} {$round <= 4} {incr round} {
    set violated [violation_nets $report]
    set detoured [detoured_nets]
    set nets [lsort -unique [concat $violated $detoured]]
    if {![llength $nets]} {
      break
    }
    global_route -start_incremental -allow_congestion
    foreach name $nets {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "ECO $label, round $round: [llength $violated] nets of violations and [llength $detoured] detoured nets routed again"
    global_route -end_incremental -allow_congestion
    file delete $report
    detailed_route -output_drc $report -droute_end_iter $route_iterations -verbose 1 {*}[route_options]
  }
  set count [llength [violation_nets $report]]
  puts "ECO $label: routing ends with violations on $count nets"
  return $count
}

# OpenROAD's extraction of the block at each corner, which sign-off reads, read back for the timer.
proc extract_by_openroad {} {
  global layout_dir corners corner_name corner_rcx corner_layer_rc
  write_def $layout_dir/eco1_round.def
  file mkdir $layout_dir/eco1_rc
  foreach corner $corners {
    set spef $layout_dir/eco1_rc/$corner_name($corner).spef
    set ::env(DEF_FILE) $layout_dir/eco1_round.def
    set ::env(SPEF_FILE) $spef
    set ::env(RULES) $corner_rcx($corner)
    set ::env(LAYER_RC) $corner_layer_rc($corner)
    exec openroad -no_init -no_splash -exit -threads 4 scripts/extract_rc.tcl \
      > $layout_dir/eco1_rc/$corner_name($corner).log 2>@1
    read_spef -corner $corner $spef
  }
}

# The strongest cell of a master's own family, up to size 8, that any step may use, or nothing.
proc strongest_master {master} {
  global dont_use
  if {![regexp {^(.*_)(\d+)$} [$master getName] -> family strength]} {
    return ""
  }
  set best ""
  set best_strength $strength
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {[regexp "^[string map {. \\.} $family](\\d+)\$" $name -> other] && $other > $best_strength
          && $other <= 8 && $name ni $dont_use} {
        set best $candidate
        set best_strength $other
      }
    }
  }
  return $best
}
