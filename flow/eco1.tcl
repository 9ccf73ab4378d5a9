source $::env(DESIGN_CONFIG)

# A functional ECO on the final routed block of release 1.2. The netlist edits come from the
# comparison of the frozen netlist with the new synthesis. New cells go beside their loads,
# only touched nets are routed again, and the block then goes through the final stage as before.
set frozen_dir $::env(FROZEN_DIR)
set edits_file $::env(EDITS_FILE)

read_db $frozen_dir/final.odb
read_libraries
read_tech_settings
read_layer_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# PINS BEFORE THE EDITS
source flow/eco_routing.tcl

set before {}
set frozen_length {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [net_pins $net]
    if {[$net getWire] ne "NULL"} {
      dict set frozen_length [$net getName] [[$net getWire] getLength]
    }
  }
}
set old_cells {}
foreach inst [$block getInsts] {
  if {![string match FILLER_* [$inst getName]]} {
    lappend old_cells $inst
  }
}

# Fill comes out and is placed again at the end. Its names follow its place, so only the fill
# of the sites that new cells take changes.
remove_fillers
global_route -start_incremental -allow_congestion

# NETLIST EDITS
set new_cells {}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "ECO: no net $name"
  }
  return $net
}

proc eco_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    error "ECO: net $name exists already"
  }
  odb::dbNet_create [ord::get_db_block] $name
}

proc eco_cell {name master pins} {
  global new_cells
  set lib_master [[ord::get_db] findMaster $master]
  if {$lib_master eq "NULL"} {
    error "ECO: no cell $master"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $lib_master $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [find_net $net]
  }
  lappend new_cells $inst
  return $inst
}

proc eco_register {name master pins} {
  eco_cell $name $master $pins
}

# Loads of the frozen cells move to the patched net, those of new cells stay.
proc eco_take_loads {from to} {
  global new_cells
  set source [find_net $from]
  set target [find_net $to]
  set moved 0
  foreach term [$source getITerms] {
    if {[$term isOutputSignal] || [lsearch -exact $new_cells [$term getInst]] >= 0} {
      continue
    }
    $term disconnect
    $term connect $target
    incr moved
  }
  if {$moved == 0} {
    error "ECO: net $from has no load to move"
  }
}

proc eco_take_pin {inst pin to} {
  set cell [[ord::get_db_block] findInst $inst]
  if {$cell eq "NULL"} {
    error "ECO: no cell $inst"
  }
  set term [$cell findITerm $pin]
  $term disconnect
  $term connect [find_net $to]
}

source $edits_file
puts "ECO cells added: [llength $new_cells]"

# SCAN AND CLOCK
# Each new register takes the scan enable of its frozen sibling (the register of the same stage
# that the RTL loads with it). Its clock comes after placement.
proc sibling_of {name} {
  set sibling [string map {no_die die_end own_ {} {\[20\]} {\[19\]}} $name]
  return [[ord::get_db_block] findInst $sibling]
}

set new_registers {}
foreach inst $new_cells {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set sibling [sibling_of [$inst getName]]
  if {$sibling eq "NULL"} {
    error "ECO: no sibling register for [$inst getName]"
  }
  [$inst findITerm SCE] connect [[$sibling findITerm SCE] getNet]
  lappend new_registers [list $inst $sibling]
}

# PLACEMENT
# The move's last stage, where the patch points lie, has almost no free site. The multiplexers
# go to the middle of the frozen cells of their net. The registers of the arrived
# endpoint, whose paths have most of a cycle to spare, go to the nearest part of the core with
# room, so that they don't push the multiplexers away, and their hold multiplexers to the middle
# of the cells they connect. The no_die registers stay beside their siblings, since their enables
# come late in the cycle. All new cells are legalized at once with the frozen cells locked: a
# legalization with some new cells still unplaced put those in the core's corner.
set_placement_padding -masters $tie_cell -left 1 -right 1
foreach inst $old_cells {
  $inst setPlacementStatus LOCKED
}

