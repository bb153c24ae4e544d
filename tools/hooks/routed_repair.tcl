# repair on extracted wires, then mend what the router left
# a level that sets no hold_margin of its own gets 6 ps
if {![info exists hold_margin]} {
  set hold_margin 6
}
repair_routed_timing -hold_margin $hold_margin -extract_args [list -ext_model_file $rcx_rules] \
  -repair_args {-skip_pin_swap} -hold_args [list -hold_margin $hold_margin]
set markers [finish_route]
set faults [check_wiring]
puts "route: $markers markers and $faults wiring faults left"
