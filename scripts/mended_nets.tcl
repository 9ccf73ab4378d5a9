# Nets of one saved stage (STAGE: drt, eco or limits) as tables for scripts/mended_nets.py: pins,
# loads, lengths and the overflowing gcells of global route that each net's guides and wires
# cross, and on drt each net's worst slew and every pin over its limit on OpenROAD's extraction at ss.
source $::env(TECH_DIR)/tech.tcl
set layout_dir $::env(LAYOUT_DIR)
set table_dir $::env(TABLE_DIR)
set stage $::env(STAGE)

set inputs [list $layout_dir/$stage.odb $layout_dir/grt_congestion.rpt]
if {$stage eq "drt"} {
  lappend inputs $layout_dir/drt_ss_100C_1v60.spef
}
foreach input $inputs {
  if {![file exists $input]} {
    puts "MENDED NETS FAIL: $input is missing"
    exit 1
  }
}
file mkdir $table_dir

read_db $layout_dir/$stage.odb
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# OVERFLOWING GCELLS
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  puts "MENDED NETS FAIL: $stage.odb holds no gcell grid"
  exit 1
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]

proc gcell_range {lines low high} {
  set first [lsearch -sorted -integer -bisect $lines $low]
  set last [lsearch -sorted -integer -bisect $lines [expr {$high - 1}]]
  return [list [expr {max($first, 0)}] [expr {max($last, 0)}]]
}

set channel [open $layout_dir/grt_congestion.rpt]
set records 0
set overflow [dict create]
set line_number 0
while {[gets $channel line] >= 0} {
  incr line_number
  if {[regexp {^violation type: (Horizontal|Vertical) congestion$} $line]} {
    incr records
  } elseif {[regexp {^\s+bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\) on Layer \S+$} $line \
      -> x0 y0 x1 y1]} {
    lassign [gcell_range $grid_x [expr {round($x0 * $micron)}] [expr {round($x1 * $micron)}]] ix0 ix1
    lassign [gcell_range $grid_y [expr {round($y0 * $micron)}] [expr {round($y1 * $micron)}]] iy0 iy1
    for {set ix $ix0} {$ix <= $ix1} {incr ix} {
      for {set iy $iy0} {$iy <= $iy1} {incr iy} {
        dict set overflow $ix,$iy 1
      }
    }
  } elseif {![regexp {^\s+(srcs|comment): } $line]} {
    puts "MENDED NETS FAIL: grt_congestion.rpt line $line_number can't be read: $line"
    exit 1
  }
}
close $channel
puts "MENDED overflowing gcell edges $records in [dict size $overflow] gcells"

proc crosses_overflow {x0 y0 x1 y1} {
  global grid_x grid_y overflow
  lassign [gcell_range $grid_x $x0 [expr {max($x1, $x0 + 1)}]] ix0 ix1
  lassign [gcell_range $grid_y $y0 [expr {max($y1, $y0 + 1)}]] iy0 iy1
  for {set ix $ix0} {$ix <= $ix1} {incr ix} {
    for {set iy $iy0} {$iy <= $iy1} {incr iy} {
      if {[dict exists $overflow $ix,$iy]} {
        return 1
      }
    }
  }
  return 0
}

# GLOBAL ROUTE LENGTH
# The global route's length runs from gcell middle to gcell middle along each guide, so a
# guide of one gcell, a via or a pin's access, adds none.
set die [$block getDieArea]

proc gcell_middle {lines index end} {
  set next [expr {$index + 1 < [llength $lines] ? [lindex $lines [expr {$index + 1}]] : $end}]
  return [expr {([lindex $lines $index] + $next) / 2.0}]
}

proc guide_length {box} {
  global grid_x grid_y die
  lassign [gcell_range $grid_x [$box xMin] [$box xMax]] ix0 ix1
  lassign [gcell_range $grid_y [$box yMin] [$box yMax]] iy0 iy1
  return [expr {[gcell_middle $grid_x $ix1 [$die xMax]] - [gcell_middle $grid_x $ix0 [$die xMax]]
    + [gcell_middle $grid_y $iy1 [$die yMax]] - [gcell_middle $grid_y $iy0 [$die yMax]]}]
}

# FLOORPLAN REGIONS
# Macro rows and columns are the bands that the macros' outlines cover, counted from the north
# and from the west; a net lies in the band or channel that holds the middle of its pins.
proc merge_bands {spans} {
  set bands {}
  foreach span [lsort -real -index 0 $spans] {
    lassign $span low high
    if {[llength $bands] && $low <= [lindex $bands end 1]} {
      lset bands end 1 [expr {max($high, [lindex $bands end 1])}]
    } else {
      lappend bands [list $low $high]
    }
  }
  return $bands
}

set x_spans {}
set y_spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend x_spans [list [$box xMin] [$box xMax]]
    lappend y_spans [list [$box yMin] [$box yMax]]
  }
}
set columns [merge_bands $x_spans]
set rows [lreverse [merge_bands $y_spans]]