proc frozen_middle {inst} {
  global new_cells
  set sum_x 0
  set sum_y 0
  set count 0
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || ![$cell isPlaced] || [lsearch -exact $new_cells $cell] >= 0} {
        continue
      }
      lassign [$cell getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set patch_cells {}
set other_cells {}
foreach inst $new_cells {
  if {[string match eco1_take_mux_* [$inst getName]] || [string match eco1_select_gate_* [$inst getName]]} {
    lappend patch_cells $inst
  } else {
    lappend other_cells $inst
  }
}
foreach inst $patch_cells {
  set middle [frozen_middle $inst]
  if {![llength $middle]} {
    error "ECO: [$inst getName] connects to no frozen cell"
  }
  $inst setLocation {*}$middle
  $inst setPlacementStatus PLACED
}

# Free area in bins of 40 um, from the rows less the cells and macros on them
set bin [expr {40 * $micron}]
set core [$block getCoreArea]
set free {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] - [$core yMin]) / $bin}]
  set x [$box xMin]
  while {$x < [$box xMax]} {
    set next [expr {min($x + $bin - ($x - [$core xMin]) % $bin, [$box xMax])}]
    dict incr free [list [expr {($x - [$core xMin]) / $bin}] $y] [expr {($next - $x) * [$box dy]}]
    set x $next
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set key [list [expr {([$box xMin] - [$core xMin]) / $bin}] [expr {([$box yMin] - [$core yMin]) / $bin}]]
  if {[dict exists $free $key]} {
    dict incr free $key [expr {-[$box dx] * [$box dy]}]
  }
}

# The nearest bin to a point that keeps a fifth of its area free after the cell goes in
proc roomy_place {x y area} {
  upvar free free bin bin core core
  set best ""
  set best_distance 1e30
  dict for {key room} $free {
    lassign $key column line
    set centre_x [expr {[$core xMin] + ($column + 0.5) * $bin}]
    set centre_y [expr {[$core yMin] + ($line + 0.5) * $bin}]
    if {$room - $area < 0.2 * $bin * $bin} {
      continue
    }
    set distance [expr {abs($centre_x - $x) + abs($centre_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $key $centre_x $centre_y]
    }
  }
  if {$best eq ""} {
    error "ECO: no room left for a cell near $x $y"
  }
  lassign $best key centre_x centre_y
  dict incr free $key [expr {-$area}]
  return [list [expr {int($centre_x)}] [expr {int($centre_y)}]]
}

proc roomy {inst} {
  return [string match *done_own* [$inst getName]]
}

foreach pair $new_registers {
  lassign $pair inst sibling
  lassign [$sibling getLocation] x y
  if {[roomy $inst]} {
    $inst setLocation {*}[roomy_place $x $y [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]]
  } else {
    $inst setLocation $x $y
  }
  $inst setPlacementStatus PLACED
}
set unplaced [lsearch -all -inline -not -exact [lmap inst $other_cells {
  expr {[$inst getPlacementStatus] eq "PLACED" ? "" : $inst}
}] ""]
while {[llength $unplaced]} {
  set waiting {}
  foreach inst $unplaced {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $inst || ![$cell isPlaced]} {
          continue
        }
        lassign [$cell getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count == 0} {
      lappend waiting $inst
      continue
    }
    set area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
    if {[roomy $inst]} {
      $inst setLocation {*}[roomy_place [expr {$sum_x / $count}] [expr {$sum_y / $count}] $area]
    } else {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    }
    $inst setPlacementStatus PLACED
  }
  if {[llength $waiting] == [llength $unplaced]} {
    error "ECO: [llength $waiting] new cells connect to no placed cell"
  }
  set unplaced $waiting
}
detailed_placement
check_placement -verbose

