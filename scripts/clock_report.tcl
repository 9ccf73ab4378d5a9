# STANDALONE
# Sourced by the clock-tree stage, or run on the saved stage that STAGE names.
if {![info exists design]} {
  source $::env(DESIGN_CONFIG)
  open_stage $::env(STAGE)
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set clock_report_standalone 1
}

# INSERTION AND SKEW
# Late arrivals at the slow corner, derates included, at every register and macro clock pin.
set sink_pins [all_registers -clock $clock_port -clock_pins]
set latest 0.0
set earliest 1e9
set latest_pin ""
set earliest_pin ""
set sink_count 0
set macro_count 0
set slowest_edge 0.0
set slowest_edge_pin ""
foreach pin $sink_pins {
  if {![catch {get_property $pin slew_max_rise} slew] && $slew ne "" && $slew > $slowest_edge} {
    set slowest_edge $slew
    set slowest_edge_pin [get_full_name $pin]
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    error "clock report: no arrival at [get_full_name $pin]"
  }
  incr sink_count
  if {$arrival > $latest} {
    set latest $arrival
    set latest_pin [get_full_name $pin]
  }
  if {$arrival < $earliest} {
    set earliest $arrival
    set earliest_pin [get_full_name $pin]
  }
}
if {!$sink_count} {
  error "clock report: no sinks on $clock_port"
}
set clock_skew [expr {$latest - $earliest}]
set clock_report_passed [expr {$latest <= $clock_insertion_limit && $clock_skew <= $clock_skew_limit}]
puts [format "CLOCK %s sinks %d" $clock_port $sink_count]
puts [format "CLOCK insertion %.3f ns (limit %.2f) at %s" $latest $clock_insertion_limit $latest_pin]
puts [format "CLOCK earliest %.3f ns at %s" $earliest $earliest_pin]
puts [format "CLOCK skew %.3f ns (limit %.2f)" $clock_skew $clock_skew_limit]
puts [format "CLOCK sink slew %.3f ns at %s" $slowest_edge $slowest_edge_pin]
puts "CLOCK [expr {$clock_report_passed ? {PASS} : {FAIL}}]"
if {[info exists clock_report_standalone] && !$clock_report_passed} {
  exit 1
}
