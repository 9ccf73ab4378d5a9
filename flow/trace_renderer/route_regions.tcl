# MET1 BY REGION
# A region adjustment cuts capacity on top of the layer's own, so met1 takes the channel
# figure and the macro rows across the core, with the vertical channels and side gaps, get
# the rest of the way back to the layer figure.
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
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set dense_share [expr {1.0 - (1.0 - $layer_adjustment(met1)) / (1.0 - $channel_met1_adjustment)}]
set_global_routing_layer_adjustment met1 $channel_met1_adjustment
foreach wrapper {u_seglist_1 u_cov_0 u_cov_2} {
  set row [list $core_x0 $edge($wrapper,yMin) $core_x1 $edge($wrapper,yMax)]
  set_global_routing_region_adjustment $row -layer met1 -adjustment $dense_share
}