# Each new register takes the clock leaf of the nearest frozen register that the same clock
# gate, or none, drives as its sibling, so that no leaf wire runs far to reach it.
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![regexp {__(clk|clkdly)?(buf|inv)|__dly} [[$driver getMaster] getName]]} {
      return [expr {$driver eq "" ? [$net getName] : [$driver getName]}]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
set sinks {}
foreach inst $old_cells {
  if {[$inst findITerm SCD] ne "NULL" && [[$inst findITerm CLK] getNet] ne "NULL"} {
    lappend sinks $inst
  }
}
set source_of {}
foreach pair $new_registers {
  lassign $pair inst sibling
  set source [clock_source $sibling]
  lassign [$inst getLocation] x y
  set nearest ""
  set best 1e30
  foreach sink $sinks {
    lassign [$sink getLocation] sx sy
    set d [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$d < $best} {
      if {![dict exists $source_of $sink]} {
        dict set source_of $sink [clock_source $sink]
      }
      if {[dict get $source_of $sink] eq $source} {
        set best $d
        set nearest $sink
      }
    }
  }
  [$inst findITerm CLK] connect [[$nearest findITerm CLK] getNet]
}

# Scan chain: the new registers join the chain of a frozen register beside them, in the order
# of a nearest-neighbour walk from it.
proc distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}
set first [lindex $new_registers 0 0]
set anchor ""
set anchor_next ""
set best 1e30
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SCD]
  if {$scan_in eq "NULL" || [lsearch -exact $new_cells $inst] >= 0} {
    continue
  }
  set net [$scan_in getNet]
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  if {$driver eq "" || [$driver findITerm SCD] eq "NULL"} {
    continue
  }
  set d [distance $inst $first]
  if {$d < $best} {
    set best $d
    set anchor $driver
    set anchor_next $inst
  }
}
if {$anchor eq ""} {
  error "ECO: no chain link near the new registers"
}
set chain [list]
set left [lmap pair $new_registers {lindex $pair 0}]
set here $anchor
while {[llength $left]} {
  set nearest [lindex $left 0]
  foreach inst $left {
    if {[distance $inst $here] < [distance $nearest $here]} {
      set nearest $inst
    }
  }
  lappend chain $nearest
  set left [lsearch -all -inline -not -exact $left $nearest]
  set here $nearest
}
set scan_net [[$anchor_next findITerm SCD] getNet]
foreach inst $chain {
  [$inst findITerm SCD] connect $scan_net
  set scan_net [[$inst findITerm Q] getNet]
}
set link [$anchor_next findITerm SCD]
$link disconnect
$link connect $scan_net
puts "ECO scan: [llength $chain] registers after [$anchor getName], before [$anchor_next getName]"

# The chain table of the frozen layout, with the new registers counted on their chain.
set channel [open $frozen_dir/scan_chains.tsv]
set rows [lrange [split [string trim [read $channel]] \n] 1 end]
close $channel
# Each scan input is traced back through buffers and inverters to the register or port that
# drives it, and each chain is then followed from its scan_in port.
proc scan_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[$driver findITerm SCD] ne "NULL"} {
      return $driver
    }
    if {![regexp {__(buf|inv|dly|clkbuf|clkinv|clkdlybuf)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
set next_of {}
set starts {}
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SCD]
  if {$scan_in eq "NULL"} {
    continue
  }
  set source [scan_source [$scan_in getNet]]
  if {[regexp {^scan_in\\?\[(\d+)\\?\]$} $source -> index]} {
    dict set starts $index $inst
  } elseif {$source ne ""} {
    dict set next_of $source $inst
  }
}
set chain_index ""
dict for {index here} $starts {
  set length 1
  set found 0
  while {[dict exists $next_of $here] && $length < 100000} {
    if {$here eq $anchor} {
      set found 1
    }
    set here [dict get $next_of $here]
    incr length
  }
  if {$found} {
    set chain_index $index
    set chain_length $length
  }
}
if {$chain_index eq ""} {
  error "ECO: no chain from a scan_in port reaches [$anchor getName]"
}

set channel [open $layout_dir/scan_chains.tsv w]
puts $channel "chain\tclock\tlength\tfirst\tlast"
foreach row $rows {
  set fields [split $row \t]
  if {[lindex $fields 0] eq $chain_index} {
    lset fields 2 [expr {[lindex $fields 2] + [llength $chain]}]
  }
  puts $channel [join $fields \t]
}
close $channel
puts "ECO scan: chain $chain_index grows by [llength $chain] to $chain_length registers"
foreach row $rows {
  set fields [split $row \t]
  if {[lindex $fields 0] eq $chain_index && [lindex $fields 2] + [llength $chain] != $chain_length} {
    error "ECO: chain $chain_index holds $chain_length registers, not [lindex $fields 2] + [llength $chain]"
  }
}

# FROZEN DRIVERS OF DISTANT NEW LOADS
# A frozen driver was sized for its frozen loads, and its net now also reaches new cells in
# the bins with room. Each of the 32 registers of the move (sdfxtp_1 and _2) feeds the next-state
# gate of its done_own register, 150 to 290 um away; in the second release layout 82 of the 118
# pins over the slew limit lay on 14 of those nets. Each net whose new loads lie farther than
# $eco_reach um from its frozen driver gets a buffer in the free gap nearest the driver, and the
# new loads move to the buffer's output. The gaps are the sites that fill left, one to eight sites
# wide near the change, so the buffer is the strongest that fits there: buf_4 (6 sites), or buf_2
# (4) where that is 10 um nearer. The buffers keep their cells, which fill their gaps; repair may
# buffer their nets.
set eco_reach 100
set eco_near_limit 30

set frozen_names {}
foreach inst $old_cells {
  dict set frozen_names [$inst getName] 1
}
set near_count 0
set mid_count 0
set near_buffers {}
set near_masters [list [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4] [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]]

set gaps [free_gaps]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver ""
  set far {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  if {$driver eq "" || ![dict exists $frozen_names [$driver getName]]} {
    continue
  }
  lassign [$driver getLocation] dx dy
  set reach 0
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$term isOutputSignal] || [dict exists $frozen_names [$inst getName]]} {
      continue
    }
    lappend far $term
    lassign [$inst getLocation] x y
    set reach [expr {max($reach, abs($x - $dx) + abs($y - $dy))}]
  }
  if {![llength $far] || $reach < $eco_reach * $micron} {
    continue
  }
  if {[near_buffer $net $far 1e6] eq ""} {
    error "ECO: no free gap for a buffer on [$net getName]"
  }
}
puts "ECO near buffers: $near_count"

