source $::env(FLOW_DIR)/setup.tcl
read_db $out/5_cts.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load_timing.tcl

file mkdir $out/reports

# layers
# clock nets keep to M4 and above, where the tree was estimated
set_routing_layers -signal ${layer_signal_min}-${layer_signal_max} -clock M4-${layer_signal_max}
set_wire_rc -clock -layer M5

# global route
global_route -congestion_report_file $out/reports/6_route_congestion.rpt
estimate_parasitics -global_routing
read_sdc $sdc

# repair on global routes
# hold keeps 4 ps in hand, the low end of what flat timing at the top takes
# from a block, because the input capture registers have no room for more
set hold_margin 4
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -congestion_report_file $out/reports/6_route_congestion.rpt

# detailed route
detailed_route -output_drc $out/reports/6_route_drc.rpt \
  -bottom_routing_layer $layer_signal_min -top_routing_layer $layer_signal_max

# repair on extracted wires
set rcx_rules $::env(FLOW_RCX_RULES)
if {[info exists ::env(FLOW_ROUTE_HOOK)] && $::env(FLOW_ROUTE_HOOK) ne ""} {
  source $::env(FLOW_ROUTE_HOOK)
}

write_db $out/6_route.odb
