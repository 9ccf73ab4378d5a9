# Global-route estimate of a saved global-route stage at the slow corner, with the layer values
# scaled by LAYER_FACTORS (capacitance, resistance), written as SPEF and as endpoint slack, to
# be set against OpenROAD's extraction of the detailed routes.
source $::env(DESIGN_CONFIG)
open_stage grt
lassign $::env(LAYER_FACTORS) cap_factor res_factor
set channel [open $corner_layer_rc(slow)]
foreach line [split [read $channel] \n] {
  if {[regexp {set_layer_rc .*-layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer res cap]} {
    set_layer_rc -corner slow -layer $layer -resistance [expr {$res * $res_factor}] \
      -capacitance [expr {$cap * $cap_factor}]
  } elseif {[regexp {set_layer_rc .*-via (\S+) -resistance (\S+)} $line -> via res]} {
    set_layer_rc -corner slow -via $via -resistance $res
  }
}
close $channel
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing -spef_file $::env(SPEF_FILE)
report_worst_slack -max
source scripts/endpoint_slack.tcl
write_endpoint_slack $::env(SLACK_FILE)
