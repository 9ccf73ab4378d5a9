# Half perimeter and middle of the pins of each routed signal net, and whether a straight
# route between two of its pins would run through a macro. scripts/net_detour.py adds the
# routed length and the estimate's and extraction's wire values.
source $::env(TECH_DIR)/tech.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# MACRO OUTLINES
# Regions of the floorplan are counted between the macros' edges: a net's row and column are
# the numbers of macro edges below and left of its middle.
set macros {}
set x_edges {}
set y_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend x_edges [$box xMin] [$box xMax]
    lappend y_edges [$box yMin] [$box yMax]
  }
}
set x_edges [lsort -integer -unique $x_edges]
set y_edges [lsort -integer -unique $y_edges]

proc edges_below {edges value} {
  set count 0
  foreach edge $edges {
    if {$value >= $edge} {
      incr count
    }
  }
  return $count
}

# A net crosses a macro where the straight segment between two of its pins runs through one.
proc segment_crosses {x0 y0 x1 y1 box} {
  lassign $box bx0 by0 bx1 by1
  set xl [expr {min($x0, $x1)}]
  set xh [expr {max($x0, $x1)}]
  set yl [expr {min($y0, $y1)}]
  set yh [expr {max($y0, $y1)}]
  if {$xh <= $bx0 || $xl >= $bx1 || $yh <= $by0 || $yl >= $by1} {
    return 0
  }
  # Both L-shapes of the pair must meet the macro for the route to be forced round it.
  set first [expr {($y0 > $by0 && $y0 < $by1 && $xh > $bx0 && $xl < $bx1) || ($x1 > $bx0 && $x1 < $bx1 && $yh > $by0 && $yl < $by1)}]
  set second [expr {($y1 > $by0 && $y1 < $by1 && $xh > $bx0 && $xl < $bx1) || ($x0 > $bx0 && $x0 < $bx1 && $yh > $by0 && $yl < $by1)}]
  return [expr {$first && $second}]
}

set out [open $::env(DETOUR_FILE) w]
puts $out [join {net pins hpwl_um x_um y_um row column crosses_macro} \t]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set points {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend points [list $x $y]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set pins [llength $points]
  if {$pins < 2} {
    continue
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set hpwl [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) + ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set crosses 0
  foreach box $macros {
    for {set i 0} {$i < $pins - 1} {incr i} {
      lassign [lindex $points $i] x0 y0
      lassign [lindex $points [expr {$i + 1}]] x1 y1
      if {[segment_crosses $x0 $y0 $x1 $y1 $box]} {
        set crosses 1
      }
    }
  }
  puts $out [join [list [$net getName] $pins [format %.2f [expr {$hpwl / $micron}]] \
    [format %.1f [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2 / $micron}]] \
    [format %.1f [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2 / $micron}]] \
    [edges_below $y_edges [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]] \
    [edges_below $x_edges [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]] $crosses] \t]
}
close $out
