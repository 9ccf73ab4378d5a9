# ECO REPAIR
# The router's own repair of a routed block: it extracts, repairs limits, setup and hold,
# routes the changed nets and extracts again, and takes back a round that ends worse.
proc repair_routed_block {} {
  global corner_rcx eco_setup_margin eco_hold_margin eco_slew_margin eco_cap_margin
  global droute_end_iteration hold_buffers layout_dir
  file delete $layout_dir/eco_violations.rpt
  unset_dont_use $hold_buffers
  repair_routed_timing -rounds 12 -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
    -extract_args [list -ext_model_file $corner_rcx(slow)] \
    -design_args [list -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin] \
    -route_args [list -droute_end_iter $droute_end_iteration -output_drc $layout_dir/eco_violations.rpt]
  set_dont_use $hold_buffers
}
