source $::env(DESIGN_CONFIG)

set route_stage $::env(ROUTE_STAGE)

proc count_markers {path pattern} {
  if {![file exists $path]} {
    return 0
  }
  set channel [open $path]
  set count [regexp -all $pattern [read $channel]]
  close $channel
  return $count
}

# GLOBAL ROUTE
if {$route_stage eq "grt"} {
  open_stage cts
  read_layer_rc
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  set_routing_layers -signal $signal_layers -clock $clock_layers

  set_route_adjustments
  global_route -allow_congestion -verbose
  estimate_parasitics -global_routing

  # Repairs on global routes: limits, antennas, then setup and hold with the stage margin.
  repair_design -slew_margin $grt_slew_margin -cap_margin $grt_cap_margin
  repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
  global_connect
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $grt_setup_margin
  unset_dont_use $hold_buffers
  repair_timing -hold -hold_margin $hold_margin -setup_margin $grt_setup_margin
  set_dont_use $hold_buffers
  set_placement_padding -masters $tie_cell -left 1 -right 1
  detailed_placement
  global_connect
  check_placement -verbose

  # The routes that detailed routing follows
  file delete $layout_dir/grt_congestion.rpt
  global_route -allow_congestion -congestion_report_file $layout_dir/grt_congestion.rpt \
    -guide_file $layout_dir/grt.guide -verbose
  check_antennas -report_file $layout_dir/grt_antennas.rpt

  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  source scripts/clock_report.tcl
  source scripts/endpoint_slack.tcl
  write_endpoint_slack $layout_dir/grt_slack.tsv
  puts "ROUTE global overflow on [count_markers $layout_dir/grt_congestion.rpt {violation type}] gcell edges"
  save_stage grt
}

# DETAILED ROUTE
if {$route_stage eq "drt"} {
  open_stage grt
  read_layer_rc
  set_routing_layers -signal $signal_layers -clock $clock_layers
  read_guides $layout_dir/grt.guide
  detailed_route -output_drc $layout_dir/drt_violations.rpt -droute_end_iter $droute_end_iteration -verbose 1

  # Antennas that the detailed routes break get diodes or bridges, and the route goes on.
  for {set round 1} {$round <= $antenna_rounds} {incr round} {
    check_antennas -report_file $layout_dir/drt_antennas.rpt
    if {![count_markers $layout_dir/drt_antennas.rpt {\S}]} {
      break
    }
    repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
    global_connect
    detailed_route -output_drc $layout_dir/drt_violations.rpt -droute_end_iter $droute_end_iteration -verbose 1
  }
  check_antennas -report_file $layout_dir/drt_antennas.rpt
  save_stage drt

  set violations [count_markers $layout_dir/drt_violations.rpt {violation type}]
  puts "ROUTE detailed violations $violations"
  if {$violations} {
    exit 1
  }
}
