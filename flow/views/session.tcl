# VIEW CORNERS
# The hand-off corners with their cell library and extraction rules. The SRAMs have a
# typical view only, which every corner reads.
set view_lib($corner_slow) $lib_slow
set view_lib($corner_typical) $lib_typical
set view_lib($corner_fast) $lib_fast

# OpenROAD reads the final layout from its DEF, the router from its database.
proc open_final_layout {} {
  global layout_dir
  if {[info exists ::env(VIEW_DEF)]} {
    read_views
    read_def $::env(VIEW_DEF)
  } else {
    read_db $layout_dir/final.odb
  }
}

proc view_spef {corner} {
  global layout_dir design
  return $layout_dir/${design}_$corner.spef
}

# Each corner named gets its libraries and the parasitics that sign-off's extraction gives.
proc read_view_corners {corners} {
  global view_lib sram_libs
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $view_lib($corner)
    foreach lib $sram_libs {
      read_liberty -corner $corner $lib
    }
    read_spef -corner $corner [view_spef $corner]
  }
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path.new w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $path.new $path
}
