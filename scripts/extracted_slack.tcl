# Setup slack of every endpoint at the slow corner on OpenROAD's extraction, the parasitics
# that sign-off reads, in one mode of the constraints (func, shift, or flow for the flow's own).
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

if {$::env(TIMING_MODE) ne "flow"} {
  set ::env(SIGNOFF_MODE) $::env(TIMING_MODE)
  set ::env(SIGNOFF_CORNER) ss_100C_1v60
}
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(SPEF_FILE)

report_worst_slack -max
source scripts/endpoint_slack.tcl
write_endpoint_slack $::env(SLACK_FILE)
