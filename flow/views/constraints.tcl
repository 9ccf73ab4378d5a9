source $::env(DESIGN_CONFIG)
source flow/views/session.tcl
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
open_final_layout
read_view_corners [list $corner]

# SIGN-OFF CONSTRAINTS OF THE MODE
# Sign-off times each corner in a session of its own, and its port budgets count from the
# register nearest the mean clock arrival there, which is another register at each corner.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
read_constraints
set_propagated_clock [all_clocks]
set draft $layout_dir/${design}_${mode}_$corner.draft.sdc
write_sdc $draft

# HAND-OFF FILE
# The driving cells name no library, as in the source.
set lines [list "# Mode $mode of constraints/$design.sdc at $corner on the final layout, written by flow/views/constraints.tcl."]
foreach line [split [string trimright [read_text $draft]] \n] {
  if {[string match set_driving_cell* $line]} {
    regsub { -library \S+} $line {} line
  }
  lappend lines $line
}
set text [join $lines \n]\n
foreach pattern {{(^|\n)\s*source\s} {/opt/} {\[expr}} {
  if {[regexp $pattern $text]} {
    error "constraints: the $mode file still holds $pattern"
  }
}
write_text $layout_dir/${design}_${mode}_$corner.sdc $text
file delete $draft
puts "VIEWS constraints $mode at $corner: [llength [regexp -all -inline -- {-reference_pin \[get_pins \{[^\}]*\}\]} $text]] budgets, reference registers\
  [lsort -unique [regexp -all -inline {\{[^\}]*/CLK\}} $text]]"
