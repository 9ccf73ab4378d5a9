# Slew at every SRAM input pin on the hand-off parasitics, against the macros' own 0.5 ns. The
# SDC can't name a pin, so sign-off holds these pins to the standard-cell nets' limit.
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

# LIMIT
# The kit's views give the macros' inputs their default_max_transition.
set limit ""
foreach lib $sram_libs {
  set channel [open $lib]
  if {[regexp {default_max_transition\s*:\s*([0-9.]+)} [read $channel] -> value]} {
    if {$limit ne "" && $value != $limit} {
      error "SRAM views differ in default_max_transition ($limit, $value)"
    }
    set limit $value
  }
  close $channel
}
if {[info exists ::env(LIMIT)]} {
  set limit $::env(LIMIT)
}
if {$limit eq ""} {
  error "no default_max_transition in $sram_libs"
}

# PINS
set macros [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"]
set pins [get_pins -of_objects $macros -filter "direction == input"]
if {![llength $pins]} {
  error "no SRAM input pins"
}
set report [open $::env(REPORT_FILE) w]
set over 0
set worst_slew -1.0
set worst_pin ""
foreach pin $pins {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $limit} {
    incr over
    puts $report [format "SRAM INPUT over %s %.3f ns" [get_full_name $pin] $slew]
  }
}
puts $report [format "SRAM INPUTS %d pins at %s, worst %s %.3f ns, limit %.2f ns, %d over" \
  [llength $pins] $::env(CORNER) $worst_pin $worst_slew $limit $over]
puts $report "SRAM INPUTS [expr {$over ? "FAIL" : "PASS"}]"
close $report
