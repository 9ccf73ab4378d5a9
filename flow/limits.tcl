source $::env(DESIGN_CONFIG)

open_stage eco
read_layer_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# PARASITICS BY OPENROAD
# Each round reads OpenROAD's extraction of the block, the one that sign-off reads. The router's
# own extraction read up to 18% less wire capacitance on the nets that sign-off then found over
# their slew and load limits.
proc extract_by_openroad {} {
  global layout_dir corners corner_name corner_rcx corner_layer_rc
  write_def $layout_dir/limits_round.def
  file mkdir $layout_dir/limits_rc
  foreach corner $corners {
    set spef $layout_dir/limits_rc/$corner_name($corner).spef
    set ::env(DEF_FILE) $layout_dir/limits_round.def
    set ::env(SPEF_FILE) $spef
    set ::env(RULES) $corner_rcx($corner)
    set ::env(LAYER_RC) $corner_layer_rc($corner)
    exec openroad -no_init -no_splash -exit -threads 4 scripts/extract_rc.tcl \
      > $layout_dir/limits_rc/$corner_name($corner).log 2>@1
    read_spef -corner $corner $spef
  }
}

proc limit_violations {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  puts $text
  return [regexp -all {\(VIOLATED\)} $text]
}

proc net_pins {net} {
  set pins {}
  foreach term [$net getITerms] {
    lappend pins [[$term getInst] getName]/[[$term getMTerm] getName] [[$term getInst] getLocation]
  }
  return [lsort $pins]
}

# Halfway between a net's driver and the middle of its loads, in microns, moved out of any
# macro to 10 um past its nearer edge above or below.
proc net_midpoint {net} {
  set block [$net getBlock]
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set load_x 0.0
  set load_y 0.0
  set loads 0
  foreach term [$net getITerms] {
    lassign [$term getAvgXY] found x y
    if {!$found} {
      continue
    }
    if {[$term isOutputSignal]} {
      set driver [list $x $y]
    } else {
      set load_x [expr {$load_x + $x}]
      set load_y [expr {$load_y + $y}]
      incr loads
    }
  }
  lassign $driver driver_x driver_y
  set x [expr {($driver_x + $load_x / $loads) / 2.0}]
  set y [expr {($driver_y + $load_y / $loads) / 2.0}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      if {$y - [$box yMin] < [$box yMax] - $y} {
        set y [expr {[$box yMin] - 10.0 * $micron}]
      } else {
        set y [expr {[$box yMax] + 10.0 * $micron}]
      }
    }
  }
  return [list [expr {$x / $micron}] [expr {$y / $micron}]]
}

# The next drive strength of a cell's own family that any step may use, or nothing.
proc stronger_master {master} {
  global dont_use
  if {![regexp {^(.*_)(\d+)$} [$master getName] -> family strength]} {
    return ""
  }
  set best ""
  set best_strength 0
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {[regexp "^[string map {. \\.} $family](\\d+)\$" $name -> other] && $other > $strength
          && $name ni $dont_use && ($best eq "" || $other < $best_strength)} {
        set best $candidate
        set best_strength $other
      }
    }
  }
  return $best
}

# Driver pin of the net on which a pin misses its limit.
proc limit_driver {pin_name} {
  if {[llength [get_ports -quiet $pin_name]]} {
    puts "LIMITS port $pin_name over its limit: its driver is outside the block"
    return ""
  }
  set pin [get_pins $pin_name]
  if {[get_property $pin direction] ne "output"} {
    set pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  }
  if {[llength $pin] != 1} {
    return ""
  }
  return $pin
}

