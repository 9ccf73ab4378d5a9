# Slew and load of every port's net on the hand-off parasitics, for the integration notes: the
# slowest edge at any pin of the net, the net's total capacitance (pins, wire and the
# constraints' port load) and the cell that drives it inside the block. A report, not a check:
# sign-off's electrical check holds these pins to the constraints' limits.
source $::env(TECH_DIR)/tech.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_liberty $lib_slow
foreach lib $sram_libs {
  read_liberty $lib
}
read_def $::env(DEF_FILE)

set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) $::env(CORNER)
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

proc pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

proc net_capacitance {name} {
  sta::redirect_string_begin
  report_net -digits 5 $name
  set text [sta::redirect_string_end]
  # One figure, or the smallest and largest of rise and fall joined by a dash.
  if {![regexp {Total capacitance:\s*([0-9.]+)(?:-([0-9.]+))?\s} $text -> low high]} {
    error "no total capacitance for net $name"
  }
  set value [expr {$high eq "" ? $low : max($low, $high)}]
  # report_net gives pF
  return [expr {$value * 1000.0}]
}

set ports [get_ports *]
if {![llength $ports]} {
  error "no ports"
}
set table [open $::env(TABLE_FILE) w]
puts $table "port\tdirection\tworst_slew_ns\tcapacitance_ff\tdriver"
foreach direction {input output} {
  set worst($direction) {-1.0 ""}
  set largest($direction) {-1.0 ""}
  set count($direction) 0
}
foreach port $ports {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction in {power ground}} {
    continue
  }
  if {$direction ni {input output}} {
    error "port $name has direction $direction"
  }
  set net [get_nets -quiet $name]
  if {![llength $net]} {
    error "no net of port $name"
  }
  set slew [pin_slew $port]
  set driver "port"
  foreach pin [get_pins -of_objects $net] {
    set slew [expr {max($slew, [pin_slew $pin])}]
    if {[get_property $pin direction] eq "output"} {
      set driver [get_property [get_cells -of_objects $pin] ref_name]
    }
  }
  set capacitance [net_capacitance $name]
  incr count($direction)
  if {$slew > [lindex $worst($direction) 0]} {
    set worst($direction) [list $slew $name]
  }
  if {$capacitance > [lindex $largest($direction) 0]} {
    set largest($direction) [list $capacitance $name]
  }
  puts $table [format "%s\t%s\t%.4f\t%.2f\t%s" $name $direction $slew $capacitance $driver]
}
close $table

set report [open $::env(REPORT_FILE) w]
foreach direction {input output} {
  puts $report [format "PORT NETS %s %d at %s: slowest edge %.3f ns at %s, largest load %.2f fF at %s" \
    $direction $count($direction) $::env(CORNER) {*}$worst($direction) {*}$largest($direction)]
}
puts $report "PORT NETS DONE"
close $report