proc band_name {bands value kind channel outside_low outside_high descending} {
  set count [llength $bands]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $bands $index] low high
    set before [expr {$descending ? $value > $high : $value < $low}]
    if {$before} {
      return [expr {$index == 0 ? $outside_low : "$channel $index-[expr {$index + 1}]"}]
    }
    if {$value >= $low && $value <= $high} {
      return "$kind [expr {$index + 1}]"
    }
  }
  return $outside_high
}

proc region {x y} {
  global rows columns
  return "[band_name $rows $y row channel {north gap} {south channel} 1],\
    [band_name $columns $x column {vertical channel} {west gap} {east gap} 0]"
}

# TIMING
# The flow's own mode of the constraints, at the slow corner on the extraction of the detailed
# routes. Only the detailed routes are timed: later stages are compared by their netlists.
set over_limit [dict create]
if {$stage eq "drt"} {
  define_corners slow
  read_liberty -corner slow $lib_slow
  foreach lib $sram_libs {
    read_liberty -corner slow $lib
  }
  unset -nocomplain ::env(SIGNOFF_MODE)
  set ::clock_tree_built 1
  foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
  }
  set_propagated_clock [all_clocks]
  read_spef -corner slow $layout_dir/drt_ss_100C_1v60.spef

  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set violated [regexp -all {\(VIOLATED\)} $text]
  set table [open $table_dir/violators_drt.tsv w]
  puts $table [join {pin net limit_ns slew_ns} \t]
  set rows_read 0
  foreach {line pin_name limit slew} [regexp -all -inline -line \
      {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ \(VIOLATED\)$} $text] {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} {
      puts "MENDED NETS FAIL: no pin $pin_name"
      exit 1
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    dict set over_limit [$net getName] 1
    incr rows_read
    puts $table [join [list $pin_name [string map {\\ {}} [$net getName]] $limit $slew] \t]
  }
  close $table
  set listed [llength [dict keys $over_limit]]
  if {$rows_read != $violated} {
    puts "MENDED NETS FAIL: a line of the slew report can't be read"
    exit 1
  }
  puts "MENDED pins over their slew limit $violated on $listed nets"
}

# NETS
set table [open $table_dir/nets_$stage.tsv w]
puts $table [join {net driver driver_cell fanout loads_kind hpwl_um routed_um global_um guides_overflow
  wires_overflow region worst_slew_ns loads} \t]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set driver -
  set driver_cell -
  set loads {}
  set sram_loads 0
  set port_loads 0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$iterm getName]
    if {[$iterm isOutputSignal]} {
      set driver $name
      set driver_cell [[$inst getMaster] getName]
    } elseif {[$iterm isInputSignal]} {
      lappend loads $name
      if {[[$inst getMaster] isBlock]} {
        incr sram_loads
      }
    }
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver [$bterm getName]
      set driver_cell port
    } else {
      lappend loads port:[$bterm getName]
      incr port_loads
    }
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {![llength $xs]} {
    continue
  }
  set loads_kind [expr {$sram_loads ? "sram" : ($port_loads ? "port" : ([llength $loads] ? "cells" : "none"))}]
  set x_low [tcl::mathfunc::min {*}$xs]
  set x_high [tcl::mathfunc::max {*}$xs]
  set y_low [tcl::mathfunc::min {*}$ys]
  set y_high [tcl::mathfunc::max {*}$ys]
  set hpwl [expr {($x_high - $x_low + $y_high - $y_low) / $micron}]

  set global 0
  set guides_overflow 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set global [expr {$global + [guide_length $box]}]
    if {!$guides_overflow} {
      set guides_overflow [crosses_overflow [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set routed 0
  set wires_overflow 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set routed [$wire getLength]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {!$wires_overflow && [$shapes next $shape]} {
      if {![$shape isVia]} {
        set wires_overflow [crosses_overflow [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }

  set worst_slew -
  if {$stage eq "drt"} {
    set worst_slew 0.0
    foreach pin [get_pins -of_objects [sta::db_to_sta_net $net]] {
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $worst_slew} {
        set worst_slew $slew
      }
    }
    set worst_slew [format %.4f $worst_slew]
  }

  puts $table [join [list [string map {\\ {}} [$net getName]] [string map {\\ {}} $driver] $driver_cell \
    [llength $loads] $loads_kind [format %.2f $hpwl] [format %.2f [expr {$routed / $micron}]] \
    [format %.2f [expr {$global / $micron}]] $guides_overflow $wires_overflow \
    [region [expr {($x_low + $x_high) / 2}] [expr {($y_low + $y_high) / 2}]] $worst_slew \
    [string map {\\ {}} [join $loads " "]]] \t]
}
close $table

# CELLS
set table [open $table_dir/cells_$stage.tsv w]
puts $table [join {cell master} \t]
foreach inst [$block getInsts] {
  puts $table [join [list [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName]] \t]
}
close $table
puts "MENDED $stage: tables written to $table_dir"