# LIMITS
# The drivers of the nets that miss a limit take the next drive strength of their family. A
# round adds no net, because buffers that the repair put on new nets had no extracted wires to
# size them by: in a crowded layout they were spaced too far, their nets were routed round the
# channels, and three rounds took 76 misses to 270 and the worst setup slack to -6.97 ns. Only
# resized cells move, only their nets are routed again, and the round with the fewest misses
# is kept.
set block [ord::get_db_block]
file delete $layout_dir/limits_violations.rpt
set best_round 0
set best_violations -1
set route_failed 0
for {set round 1} {1} {incr round} {
  extract_by_openroad
  set violations [limit_violations]
  puts "LIMITS round $round: $violations pins over their slew or load limit"
  if {$best_violations < 0 || $violations < $best_violations} {
    set best_round $round
    set best_violations $violations
    write_db $layout_dir/limits_best.odb
    write_def $layout_dir/limits_best.def
    file delete $layout_dir/limits_best_violations.rpt
    if {[file exists $layout_dir/limits_violations.rpt]} {
      file copy $layout_dir/limits_violations.rpt $layout_dir/limits_best_violations.rpt
    }
  }
  if {!$violations || $round > $limits_rounds} {
    break
  }

  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set drivers {}
  set macro_nets {}
  foreach {line pin_name} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $text] {
    set pin [limit_driver $pin_name]
    if {$pin eq ""} {
      continue
    }
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    if {[[$inst getMaster] isBlock]} {
      dict set macro_nets [get_full_name [get_nets -of_objects $pin]] 1
    } else {
      dict set drivers [$inst getName] $inst
    }
  }

  set before {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set before [$net getName] [net_pins $net]
    }
  }
  set resized {}
  set strongest {}
  dict for {name inst} $drivers {
    set master [stronger_master [$inst getMaster]]
    if {$master ne ""} {
      $inst swapMaster $master
      lappend resized $inst
    } else {
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
          dict set strongest [[$term getNet] getName] [$term getNet]
        }
      }
    }
  }
  puts "LIMITS round $round: [llength $resized] of [dict size $drivers] drivers take a stronger cell"

  # An SRAM output cannot be resized, so its net gets a buffer, which then drives the loads.
  # insert_buffer gives the timer's instance, and the database's is kept, so that the new
  # buffer is legalized with the resized cells (it stayed where it was put, off the rows).
  set buffered 0
  dict for {name flag} $macro_nets {
    incr buffered
    set buffer [insert_buffer -net [get_nets $name] -buffer_cell $port_buffer \
      -buffer_name limits_buffer -net_name limits_net]
    lappend resized [$block findInst [get_full_name $buffer]]
  }
  puts "LIMITS round $round: $buffered SRAM output nets take a buffer"

  # A driver that is already its family's strongest cell drives too long a wire, such as a
  # scan hop across a macro column, so a buffer goes halfway along it, outside the macros.
  dict for {name net} $strongest {
    set buffer [insert_buffer -net [get_nets $name] -buffer_cell $port_buffer \
      -location [net_midpoint $net] -buffer_name limits_buffer -net_name limits_net]
    lappend resized [$block findInst [get_full_name $buffer]]
  }
  puts "LIMITS round $round: [dict size $strongest] nets of the strongest drivers take a buffer halfway"
  if {![llength $resized]} {
    break
  }

  global_route -start_incremental -allow_congestion
  set old_cells {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $resized} {
      lappend old_cells $inst
      $inst setPlacementStatus LOCKED
    }
  }
  set_placement_padding -masters $tie_cell -left 1 -right 1
  detailed_placement
  foreach inst $old_cells {
    $inst setPlacementStatus PLACED
  }
  global_connect

  set rerouted {}
  foreach inst $resized {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set rerouted [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] && (![dict exists $before [$net getName]]
        || [dict get $before [$net getName]] ne [net_pins $net])} {
      dict set rerouted [$net getName] $net
    }
  }
  dict for {name net} $rerouted {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "LIMITS round $round: nets routed again [dict size $rerouted]"
  global_route -end_incremental
  # A resized cell can be left without pin access, which stops the router: the best round
  # before it is kept.
  if {[catch {detailed_route -output_drc $layout_dir/limits_violations.rpt -droute_end_iter $droute_end_iteration \
      -verbose 1} message]} {
    puts "LIMITS round $round: detailed routing stopped ($message), the best round is kept"
    set route_failed 1
    break
  }
}
check_antennas -report_file $layout_dir/limits_antennas.rpt
report_worst_slack -max
report_worst_slack -min

save_stage limits
set violations_report $layout_dir/limits_violations.rpt
if {$route_failed || $best_round != $round} {
  file copy -force $layout_dir/limits_best.odb $layout_dir/limits.odb
  file copy -force $layout_dir/limits_best.def $layout_dir/limits.def
  set violations_report $layout_dir/limits_best_violations.rpt
}
puts "LIMITS kept round $best_round with $best_violations pins over their slew or load limit"
set violations 0
if {[file exists $violations_report]} {
  set channel [open $violations_report]
  set violations [regexp -all {violation type} [read $channel]]
  close $channel
}
puts "LIMITS detailed violations $violations"
if {$violations} {
  exit 1
}
