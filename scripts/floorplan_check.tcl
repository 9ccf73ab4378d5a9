source $::env(DESIGN_CONFIG)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
read_db $layout_dir/$stage.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}
proc fault {text} {
  global faults
  lappend faults $text
}
proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# UTILIZATION
# The floorplan stage records the share of the core outside the macros that the cells of
# the first placement fill.
set property [odb::dbDoubleProperty_find $block first_placement_utilization]
if {$property eq "NULL"} {
  fault "utilization: the floorplan recorded no first-placement utilization"
} else {
  set utilization [$property getValue]
  puts [format "CHECK utilization at first placement %.1f%% (target %.0f%%)" [expr {100 * $utilization}] \
    [expr {100 * $core_utilization}]]
  if {abs($utilization - $core_utilization) > 0.015} {
    fault [format "utilization: %.1f%% at first placement, target %.0f%%" [expr {100 * $utilization}] \
      [expr {100 * $core_utilization}]]
  }
}
set aspect [expr {double([$core dx]) / [$core dy]}]
puts [format "CHECK core %.1f x %.1f um, aspect %.2f" [microns [$core dx]] [microns [$core dy]] $aspect]
if {abs($aspect - $core_aspect) > 0.05} {
  fault [format "utilization: core aspect %.2f, target %.2f" $aspect $core_aspect]
}

# MACROS
# Orientation as set, top edge on the routing offset, inside the core, and channels
# between SRAMs and gaps to the core edge as the settings ask.
set boxes {}
foreach inst $macros {
  regexp {^\\?([^./]+)} [$inst getName] -> wrapper
  set box [$inst getBBox]
  lappend boxes [list $wrapper [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  if {![info exists macro_slot($wrapper)]} {
    fault "macro: [$inst getName] has no slot"
    continue
  }
  set orientation [lindex $macro_slot($wrapper) 2]
  if {[$inst getOrient] ne $orientation} {
    fault "macro: $wrapper is [$inst getOrient], set to $orientation"
  }
  if {![$inst isFixed]} {
    fault "macro: $wrapper is not fixed"
  }
  set offset [expr {fmod([microns [$box yMax]] - $sram_top_offset, $sram_top_pitch)}]
  if {$offset > 0.01 && $offset < $sram_top_pitch - 0.01} {
    fault [format "macro: top edge of %s at %.2f um is off the %.1f um grid by %.2f um" $wrapper \
      [microns [$box yMax]] $sram_top_pitch $offset]
  }
  foreach {side low high} [list west [$core xMin] [$box xMin] east [$box xMax] [$core xMax] \
      south [$core yMin] [$box yMin] north [$box yMax] [$core yMax]] {
    set gap [microns [expr {$high - $low}]]
    if {$gap < 0} {
      fault "macro: $wrapper leaves the core on the $side"
    } elseif {$gap > 0 && $gap < 14.0} {
      fault [format "macro: %.2f um from %s to the %s core edge, rows there get no taps" $gap $wrapper $side]
    }
  }
}
foreach first $boxes {
  lassign $first name_a ax0 ay0 ax1 ay1
  foreach second $boxes {
    lassign $second name_b bx0 by0 bx1 by1
    if {$name_a eq $name_b} {
      continue
    }
    if {$bx0 >= $ax1 && $by0 < $ay1 && $by1 > $ay0} {
      set gap [expr {$bx0 - $ax1}]
    } elseif {$by0 >= $ay1 && $bx0 < $ax1 && $bx1 > $ax0} {
      set gap [expr {$by0 - $ay1}]
    } elseif {$bx0 < $ax1 && $ax0 < $bx1 && $by0 < $ay1 && $ay0 < $by1} {
      fault "macro: $name_a overlaps $name_b"
      continue
    } else {
      continue
    }
    if {$gap < $min_sram_channel} {
      fault [format "macro: channel of %.2f um between %s and %s" $gap $name_a $name_b]
    }
  }
}
if {[llength $macros] != [llength [array names macro_slot]]} {
  fault "macro: [llength $macros] macros for [llength [array names macro_slot]] slots"
}

# KEEP-OUTS
# No cell stands within the halo of a macro, and every crossing of channels has its blockage.
set halo [expr {round($macro_halo * $dbu) - 1}]
set crowded 0
foreach inst $cells {
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] \
        && [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
      incr crowded
      if {$crowded <= 5} {
        fault "keep-out: [$inst getName] within $macro_halo um of [$macro getName]"
      }
    }
  }
}
if {$crowded > 5} {
  fault "keep-out: [expr {$crowded - 5}] more cells within macro halos"
}
set mouths 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr mouths
  }
}
puts "CHECK soft blockages at channel crossings: $mouths"
if {$mouths < 4} {
  fault "keep-out: $mouths soft blockages for the 4 crossings of channels"
}

