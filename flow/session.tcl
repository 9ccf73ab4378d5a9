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
  global corners corner_layer_rc dont_use
  foreach corner $corners {
    set ::layer_rc_corner $corner
    source $corner_layer_rc($corner)
  }
  unset ::layer_rc_corner
  set_dont_use $dont_use
}

# Routed estimates take each layer's own values. The set-up's wire values, given last, price
# every wire as met2 and met3: on global routes that read 1.07 ns of slack where extraction
# found -0.15, against 0.12 ns by the layer values.
proc read_layer_rc {} {
  global corners corner_layer_rc
  foreach corner $corners {
    set corner_words [list -corner $corner]
    set channel [open $corner_layer_rc($corner)]
    foreach line [split [read $channel] \n] {
      if {[string match set_layer_rc* $line]} {
        eval $line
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
