source $::env(DESIGN_CONFIG)

read_views
read_libraries
read_verilog $netlist
link_design $design
read_constraints
read_tech_settings

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# CELL AREA
# Scan flops replace plain ones after the floorplan, so the area of each flop's scan
# twin counts here already.
set cell_area 0.0
set scan_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {$scan_enabled && [regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_(\d+)$} [$master getName] -> base size]
      && [dict exists $scan_twins $base]} {
    set twin [$db findMaster [dict get $scan_twins $base]_$size]
    if {$twin eq "NULL"} {
      set twin [$db findMaster [dict get $scan_twins $base]_1]
    }
    set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    set scan_area [expr {$scan_area + $twin_area - $area}]
  }
}

# CORE SIZE
# Taps stand in every row at twice the tap distance, so they take a fixed share of the rows.
set site [$db findMaster $tap_cell]
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width 0.46
set tap_share [expr {double([$site getWidth]) / $dbu / (2.0 * $tap_distance)}]
set macro_area 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set free_area [expr {($cell_area + $scan_area) / ($core_utilization - $tap_share)}]
set core_area [expr {$free_area + $macro_area}]
set core_width [expr {$site_width * round(sqrt($core_area * $core_aspect) / $site_width)}]
set core_height [expr {$row_height * round($core_area / $core_width / $row_height)}]
puts [format "FLOORPLAN cells %.0f um2, scan swap %.0f um2, taps %.1f%%, macros %.0f um2" \
  $cell_area $scan_area [expr {100 * $tap_share}] $macro_area]
puts [format "FLOORPLAN core %.2f x %.2f um, aspect %.2f" $core_width $core_height \
  [expr {$core_width / $core_height}]]

# The north edge may stand closer to the core than the others.
set north_margin [expr {[info exists core_margin_north] ? $core_margin_north : $core_margin}]
set core_x0 [expr {$site_width * round($core_margin / $site_width)}]
set core_y0 [expr {$row_height * round($core_margin / $row_height)}]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site unithd \
  -die_area [list 0 0 [expr {$core_x1 + $core_margin}] [expr {$core_y1 + $north_margin}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
make_tracks

# MACROS
source $block_dir/macros.tcl

# TAPS
tapcell -tapcell_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
source $block_dir/pins.tcl

# POWER GRID
source flow/pdn.tcl

# SCAN
if {$scan_enabled} {
  source flow/scan_replace.tcl
  global_connect
}

# FIRST PLACEMENT UTILIZATION
# Cells and taps over the core outside the macros, kept in the database for the checks.
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set core_box [$block getCoreArea]
set outside_macros [expr {double([$core_box dx]) * [$core_box dy] / $dbu / $dbu - $macro_area}]
set first_utilization [expr {$placed_area / $outside_macros}]
odb::dbDoubleProperty_create $block first_placement_utilization $first_utilization
puts [format "FLOORPLAN utilization %.1f%% of the core outside the macros" [expr {100 * $first_utilization}]]

report_design_area
save_stage floorplan
