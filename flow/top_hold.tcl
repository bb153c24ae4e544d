source $::env(FLOW_DIR)/setup.tcl
read_db $out/6_trunk.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load_timing.tcl

set block [ord::get_db_block]
set rcx_rules $::env(FLOW_RCX_RULES)
set scan_enable [get_ports scan_en]
file mkdir $out/reports

# layers, as at routing
set_routing_layers -signal ${layer_signal_min}-${layer_signal_max} -clock M4-${layer_signal_max}
foreach hook {FLOW_PLACE_HOOK FLOW_CTS_HOOK} {
  if {[info exists ::env($hook)] && $::env($hook) ne ""} {
    source $::env($hook)
  }
}

# repair on extracted wires
# the first hold repair of the top, on the balanced trunk. scan_en is held at
# 0, as in sign-off's func mode, and the ECO stage takes the shift paths. the
# sample data inputs stay out, since their port buffers fill the band over
# the partitions and leave no room, and they take their hold from the clock.
set before [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] hold*]]
set_false_path -hold -from [get_ports {smp_in_data[*]}]
set_case_analysis 0 $scan_enable
if {[info exists ::env(FLOW_ROUTE_HOOK)] && $::env(FLOW_ROUTE_HOOK) ne ""} {
  source $::env(FLOW_ROUTE_HOOK)
}
set after [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] hold*]]
puts "hold: [expr {$after - $before}] hold buffers added on extracted wires, $after in all"

write_db $out/6_hold.odb
