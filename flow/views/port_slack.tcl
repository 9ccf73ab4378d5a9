source $::env(DESIGN_CONFIG)
source flow/views/session.tcl
set corner $::env(VIEW_CORNER)

# DESIGN
# The flat block on its extracted wires, or the timing model alone inside a wrapper that
# takes the block's ports.
if {[info exists ::env(MODEL_LIB)]} {
  define_corners $corner
  read_liberty -corner $corner $::env(MODEL_LIB)
  set cell [get_lib_cells */$design]
  if {[llength $cell] != 1} {
    error "port slack: $::env(MODEL_LIB) holds no cell $design"
  }
  set buses {}
  foreach pin [get_lib_pins -of_objects $cell] {
    set name [get_name $pin]
    set direction [get_property $pin direction]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
      dict lappend buses $base $index
      dict set directions $base $direction
    } else {
      dict set buses $name {}
      dict set directions $name $direction
    }
  }
  set declarations {}
  set connections {}
  dict for {base indices} $buses {
    set range [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : ""}]
    lappend declarations "  [dict get $directions $base] $range\\$base ;"
    lappend connections "    .\\$base (\\$base )"
  }
  set wrapper $layout_dir/model_wrapper_$corner.v
  write_text $wrapper [join [list "module ${design}_wrapper ([join [lmap base [dict keys $buses] {string cat "\\$base "}] {, }]);" \
    {*}$declarations "  $design u_block (" [join $connections ",\n"] "  );" endmodule] \n]\n
  read_verilog $wrapper
  link_design ${design}_wrapper
} else {
  open_final_layout
  read_view_corners [list $corner]
}

# CONSTRAINTS
# SIGNOFF_MODE, when set, reads the source constraints as sign-off does.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# PORT SLACKS
set rows [list "port\tdirection\tsetup\thold"]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  lappend rows [join [list $name [get_property $port direction] [get_property $port slack_max] [get_property $port slack_min]] \t]
}
write_text $::env(SLACK_FILE) [join $rows \n]\n
puts "VIEWS port slacks of [expr {[llength $rows] - 1}] ports at $corner in $::env(SLACK_FILE)"
