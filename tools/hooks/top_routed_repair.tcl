# repair on extracted wires, then mend what the router left. hold pads only
# the ends that miss, since the tool's own default put 5,000 buffers on nine
# failing ends of the top.
repair_routed_timing -hold_margin 6 -extract_args [list -ext_model_file $rcx_rules] \
  -repair_args {-skip_pin_swap} -hold_args {-hold_margin 6 -hold_missed_only}
set markers [finish_route]
set faults [check_wiring]
puts "route: $markers markers and $faults wiring faults left"