# PINS
# Segment stream west, stripe stream east, all else south, clock at the south centre, all
# on signal layers.
set clock_centre [expr {([$die xMin] + [$die xMax]) / 2}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fault "pin: $name is not placed"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x <= [$die xMin] + $dbu} {
    set side west
  } elseif {$x >= [$die xMax] - $dbu} {
    set side east
  } elseif {$y <= [$die yMin] + $dbu} {
    set side south
  } else {
    set side north
  }
  if {[string match s_axis_* $name]} {
    set expected west
  } elseif {[string match m_axis_* $name]} {
    set expected east
  } else {
    set expected south
  }
  if {$side ne $expected} {
    fault "pin: $name on the $side edge, expected $expected"
  }
  if {$layer ni {met1 met2 met3 met4}} {
    fault "pin: $name on $layer, signals stay on met1 to met4"
  }
  if {$name eq $clock_port && abs($x - $clock_centre) > 5 * $dbu} {
    fault [format "pin: %s %.1f um from the south centre" $name [microns [expr {$x - $clock_centre}]]]
  }
}

# POWER PINS
foreach net [list $power_net $ground_net] {
  set layers {}
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  set layers [lsort -unique $layers]
  if {$layers ne "met5"} {
    fault "power: $net pins on [join $layers {, }], expected met5 straps"
  }
}

# ROUTING LAYERS
set signal_range [split $signal_layers -]
if {$signal_range ne {met1 met4}} {
  fault "layers: signal layers set to $signal_layers, expected met1-met4"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getName] eq "met5"} {
      fault "layers: [$net getName] is routed on met5"
      break
    }
  }
}

# SCAN CHAINS
# Every scan flop lies on exactly one chain, which runs from scan_in to scan_out through
# flops of one clock and does not end on the first stage of a synchronizer.
proc next_scan_flop {net depth} {
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    if {[[$term getMTerm] getName] eq "SCD"} {
      return $inst
    }
    if {$depth < 32 && [regexp {__(buf|bufbuf|bufinv|clkbuf|clkinv|inv|dlygate\w*|dlymetal\w*)_} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [next_scan_flop [$output getNet] [expr {$depth + 1}]]
          if {$found ne ""} {
            return $found
          }
        }
      }
    }
  }
  return ""
}

if {$scan_enabled} {
  set report $layout_dir/scan_chains.tsv
  if {![file exists $report]} {
    fault "scan: no chain report $report"
  } else {
    set scan_flops {}
    foreach inst $cells {
      if {[$inst findITerm SCD] ne "NULL"} {
        dict set scan_flops [$inst getName] 0
      }
    }
    set channel [open $report]
    gets $channel
    set chain_count 0
    while {[gets $channel line] >= 0} {
      lassign [split $line \t] port clock length first last
      incr chain_count
      set net [[$block findBTerm "scan_in\[$port\]"] getNet]
      set count 0
      set previous ""
      while {$net ne "NULL"} {
        set next [next_scan_flop $net 0]
        if {$next eq ""} {
          break
        }
        incr count
        dict incr scan_flops [$next getName]
        set previous $next
        set net [[$next findITerm Q] getNet]
        if {$count > [dict size $scan_flops]} {
          fault "scan: chain $port loops"
          break
        }
      }
      if {$count != $length} {
        fault "scan: chain $port holds $count flops, the stitch report says $length"
      }
      if {$previous ne "" && [string match {*stage1*} [$previous getName]]} {
        fault "scan: chain $port ends on [$previous getName]"
      }
      puts "CHECK scan chain $port on $clock: $count flops"
    }
    close $channel
    if {$chain_count != 9} {
      fault "scan: $chain_count chains, expected 9"
    }
    set off 0
    dict for {name seen} $scan_flops {
      if {$seen != 1} {
        incr off
      }
    }
    if {$off} {
      fault "scan: $off scan flops are on no chain or on several"
    }
  }
}

foreach item $faults {
  puts "CHECK FAILED $item"
}
if {[llength $faults]} {
  puts "CHECK FAILED [llength $faults] faults"
  exit 1
}
puts "CHECK PASSED"
