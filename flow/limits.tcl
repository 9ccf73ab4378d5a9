source $::env(DESIGN_CONFIG)

open_stage eco
read_layer_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# PARASITICS BY OPENROAD
# Each round reads OpenROAD's extraction of the block, the one that sign-off reads. The router's
# own extraction read up to 18% less wire capacitance on the nets that sign-off then found over
# their slew and load limits.
proc extract_by_openroad {} {
  global layout_dir corners corner_name corner_rcx corner_layer_rc
  write_def $layout_dir/limits_round.def
  file mkdir $layout_dir/limits_rc
  foreach corner $corners {
    set spef $layout_dir/limits_rc/$corner_name($corner).spef
    set ::env(DEF_FILE) $layout_dir/limits_round.def
    set ::env(SPEF_FILE) $spef
    set ::env(RULES) $corner_rcx($corner)
    set ::env(LAYER_RC) $corner_layer_rc($corner)
    exec openroad -no_init -no_splash -exit -threads 4 scripts/extract_rc.tcl \
      > $layout_dir/limits_rc/$corner_name($corner).log 2>@1
    read_spef -corner $corner $spef
  }
}

proc limit_violations {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  puts $text
  return [regexp -all {\(VIOLATED\)} $text]
}

proc net_pins {net} {
  set pins {}
  foreach term [$net getITerms] {
    lappend pins [[$term getInst] getName]/[[$term getMTerm] getName] [[$term getInst] getLocation]
  }
  return [lsort $pins]
}

# LIMITS
# Only new and resized cells move, and only nets whose pins changed or moved are routed again.
set block [ord::get_db_block]
file delete $layout_dir/limits_violations.rpt
for {set round 1} {1} {incr round} {
  extract_by_openroad
  set violations [limit_violations]
  puts "LIMITS round $round: $violations pins over their slew or load limit"
  if {!$violations || $round > $limits_rounds} {
    break
  }

  set before {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set before [$net getName] [net_pins $net]
    }
  }
  set old_cells {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend old_cells $inst
    }
  }

  global_route -start_incremental -allow_congestion
  repair_design -slew_margin $limits_slew_margin -cap_margin $limits_cap_margin
  foreach inst $old_cells {
    $inst setPlacementStatus LOCKED
  }
  set_placement_padding -masters $tie_cell -left 1 -right 1
  detailed_placement
  foreach inst $old_cells {
    $inst setPlacementStatus PLACED
  }
  global_connect

  set touched 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr touched
    }
  }
  puts "LIMITS round $round: nets routed again $touched"
  global_route -end_incremental
  detailed_route -output_drc $layout_dir/limits_violations.rpt -droute_end_iter $droute_end_iteration -verbose 1
}
check_antennas -report_file $layout_dir/limits_antennas.rpt
report_worst_slack -max
report_worst_slack -min

save_stage limits
set violations 0
if {[file exists $layout_dir/limits_violations.rpt]} {
  set channel [open $layout_dir/limits_violations.rpt]
  set violations [regexp -all {violation type} [read $channel]]
  close $channel
}
puts "LIMITS detailed violations $violations"
if {$violations} {
  exit 1
}
