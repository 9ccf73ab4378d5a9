# GLOBAL-ROUTE LENGTHS BY LAYER
# Writes one estimate of the global-route stage's routes for each of met1 to met4, with 1 pF
# and 1 kilohm a micron on that layer and nothing elsewhere, for fit_layer_rc.py.
source $::env(DESIGN_CONFIG)
open_stage grt
set_routing_layers -signal $signal_layers -clock $clock_layers
set_route_adjustments
global_route -allow_congestion

foreach layer {met1 met2 met3 met4} {
  foreach corner $corners {
    foreach other {met1 met2 met3 met4 met5} {
      set value [expr {$other eq $layer ? 1.0 : 0.0}]
      set_layer_rc -corner $corner -layer $other -resistance $value -capacitance $value
    }
    foreach via {mcon via via2 via3 via4} {
      set_layer_rc -corner $corner -via $via -resistance 0.0
    }
  }
  estimate_parasitics -global_routing
  write_spef -corner slow $::env(UNIT_DIR)/$layer.spef
}