# A buffer whose loads lie farther than $eco_mid_reach um gets a second buffer in the free gap
# nearest the midpoint between it and its loads, which takes the loads over. In the layout of
# attempt 12 (section "Attempts after the second release" of the run record) the nets of these
# buffers ran 150 to 290 um from the move's registers to the next-state gates, through the
# crowded channel east of the move; the router's cure of antenna violations hung a load gate
# 400 um away on one and global routing took another round the block's west edge (2.4 mm of
# wire), which left 17 of the 22 pins over the slew limit on such nets and their neighbours.
set eco_mid_reach 140
set eco_mid_limit 40
foreach buffer $near_buffers {
  set out [[$buffer findITerm X] getNet]
  lassign [$buffer getLocation] bx by
  set loads {}
  set sum_x 0
  set sum_y 0
  set reach 0
  foreach term [$out getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    lappend loads $term
    lassign [[$term getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set reach [expr {max($reach, abs($x - $bx) + abs($y - $by))}]
  }
  if {![llength $loads] || $reach < $eco_mid_reach * $micron} {
    continue
  }
  set count [llength $loads]
  set point [list [expr {($bx + $sum_x / $count) / 2}] [expr {($by + $sum_y / $count) / 2}]]
  if {[near_buffer $out $loads $eco_mid_limit $point mid] eq ""} {
    puts "ECO mid buffer: no free gap within $eco_mid_limit um of the midpoint of [$out getName]"
  }
}
puts "ECO mid buffers: $mid_count"
detailed_placement
check_placement -verbose

# REPAIR OF THE TOUCHED PATHS
# Frozen cells and nets are held, so repair can only size and buffer what the ECO added.
set touched_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
    lappend touched_nets $net
  } else {
    $net setDoNotTouch 1
  }
}
# The buffers beside frozen drivers keep their cells, which fill their gaps: repair may buffer
# their nets.
foreach inst [concat $old_cells $near_buffers] {
  $inst setDoNotTouch 1
}
estimate_parasitics -placement
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -setup_margin $eco_setup_margin
unset_dont_use $hold_buffers
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
set_dont_use $hold_buffers
foreach inst $old_cells {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $old_cells {
  $inst setPlacementStatus PLACED
}
foreach inst [concat $old_cells $near_buffers] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
global_connect

# ROUTING OF THE TOUCHED NETS
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
puts "ECO nets routed again: $rerouted"
global_route -end_incremental

# ANTENNA REPAIR AT NO MARGIN
# Sign-off judges the antenna rules at no margin, and the frozen layout passes them so. The
# frozen flow repairs with a ratio margin of 30% on global routes; on the frozen layout unchanged,
# that margin finds 467 nets between 70% and 100% of their ratio and gives 413 of them metal
# bridges and 172 diodes or load gates, so that they are routed again and their cells legalized
# where rows have room, up to 500 um away in a trial of this stage. Diodes alone, on the ECO's
# nets alone, went the same way: 126 diodes, up to 34 on one net, legalized up to 700 um from
# it. So the stage repairs at no margin, which finds only nets over the rules: the ECO's.
repair_antennas -ratio_margin 0

# Every detailed routing of the stage goes through route_clean (flow/eco_routing.tcl), which
# routes the nets of violations and detours again from new global routes.
route_clean "first routing"

# LIMITS ON OPENROAD'S EXTRACTION
# The new cells stand up to 146 um from the nets they join, where rows had room, and routes
# there detour, frozen nets among them. Each of up to three rounds reads OpenROAD's extraction,
# which sign-off reads, and gives every new driver of a net over its slew or load limit its
# family's strongest cell, up to size 8, but for the buffers beside frozen drivers, whose gaps take
# no larger cell. A frozen driver over a limit gets a buffer in a free gap beside it. Buffers are
# not placed by repair: in a trial, legalization put them up to 2 mm from their nets, since every
# row near the change is full.
set old_names {}
foreach inst $old_cells {
  dict set old_names [$inst getName] 1
}
for {set round 1} {$round <= 3} {incr round} {
  extract_by_openroad
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set over [regexp -all {\(VIOLATED\)} $text]
  puts "ECO limits round $round: $over pins over their slew or load limit"
  if {!$over} {
    break
  }
  set drivers {}
  set frozen 0
  set frozen_nets {}
  foreach {line pin_name} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $text] {
    if {[llength [get_ports -quiet $pin_name]]} {
      continue
    }
    set net [$block findNet [get_full_name [get_nets -of_objects [get_pins $pin_name]]]]
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        if {[dict exists $old_names [[$term getInst] getName]]} {
          incr frozen
          dict set frozen_nets [$net getName] $net
        } elseif {[lsearch -exact $near_buffers [$term getInst]] < 0} {
          dict set drivers [[$term getInst] getName] [$term getInst]
        }
      }
    }
  }
  set before_round {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set before_round [$net getName] [net_pins $net]
    }
  }
  set moving {}
  set changed {}
  dict for {name inst} $drivers {
    set master [strongest_master [$inst getMaster]]
    if {$master ne ""} {
      $inst swapMaster $master
      lappend moving $inst
      foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL" && ![[$term getNet] isSpecial]} {
          dict set changed [[$term getNet] getName] [$term getNet]
        }
      }
    }
  }
  puts "ECO limits round $round: [llength $moving] new drivers take a stronger cell; pins on nets of frozen drivers: $frozen"
  # A frozen driver can't take a larger cell in its place, so its net gets a buffer in a free
  # gap within $eco_near_limit um of it, which takes over all its loads; clock nets, and nets
  # that such a buffer already drives, are left.
  set gaps [free_gaps]
  set buffered 0
  dict for {name net} $frozen_nets {
    set loads {}
    set skip 0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      if {[[$term getMTerm] getSigType] eq "CLOCK" || [lsearch -exact $near_buffers [$term getInst]] >= 0} {
        set skip 1
      }
      lappend loads $term
    }
    if {!$skip && [llength $loads] && [near_buffer $net $loads $eco_near_limit] ne ""} {
      incr buffered
    }
  }
  puts "ECO limits round $round: [dict size $frozen_nets] nets of frozen drivers over a limit, $buffered of them buffered"
  if {![llength $moving] && !$buffered} {
    break
  }
  global_route -start_incremental -allow_congestion
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moving $inst] < 0} {
      lappend locked $inst
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  foreach net [$block getNets] {
    if {![$net isSpecial] && (![dict exists $before_round [$net getName]]
        || [dict get $before_round [$net getName]] ne [net_pins $net])} {
      dict set changed [$net getName] $net
    }
  }
  dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO limits round $round: [dict size $changed] nets routed again"
  global_route -end_incremental -allow_congestion
  route_clean "limits round $round"
}

