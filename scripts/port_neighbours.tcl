source $::env(DESIGN_CONFIG)

# SESSION OF ONE CORNER
# Sign-off times each corner in a session of its own, and so does this script, so that the
# neighbours' latency can differ between corners.
set corner_label $::env(CORNER)
set corner ""
foreach candidate {slow typical fast} {
  if {[set corner_$candidate] eq $corner_label} {
    set corner $candidate
  }
}
if {$corner eq ""} {
  error "port timing: unknown corner $corner_label"
}
read_views
read_liberty [set lib_$corner]
foreach lib $sram_libs {
  read_liberty $lib
}
read_def $::env(DEF_FILE)
read_spef $::env(SPEF_FILE)

set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) $corner_label
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# BLOCK ARRIVALS
# Mean of every register clock pin, midway between early and late, as sign-off counts it.
set block_mean [mean_clock_arrival $clock_port]
if {$block_mean <= 0.0} {
  error "port timing: no propagated arrival on $clock_port"
}

# NEIGHBOUR LATENCY
# Host fetch and the formatter hang trees of the block's own insertion limit off the same
# root. At the slow corner their port registers take all of it, as the latest arrival with the
# late derate, and the earliest is that under the early derate. At the other corners their
# latency is an estimate, scaled from the slow figure as the block's own mean arrival scales.
if {$corner eq "slow"} {
  set slow_mean $block_mean
} else {
  set channel [open $::env(SLOW_REPORT)]
  set slow_text [read $channel]
  close $channel
  if {![regexp -line {^BLOCK mean arrival (\S+) ns} $slow_text -> slow_mean]} {
    error "port timing: no block mean in $::env(SLOW_REPORT)"
  }
}
set neighbour_latency [expr {$clock_insertion_limit * $block_mean / $slow_mean}]
set neighbour_early [expr {$neighbour_latency * 0.95 / 1.05}]

set core_period [get_property [get_clocks $clock_port] period]
foreach neighbour {host_fetch formatter} {
  create_clock -name ${neighbour}_clk -period $core_period
  # A virtual clock's network latency is dropped once clocks are propagated, so it is given
  # as source latency.
  set_clock_latency -source -late $neighbour_latency [get_clocks ${neighbour}_clk]
  set_clock_latency -source -early $neighbour_early [get_clocks ${neighbour}_clk]
  set_clock_uncertainty -setup 0.4 [get_clocks ${neighbour}_clk]   ;# as the core clock
  set_clock_uncertainty -hold 0.05 [get_clocks ${neighbour}_clk]
}

# PORT GROUPS
# The budgets are the specification's, with the minimum delays that its limits allow.
set group_ports(segment_inputs)  [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast}]
set group_ports(segment_outputs) [get_ports s_axis_tready]
set group_ports(stripe_inputs)   [get_ports m_axis_tready]
set group_ports(stripe_outputs)  [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast m_axis_tuser[*]}]
set group_clock(segment_inputs)  host_fetch_clk
set group_clock(segment_outputs) host_fetch_clk
set group_clock(stripe_inputs)   formatter_clk
set group_clock(stripe_outputs)  formatter_clk
set group_budget(segment_inputs)  $::env(SEGMENT_INPUT_BUDGET)
set group_budget(segment_outputs) $::env(SEGMENT_OUTPUT_BUDGET)
set group_budget(stripe_inputs)   $::env(STRIPE_INPUT_BUDGET)
set group_budget(stripe_outputs)  $::env(STRIPE_OUTPUT_BUDGET)
set groups {segment_inputs segment_outputs stripe_inputs stripe_outputs}

# The constraints' own budgets stay, so each port is timed against the block's reference and
# against its neighbour's clock, and the two are told apart by clock.
foreach group $groups {
  set clock [get_clocks $group_clock($group)]
  set budget $group_budget($group)
  if {[string match *inputs $group]} {
    set_input_delay -clock $clock -max $budget -add_delay $group_ports($group)
    set_input_delay -clock $clock -min 0.0 -add_delay $group_ports($group)
  } else {
    set_output_delay -clock $clock -max $budget -add_delay $group_ports($group)
    set_output_delay -clock $clock -min 0.0 -add_delay $group_ports($group)
  }
}

