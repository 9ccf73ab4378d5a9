# CLOCK BALANCE
# The trees below the taps and gate copies differ in depth by up to four levels, and the builder
# balances each alone. The early ones get delay cells in front of their root until every tree
# ends within the tolerance of the latest. Run after the tree is built, on the tree's estimate.
set balance_roots {}
foreach inst $clock_balance_roots {
  dict set balance_roots [$inst getName] $inst
}

# Root of each register's tree, found upwards through the tree's buffers and inverters.
proc balance_root {pin} {
  global balance_root_of_net balance_roots
  set net [get_nets -of_objects $pin]
  set net_name [get_full_name $net]
  if {[info exists balance_root_of_net($net_name)]} {
    return $balance_root_of_net($net_name)
  }
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    error "clock balance: no single driver on $net_name"
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  if {[dict exists $balance_roots [$inst getName]]} {
    set root [$inst getName]
  } else {
    set root [balance_root [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]]
  }
  set balance_root_of_net($net_name) $root
  return $root
}

proc balance_latest {} {
  global clock_port balance_root_of_net
  array unset balance_root_of_net
  set latest {}
  foreach pin [all_registers -clock $clock_port -clock_pins] {
    set root [balance_root $pin]
    set arrival [get_property $pin arrival_max_rise]
    if {![dict exists $latest $root] || $arrival > [dict get $latest $root]} {
      dict set latest $root $arrival
    }
  }
  return $latest
}

# A delay cell between the branch net and the root's clock input.
proc balance_insert {root cell index} {
  global block db
  set input [$root findITerm CLK]
  if {$input eq "NULL"} {
    set input [$root findITerm A]
  }
  set branch_net [$input getNet]
  set name "clock_delay_$index"
  set delay [odb::dbInst_create $block [$db findMaster $cell] $name]
  set location [$root getLocation]
  $delay setLocation [lindex $location 0] [expr {[lindex $location 1] - 2720}]
  $delay setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  set held [$branch_net isDoNotTouch]
  $branch_net setDoNotTouch 0
  $input disconnect
  [$delay findITerm A] connect $branch_net
  [$delay findITerm X] connect $net
  $input connect $net
  $branch_net setDoNotTouch $held
  return $delay
}

# The target is the latest tree before any delay is added. Each round adds at most one cell to
# a tree, no longer than three quarters of its gap, because a delay cell also slows the edge
# into the tap and so delays the tree behind it by more than its own delay.
set balance_count 0
set balance_cells {}
set target ""
for {set round 1} {$round <= $clock_balance_rounds} {incr round} {
  estimate_parasitics -placement
  set latest [balance_latest]
  if {$target eq ""} {
    set target [tcl::mathfunc::max {*}[dict values $latest]]
  }
  set inserted 0
  dict for {name arrival} $latest {
    set gap [expr {$target - $arrival}]
    set cell ""
    foreach choice $clock_delay_cells {
      lassign $choice delay_ns master
      if {$delay_ns <= 0.75 * $gap} {
        set cell $master
      }
    }
    if {$gap <= $clock_balance_tolerance || $cell eq ""} {
      continue
    }
    lappend balance_cells [balance_insert [dict get $balance_roots $name] $cell $balance_count]
    incr balance_count
    incr inserted
  }
  set values [dict values $latest]
  puts [format "CLOCK balance round %d: target %.3f ns, trees end between %.3f and %.3f ns, %d delay cells" \
    $round $target [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $inserted]
  if {!$inserted} {
    break
  }
}
detailed_placement
foreach inst $balance_cells {
  $inst setPlacementStatus FIRM
  set_dont_touch [$inst getName]
}
