source $::env(DESIGN_CONFIG)
source flow/views/session.tcl
read_db $layout_dir/final.odb

# ABSTRACT
# The router's abstract obstructs every layer of the block, met5 included, and the wells. Met5
# is shared with the chip, which runs its own grid and wires between the block's straps, so
# the obstructions are kept on li1 to met4 alone. The met5 straps stay as the supply pins.
set obstruction_layers {li1 met1 met2 met3 met4}
set draft $layout_dir/${design}_draft.lef
write_abstract_lef -bloat_occupied_layers $draft

set lines {}
set in_obstruction 0
set keep 1
set kept {}
foreach line [split [string trimright [read_text $draft]] \n] {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
    set keep 1
  } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    set keep [expr {$layer in $obstruction_layers}]
    if {$keep} {
      lappend kept $layer
    }
  }
  if {$keep} {
    lappend lines $line
  }
}
if {[lsort $kept] ne [lsort $obstruction_layers]} {
  error "abstract: obstructions on [join $kept {, }], expected [join $obstruction_layers {, }]"
}
write_text $layout_dir/$design.lef [join $lines \n]\n
file delete $draft
puts "VIEWS abstract $layout_dir/$design.lef, obstructions on [join $kept {, }]"
