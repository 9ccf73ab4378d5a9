# PINS
proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return $names
}
set die_width [expr {$core_x1 + $core_margin}]
set west_low [expr {$channel_12_low - $pin_mouth_extension}]
set west_high [expr {$channel_12_high + $pin_mouth_extension}]
set east_low [expr {$channel_23_low - $pin_mouth_extension}]
set east_high [expr {$channel_23_high + $pin_mouth_extension}]
set_io_pin_constraint -pin_names [port_names s_axis_*] -region left:$west_low-$west_high
set_io_pin_constraint -pin_names [port_names m_axis_*] -region right:$east_low-$east_high

# The ring node and register file sit at the west end of channel 2-3, so the ring pins
# stand under the first vertical channel: below the link macro their wires had only the
# west gap, which failed detailed routing.
set_io_pin_constraint -pin_names [port_names ring_*] -region bottom:$vertical_1_low-$vertical_1_high
set_io_pin_constraint -pin_names [concat [port_names rst_n] [port_names scan_*] [port_names test_mode]] \
  -region bottom:*

# The clock root is fixed at the south centre, between the two inner vertical channels.
set met2_pitch 0.46
set clock_x [expr {$met2_pitch * round($die_width / 2.0 / $met2_pitch) + $met2_pitch / 2.0}]
place_pin -pin_name $clock_port -layer $pin_ver_layer -location [list $clock_x 0] -force_to_die_boundary
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer
