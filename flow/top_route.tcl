source $::env(FLOW_DIR)/setup.tcl
read_db $out/5_cts.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load_timing.tcl
source $::env(FLOW_DIR)/top_repair.tcl

set block [ord::get_db_block]
set rcx_rules $::env(FLOW_RCX_RULES)
set scan_enable [get_ports scan_en]

# layers
# the clock keeps to M4 and above, where it was estimated, and M8 and M9
# carry only the supply. the nets' own ranges are given again, since the
# database does not hold them.
set_routing_layers -signal ${layer_signal_min}-${layer_signal_max} -clock M4-${layer_signal_max}
set_wire_rc -clock -layer M5
foreach hook {FLOW_PLACE_HOOK FLOW_CTS_HOOK} {
  if {[info exists ::env($hook)] && $::env($hook) ne ""} {
    source $::env($hook)
  }
}

# global route
global_route -guide_file $out/reports/6_route.guide -congestion_report_file $out/reports/6_route_congestion.rpt
estimate_parasitics -global_routing
read_sdc $sdc

# repair on global routes
# slew and capacitance repair waits for extracted wires: global routes lead
# the top's nets round the partitions, and on them repair took some 1,400 nets
# for long wires and added over 5,000 buffers to a full channel. the sample
# data inputs stay out of hold repair, as at the clock tree.
set_false_path -hold -from [get_ports {smp_in_data[*]}]
set_case_analysis 0 $scan_enable
repair_timing -setup -skip_pin_swap -setup_margin $stage_margin($level,global_route,setup)
unset_case_analysis $scan_enable
repair_hold $stage_margin($level,global_route,hold)

# sample valid tree
# the side taps of the valid's fan-out came out as BUFx3 at 29 ps a stage,
# against 17 ps for a BUFx6f, and the farthest partition missed setup by
# 1.5 ps in sign-off. every buffer of the tree becomes at least a BUFx6f of
# its own threshold voltage
set valid_nets [list [[$block findBTerm smp_in_valid] getNet]]
set valid_swaps 0
for {set i 0} {$i < [llength $valid_nets]} {incr i} {
  foreach iterm [[lindex $valid_nets $i] getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal] || ![string match BUF* $master]} {
      continue
    }
    lappend valid_nets [[$inst findITerm Y] getNet]
    if {![$inst isDoNotTouch] && [regexp {^BUFx(2|3|4)_ASAP7_75t_(\w+)$} $master -> size vt]} {
      $inst swapMaster [[ord::get_db] findMaster BUFx6f_ASAP7_75t_$vt]
      incr valid_swaps
    }
  }
}
puts "route: $valid_swaps buffers of the sample valid tree made BUFx6f"

join_regions
detailed_placement
check_placement -verbose
global_route -guide_file $out/reports/6_route.guide -congestion_report_file $out/reports/6_route_congestion.rpt

# detailed route
detailed_route -output_drc $out/reports/6_route_drc.rpt \
  -bottom_routing_layer $layer_signal_min -top_routing_layer $layer_signal_max

# repair on extracted wires
# scan_en is held at 0, as in sign-off's func mode. the shift paths got their
# hold buffers before routing.
set_case_analysis 0 $scan_enable
if {[info exists ::env(FLOW_ROUTE_HOOK)] && $::env(FLOW_ROUTE_HOOK) ne ""} {
  source $::env(FLOW_ROUTE_HOOK)
}

write_db $out/6_route.odb