# ANTENNAS
# Long new nets can break the antenna rules again after the rounds above: they are repaired on
# the detailed routes with diodes, which take two sites, and routed again, up to three times.
for {set round 1} {$round <= 3} {incr round} {
  set faults [check_antennas]
  puts "ECO antenna round $round: $faults nets over the antenna rules"
  if {!$faults} {
    break
  }
  repair_antennas -ratio_margin 0 -diode_only
  route_clean "antenna round $round"
}

# LAST ROUTING
# A limit round whose routing ends with violations is followed by a round that may route nothing
# (no cell to size, no gap for a buffer): in the third release run 19 violations were left so.
# Such violations are routed again here, up to twice.
for {set pass 1} {$pass <= 2} {incr pass} {
  if {![llength [violation_nets $layout_dir/eco1_violations.rpt]]} {
    break
  }
  route_clean "last routing, pass $pass"
}

# CHECKS
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
check_antennas -report_file $layout_dir/eco1_antennas.rpt
save_stage eco
set violations 0
if {[file exists $layout_dir/eco1_violations.rpt]} {
  set channel [open $layout_dir/eco1_violations.rpt]
  set violations [regexp -all {violation type} [read $channel]]
  close $channel
}
puts "ECO detailed violations $violations"
if {$violations} {
  exit 1
}
