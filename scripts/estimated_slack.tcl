# Setup slack of every endpoint at the slow corner on the flow's placement estimate of a routed
# DEF, with propagated clocks, to be set against the slack on the extraction of the same routes.
# WIRE_FACTORS gives the factors on the estimate's signal wire capacitance and resistance, and
# SPEF_FILE takes the estimate itself.
source $::env(TECH_DIR)/tech.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
define_corners slow
read_liberty -corner slow $lib_slow
foreach lib $sram_libs {
  read_liberty -corner slow $lib
}
read_def $::env(DEF_FILE)

set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

set layer_rc_corner slow
source $::env(LAYER_RC)
source flow/session.tcl
set_signal_wire_rc slow $::env(LAYER_RC) {*}$::env(WIRE_FACTORS)
estimate_parasitics -placement -spef_file $::env(SPEF_FILE)

report_worst_slack -max
source scripts/endpoint_slack.tcl
write_endpoint_slack $::env(SLACK_FILE)
