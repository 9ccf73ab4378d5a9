source $::env(DESIGN_CONFIG)

open_stage limits

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# PARASITICS
# Each corner is extracted with its own rules and read back for the reports.
foreach corner $corners {
  extract_parasitics -ext_model_file $corner_rcx($corner)
  write_spef $layout_dir/final_$corner_name($corner).spef
}
foreach corner $corners {
  read_spef -corner $corner $layout_dir/final_$corner_name($corner).spef
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# REPORTS
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_antennas -report_file $layout_dir/final_antennas.rpt
source scripts/clock_report.tcl
source scripts/endpoint_slack.tcl
write_endpoint_slack $layout_dir/final_slack.tsv
foreach net [list $power_net $ground_net] {
  check_power_grid -net $net -error_file $layout_dir/final_grid_$net.rpt
}

# STATIC IR DROP
# Each SRAM draws the 6 mW that the budget assumes, the cells their estimated power, and
# the met5 straps, the block's pins, feed the grid.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power $sram_power
  }
}
foreach net [list $power_net $ground_net] {
  log_begin $layout_dir/final_ir_$net.log
  analyze_power_grid -net $net -corner slow -source_type STRAPS \
    -voltage_file $layout_dir/final_ir_$net.csv
  log_end
  set channel [open $layout_dir/final_ir_$net.log]
  set text [read $channel]
  close $channel
  if {![regexp {Percentage drop\s*:\s*([\d.eE+-]+)} $text -> drop]} {
    error "no IR drop figure for $net"
  }
  puts [format "FINAL IR drop on %s %.2f%% (limit %.1f%%) %s" $net $drop $ir_drop_limit \
    [expr {$drop <= $ir_drop_limit ? "PASS" : "FAIL"}]]
}

# HAND-OFF
set physical_cells [concat $fill_cells $tap_cell $decap_cells]
write_verilog -remove_cells $physical_cells $layout_dir/final.v
save_stage final
