# Every stage reads the kit and macro views, or a saved database, and then the libraries
# of both corners.
proc read_views {} {
  global tech_lef cell_lef sram_lefs
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $sram_lefs {
    read_lef $lef
  }
}

proc read_libraries {} {
  global corners corner_lib sram_libs
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $corner_lib($corner)
    foreach lib $sram_libs {
      read_liberty -corner $corner $lib
    }
  }
}

# Layer RC of each corner for estimates, and the cells that no step may use.
proc read_tech_settings {} {
  global corners corner_layer_rc dont_use estimate_cap_factor estimate_res_factor
  foreach corner $corners {
    set ::layer_rc_corner $corner
    source $corner_layer_rc($corner)
    set_signal_wire_rc $corner $corner_layer_rc($corner) $estimate_cap_factor $estimate_res_factor
  }
  unset ::layer_rc_corner
  set_dont_use $dont_use
}

# Routed estimates take each layer's own values. The set-up's wire values, given last, price
# every wire as met2 and met3: on global routes that read 1.07 ns of slack where extraction
# found -0.15, against 0.12 ns by the layer values.
proc read_layer_rc {} {
  global corners corner_layer_rc route_estimate_cap_factor route_estimate_res_factor
  foreach corner $corners {
    set channel [open $corner_layer_rc($corner)]
    foreach line [split [read $channel] \n] {
      if {[regexp {set_layer_rc .*-layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer res cap]} {
        set_layer_rc -corner $corner -layer $layer -resistance [expr {$res * $route_estimate_res_factor}] \
          -capacitance [expr {$cap * $route_estimate_cap_factor}]
      } elseif {[regexp {set_layer_rc .*-via (\S+) -resistance (\S+)} $line -> via res]} {
        set_layer_rc -corner $corner -via $via -resistance $res
      }
    }
    close $channel
  }
}

proc read_constraints {} {
  global sdc_files
  foreach sdc $sdc_files {
    read_sdc $sdc
  }
}

proc open_stage {stage} {
  global layout_dir
  read_db $layout_dir/$stage.odb
  read_libraries
  read_tech_settings
}

proc save_stage {stage} {
  global layout_dir
  write_db $layout_dir/$stage.odb
  write_def $layout_dir/$stage.def
  write_sdc $layout_dir/$stage.sdc
}

# The layer adjustments keep room on the lower layers for pin access and are read by the
# router alone: given before placement, the placer would swell its cells by them.
proc set_route_adjustments {} {
  global layer_adjustment block_dir
  foreach layer [array names layer_adjustment] {
    set_global_routing_layer_adjustment $layer $layer_adjustment($layer)
  }
  if {[file exists $block_dir/route_regions.tcl]} {
    uplevel #0 [list source $block_dir/route_regions.tcl]
  }
}

# Placement estimates price signal wires as met3 across and met2 up and down, times the factors
# that carry them to extraction of the routed wires (Flow library, section Placement estimates).
proc set_signal_wire_rc {corner layer_rc_file cap_factor res_factor} {
  set channel [open $layer_rc_file]
  foreach line [split [read $channel] \n] {
    if {[regexp {set_layer_rc .*-layer (met2|met3) -resistance (\S+) -capacitance (\S+)} $line -> layer res cap]} {
      set values($layer) [list [expr {$res * $res_factor}] [expr {$cap * $cap_factor}]]
    }
  }
  close $channel
  set_wire_rc -corner $corner -signal \
    -h_resistance [lindex $values(met3) 0] -h_capacitance [lindex $values(met3) 1] \
    -v_resistance [lindex $values(met2) 0] -v_capacitance [lindex $values(met2) 1]
}
