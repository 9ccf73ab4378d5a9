# CHANNEL DENSITY
# Cells in the horizontal channels have only met1 and met3 along the channel, and the first
# global routes overflowed there at the full density, while the vertical channels had room.
# Partial blockages cap the horizontal channels during global placement only.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
array set edge {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^\\?([^./]+)} [$inst getName] -> wrapper]} {
    foreach side {xMin yMin xMax yMax} {
      set edge($wrapper,$side) [expr {[[$inst getBBox] $side] / double($dbu)}]
    }
  }
}
set columns [list [expr {[$core xMin] / double($dbu)}] $edge(u_seglist_0,xMax) $edge(u_seglist_1,xMin) \
  $edge(u_seglist_1,xMax) $edge(u_seglist_2,xMin) [expr {[$core xMax] / double($dbu)}]]
set channels [list $edge(u_cov_0,yMax) $edge(u_seglist_1,yMin) $edge(u_cov_2,yMax) $edge(u_cov_0,yMin)]
set channel_blockages {}
foreach {y0 y1} $channels {
  foreach {x0 x1} $columns density [list $west_channel_density $horizontal_channel_density \
      $horizontal_channel_density] {
    lappend channel_blockages [create_blockage -region [list $x0 $y0 $x1 $y1] -max_density $density]
  }
}

# The side gaps beside the outer columns carry the wires to the macros' outer faces, and
# detailed routing failed there once cells filled them, so they are capped too.
set gap_low $edge(u_cov_2,yMin)
set gap_high $edge(u_seglist_0,yMax)
foreach {x0 x1} [list [lindex $columns 0] $edge(u_seglist_0,xMin) $edge(u_seglist_2,xMax) [lindex $columns end]] {
  lappend channel_blockages [create_blockage -region [list $x0 $gap_low $x1 $gap_high] \
    -max_density $side_gap_density]
}

# The south channel is the narrowest and carries the clock spine, the south pins and the
# write side of buffer 1, which leaves it little room for logic. At 40% over the columns, and
# uncapped under the vertical channels (76 to 87%), it took the drain's output stage and much
# of the sorter, whose wires then climbed the east gap and the vertical channels in row 3.
lappend channel_blockages [create_blockage -region [list [lindex $columns 0] \
  [expr {[$core yMin] / double($dbu)}] [lindex $columns end] $edge(u_cov_2,yMin)] \
  -max_density $south_channel_density]

# The north gap holds only the tie-offs of the list macros' port 1 and routes along its
# length alone. Left open, it filled to 45 to 85% with setup and engine logic and held 11%
# of the overflowing gcell edges, so it gets the side gaps' cap.
lappend channel_blockages [create_blockage -region [list [lindex $columns 0] $gap_high \
  [lindex $columns end] [expr {[$core yMax] / double($dbu)}]] -max_density $side_gap_density]

# The vertical channels between the list macros carry the list buses and much of stroke
# setup. Uncapped, they held 200 to 750 overflowing gcell edges each, the most of any region
# and the most variable between runs, so they are capped too.
if {$list_channel_density < 100} {
  foreach {x0 x1} [list $edge(u_seglist_0,xMax) $edge(u_seglist_1,xMin) $edge(u_seglist_1,xMax) $edge(u_seglist_2,xMin)] {
    lappend channel_blockages [create_blockage -region [list $x0 $edge(u_seglist_1,yMin) $x1 $edge(u_seglist_1,yMax)] \
      -max_density $list_channel_density]
  }
}
