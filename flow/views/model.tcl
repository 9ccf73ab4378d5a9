source $::env(DESIGN_CONFIG)
source flow/views/session.tcl
set corner $::env(VIEW_CORNER)
read_db $layout_dir/final.odb

# TIMING MODEL OF ONE CORNER
# Each corner is written in a session of its own: with several corners loaded, the fast
# model took the slow clock-to-output. The model is built from the functional constraints
# without set_driving_cell, which would count the driver of the clock port into every arc.
read_view_corners [list $corner]
set constraints $layout_dir/model_$corner.sdc
set lines {}
foreach line [split [read_text $layout_dir/${design}_func_$corner.sdc] \n] {
  if {![string match set_driving_cell* $line]} {
    lappend lines $line
  }
}
write_text $constraints [join $lines \n]
read_sdc $constraints
set_propagated_clock [all_clocks]
write_timing_model -corner $corner -library_name ${design}_$corner $layout_dir/${design}_$corner.lib
puts "VIEWS model $corner: [regexp -all {\mtiming\s*\(} [read_text $layout_dir/${design}_$corner.lib]] arcs"
