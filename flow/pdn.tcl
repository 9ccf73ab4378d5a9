# SUPPLY NETS
add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -pin_pattern {^VPB$}
add_global_connection -net $power_net -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -power $power_net -ground $ground_net

# MET4 PITCH
# The first pair of straps stands in the west gap and the last in the east gap, whose rows
# would else have no strap, and the pitch between them is the nearest to the target.
set grid_block [ord::get_db_block]
set grid_dbu [$grid_block getDbUnitsPerMicron]
set grid_core [$grid_block getCoreArea]
set macro_west 1e9
set macro_east 0
foreach inst [$grid_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_west [expr {min($macro_west, [[$inst getBBox] xMin])}]
    set macro_east [expr {max($macro_east, [[$inst getBBox] xMax])}]
  }
}
set pair_width [expr {2 * $met4_width + $met4_spacing}]
set west_centre [expr {([$grid_core xMin] + $macro_west) / 2.0 / $grid_dbu - $macro_halo / 2.0}]
set east_centre [expr {([$grid_core xMax] + $macro_east) / 2.0 / $grid_dbu + $macro_halo / 2.0}]
set pair_count [expr {round(($east_centre - $west_centre) / $met4_pitch_target)}]
set met4_pitch [expr {0.01 * round(100.0 * ($east_centre - $west_centre) / $pair_count)}]
set met4_offset [expr {0.01 * round(100.0 * ($west_centre - $pair_width / 2.0 - [$grid_core xMin] / double($grid_dbu)))}]
puts [format "GRID met4 pairs every %.2f um from %.2f um" $met4_pitch $met4_offset]

# CORE GRID
define_pdn_grid -name core -pins met5 -starts_with POWER
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_width -spacing $met4_spacing \
  -pitch $met4_pitch -offset $met4_offset
add_pdn_stripe -grid core -layer met5 -width $met5_width -pitch $met5_pitch -offset $met5_offset
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM RINGS
# The met4 sides of each SRAM ring take via4 from the met5 straps that cross the macro.
define_pdn_grid -name sram -macro -cells $macro_grid_cells -halo $macro_halo -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen
