source $::env(FLOW_DIR)/setup.tcl
read_db $out/5_cts.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load_timing.tcl

file mkdir $out/reports

# layers
# clock nets keep to M4 and above
set_routing_layers -signal ${layer_signal_min}-${layer_signal_max} -clock M4-${layer_signal_max}

# global route
global_route -congestion_report_file $out/reports/6_route_congestion.rpt
estimate_parasitics -global_routing
read_sdc $sdc

# repair on global routes
# hold keeps at least 4 ps in hand, the low end of what flat timing at the top
# takes from a block, because the input capture registers have no room for more
set hold_margin [expr {max($stage_margin($level,global_route,hold), 4)}]
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $stage_margin($level,global_route,setup)
repair_timing -hold -hold_margin $hold_margin

# input paths padded in SLVT
# setup on an input is judged at the slow corner and hold at the fast one, and
# an SLVT buffer keeps about 0.60 of its slow delay at the fast corner against
# 0.53 for RVT, so each ps of hold costs less setup. the buffers in front of
# the capture registers become SLVT and the paths they leave short are padded
# with SLVT buffers alone. padding to the full margin on global routes left up
# to 5 ps more hold than the extracted wires needed, all of it out of setup, so
# these paths get their margin in the repair on extracted wires below
set strip_inputs [get_ports {ovl_in_* rdx_in_data* det_gain* offset* rst_n}]
set slvt_buffers 0
foreach cell [get_fanout -from $strip_inputs -only_cells -levels 8] {
  set inst [[ord::get_db_block] findInst [get_full_name $cell]]
  if {$inst eq "NULL" || [$inst isDoNotTouch]} {
    continue
  }
  if {[regsub {^(BUF\w+_ASAP7_75t)_(L|R)$} [[$inst getMaster] getName] {\1_SL} twin]} {
    $inst swapMaster [[ord::get_db] findMaster $twin]
    incr slvt_buffers
  }
}
puts "route: $slvt_buffers buffers on input paths moved to SLVT"
set other_buffers {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_L}
set_dont_use $other_buffers
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 0
unset_dont_use $other_buffers
detailed_placement
check_placement -verbose

source $::env(FLOW_DIR)/decap.tcl
place_decap
global_route -congestion_report_file $out/reports/6_route_congestion.rpt

# detailed route
detailed_route -output_drc $out/reports/6_route_drc.rpt \
  -bottom_routing_layer $layer_signal_min -top_routing_layer $layer_signal_max

# repair on extracted wires
# its hold cells are SLVT as well
set rcx_rules $::env(FLOW_RCX_RULES)
set_dont_use $other_buffers
if {[info exists ::env(FLOW_ROUTE_HOOK)] && $::env(FLOW_ROUTE_HOOK) ne ""} {
  source $::env(FLOW_ROUTE_HOOK)
}
unset_dont_use $other_buffers

write_db $out/6_route.odb