# PORT SLACK
# Worst slack of each port, for paths launched (inputs) or captured (outputs) by the named
# clock. An empty result means that no path of that clock touches the port.
proc port_slack {port group clock side} {
  if {[string match *inputs $group]} {
    set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1000 -endpoint_path_count 8]
    set property startpoint_clock
  } else {
    set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1000 -endpoint_path_count 8]
    set property endpoint_clock
  }
  set worst ""
  foreach end $ends {
    set end_clock [get_property $end $property]
    if {$end_clock eq "" || [get_name $end_clock] ne $clock} {
      continue
    }
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# PORT REGISTERS
proc port_registers {ports direction} {
  if {$direction eq "in"} {
    set ends [get_fanout -from $ports -endpoints_only -only_cells]
  } else {
    set ends [get_fanin -to $ports -startpoints_only -only_cells]
  }
  set pins {}
  foreach cell $ends {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[sta::is_clock $pin]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

set report [open $::env(REPORT_FILE) w]
proc say {text} {
  global report
  puts $text
  puts $report $text
}

say "CORNER $corner_label"
say [format "BLOCK mean arrival %.3f ns" $block_mean]
say [format "NEIGHBOUR latency %.3f to %.3f ns (%s)" $neighbour_early $neighbour_latency \
  [expr {$corner eq "slow" ? "the block's insertion limit" : "scaled by the block's mean arrival, estimate"}]]

set failures 0
set table [open $::env(TABLE_FILE) w]
puts $table "port\tgroup\tclock\tsetup_ns\thold_ns\treference_setup_ns\treference_hold_ns"
foreach group $groups {
  set clock $group_clock($group)
  set worst(setup) ""
  set worst(hold) ""
  set worst(reference_setup) ""
  set worst(reference_hold) ""
  set missing {}
  foreach port $group_ports($group) {
    set name [get_full_name $port]
    set figure(setup) [port_slack $port $group $clock max]
    set figure(hold) [port_slack $port $group $clock min]
    set figure(reference_setup) [port_slack $port $group $clock_port max]
    set figure(reference_hold) [port_slack $port $group $clock_port min]
    if {$figure(setup) eq "" || $figure(hold) eq ""} {
      lappend missing $name
    }
    set row [list $name $group $clock]
    foreach check {setup hold reference_setup reference_hold} {
      if {$figure($check) ne ""} {
        if {$worst($check) eq "" || $figure($check) < $worst($check)} {
          set worst($check) $figure($check)
          set worst_port($check) $name
        }
        lappend row [format %.3f $figure($check)]
      } else {
        lappend row none
      }
    }
    puts $table [join $row \t]
  }
  foreach check {setup hold} {
    if {$worst($check) eq ""} {
      say "PORTS $group $check none"
      incr failures
      continue
    }
    set verdict [expr {$worst($check) >= 0.0 ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      incr failures
    }
    say [format "PORTS %s %s %.3f ns at %s against %s, %.3f ns against the block's reference %s" \
      $group $check $worst($check) $worst_port($check) $clock $worst(reference_$check) $verdict]
  }
  if {[llength $missing]} {
    say "PORTS $group untimed [llength $missing]: [lrange $missing 0 7]"
    incr failures
  }
}
close $table

# INSERTION AT THE PORT REGISTERS
# Early and late arrivals, derates included, at the registers next to the stream ports.
set register_pins [concat \
  [port_registers [concat $group_ports(segment_inputs) $group_ports(stripe_inputs)] in] \
  [port_registers [concat $group_ports(segment_outputs) $group_ports(stripe_outputs)] out]]
set register_pins [lsort -unique $register_pins]
if {![llength $register_pins]} {
  say "REGISTERS none found at the stream ports"
  incr failures
} else {
  set earliest 1e9
  set latest 0.0
  set sum 0.0
  foreach pin $register_pins {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early in {"" INF -INF} || $late in {"" INF -INF}} {
      say "REGISTERS no arrival at [get_full_name $pin]"
      incr failures
      continue
    }
    set earliest [expr {min($earliest, $early)}]
    set latest [expr {max($latest, $late)}]
    set sum [expr {$sum + ($early + $late) / 2.0}]
  }
  set register_mean [expr {$sum / [llength $register_pins]}]
  say [format "REGISTERS %d at the stream ports: min %.3f mean %.3f max %.3f ns" \
    [llength $register_pins] $earliest $register_mean $latest]
  say [format "BALANCE delay at the clock pin to meet the neighbours %.3f ns" \
    [expr {$neighbour_latency - $register_mean}]]
}

say "PORT TIMING [expr {$failures ? "FAIL" : "PASS"}]"
close $report
if {$failures} {
  exit 1
}
