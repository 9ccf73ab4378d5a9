source $::env(DESIGN_CONFIG)

# SESSION OF ONE CORNER
set corner_label $::env(CORNER)
set corner ""
foreach candidate {slow typical fast} {
  if {[set corner_$candidate] eq $corner_label} {
    set corner $candidate
  }
}
if {$corner eq ""} {
  error "clock report: unknown corner $corner_label"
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

# SINKS
# Register and SRAM clock pins end the tree. A clock gate's clock pin lies inside it, ahead of
# the gate's own tree by design, so gates are reported apart and left out of the skew.
set register_pins {}
set sram_pins {}
foreach pin [all_registers -clock $clock_port -clock_pins] {
  if {[string match *sram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend sram_pins $pin
  } else {
    lappend register_pins $pin
  }
}
set gate_pins {}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ $clock_gate_cell_pattern"] -filter "name == CLK"] {
  if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] $clock_port] >= 0} {
    lappend gate_pins $pin
  }
}

# INSERTION AND SKEW
# Late arrivals of the rising edge, derates included, as the flow's own clock report reads them.
set report [open $::env(REPORT_FILE) w]
proc say {text} {
  global report
  puts $text
  puts $report $text
}

proc arrivals {pins} {
  set found {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival in {"" INF -INF}} {
      error "clock report: no arrival at [get_full_name $pin]"
    }
    lappend found [list $arrival [get_full_name $pin]]
  }
  return [lsort -real -index 0 $found]
}

proc spread {kind arrivals} {
  set sum 0.0
  foreach entry $arrivals {
    set sum [expr {$sum + [lindex $entry 0]}]
  }
  say [format "CLOCK %s %d: min %.3f mean %.3f max %.3f ns" $kind [llength $arrivals] \
    [lindex $arrivals 0 0] [expr {$sum / [llength $arrivals]}] [lindex $arrivals end 0]]
}

say "CLOCK $clock_port at $corner_label"
set failures 0
foreach {kind pins} [list registers $register_pins srams $sram_pins gates $gate_pins] {
  if {![llength $pins]} {
    say "CLOCK no $kind on $clock_port"
    incr failures
  }
}
if {$failures} {
  say "CLOCK REPORT FAIL"
  close $report
  exit 1
}
set register_arrivals [arrivals $register_pins]
set sram_arrivals [arrivals $sram_pins]
spread registers $register_arrivals
spread srams $sram_arrivals
spread gates [arrivals $gate_pins]

set sink_arrivals [lsort -real -index 0 [concat $register_arrivals $sram_arrivals]]
spread sinks $sink_arrivals
lassign [lindex $sink_arrivals 0] earliest earliest_pin
lassign [lindex $sink_arrivals end] latest latest_pin
set clock_skew [expr {$latest - $earliest}]
say "CLOCK earliest at $earliest_pin, latest at $latest_pin"

# The insertion limit holds at the slow corner, and skew at every corner.
if {$corner eq "slow"} {
  set insertion_verdict [expr {$latest <= $clock_insertion_limit ? "PASS" : "FAIL"}]
  say [format "CLOCK insertion %.3f ns (limit %.2f) %s" $latest $clock_insertion_limit $insertion_verdict]
  if {$insertion_verdict eq "FAIL"} {
    incr failures
  }
} else {
  say [format "CLOCK insertion %.3f ns (no limit at this corner)" $latest]
}
set skew_verdict [expr {$clock_skew <= $clock_skew_limit ? "PASS" : "FAIL"}]
say [format "CLOCK skew %.3f ns (limit %.2f) %s" $clock_skew $clock_skew_limit $skew_verdict]
if {$skew_verdict eq "FAIL"} {
  incr failures
}

say "CLOCK REPORT [expr {$failures ? "FAIL" : "PASS"}]"
close $report
if {$failures} {
  exit 1
}
