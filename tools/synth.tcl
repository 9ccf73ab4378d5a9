lassign $argv threads tech_dir out_dir
set rtl_files [lrange $argv 3 end]
source $tech_dir/tech.tcl
set_thread_count $threads

# LIBRARIES
# The cells come first, since the first library sets the units.
read_liberty -dont_use $synth_dont_use $lib_slow
read_liberty {*}$sram_libs
read_lef -tech $tech_lef
read_lef -library $cell_lef {*}$sram_lefs

# SETTINGS
set_tie_cells -high $tie_high_cell -low $tie_low_cell
set_design_rules -same_polarity
# Sign-off pairs registers with the RTL by name, so constant and equal registers stay.
set_register_policy keep
set_keep_registers
# Units keep their borders in name only, so that cells can be counted by unit.
set_keep_hierarchy -all -across

# DESIGN
read_rtl -top trace_renderer {*}$rtl_files
read_sdc -read_dir /opt/signoff constraints/trace_renderer.sdc
# Synthesis aims beyond the layout's late derate of 1.05 by what the placement estimates take.
# With estimates priced as extracted, a netlist aimed at 1.20 met placement's margin of 1.1 ns
# without setup repair there, with 722 cells fewer than at 1.30. At 1.15 the final setup slack
# fell from 0.96 to 0.31 ns (Flow library, section Synthesis aim).
set_timing_derate -late 1.20
# Slews are aimed at half the constraints' 1.0 ns, as placement and global route repair them.
# At the full limit synthesis left 1,300 cells fewer, the core that is sized from them came out
# smaller, and the layout's own repair then added them back into it.
set_max_transition 0.5 [current_design]

# CLOCK GATES
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -stages $out_dir/stages
write_netlist -flat -paths $out_dir/trace_renderer.v

# REPORTS
report_results > $out_dir/results.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_cell_usage -flat > $out_dir/cell_usage.rpt

set units {}
set areas {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set unit top
    regexp {^([^./]+)[./]} $name -> unit
    regsub {^g_engine\[\d+\]$} $unit {g_engine[*]} unit
    dict incr units $unit
    set area [get_property $cell area]
    if {![dict exists $areas $unit]} {
        dict set areas $unit 0.0
    }
    dict set areas $unit [expr {[dict get $areas $unit] + $area}]
}
set report [open $out_dir/cells.rpt w]
puts $report [format "%-16s %8s %12s" unit cells area_um2]
set total 0
foreach unit [lsort [dict keys $units]] {
    puts $report [format "%-16s %8d %12.1f" $unit [dict get $units $unit] [dict get $areas $unit]]
    incr total [dict get $units $unit]
}
puts $report [format "%-16s %8d" total $total]
close $report
