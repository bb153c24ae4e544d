source $::env(FLOW_DIR)/setup.tcl
read_db $out/3_scan.odb
source $::env(FLOW_DIR)/load_timing.tcl
source $out/outline.tcl
source $::env(FLOW_DIR)/top_repair.tcl

set block [ord::get_db_block]
file mkdir $out/reports

# scan enable during setup work
# sign-off's func mode holds scan_en at 0, which also closes the partition
# chains behind their gates at the top, and shift runs at 10 ns. placement and
# setup repair therefore see scan_en at 0. slew repair and the reports of hold
# see it free, so that its own tree is buffered and the shift paths are timed.
set scan_enable [get_ports scan_en]
set_case_analysis 0 $scan_enable

# net layers
if {[info exists ::env(FLOW_PLACE_HOOK)] && $::env(FLOW_PLACE_HOOK) ne ""} {
  source $::env(FLOW_PLACE_HOOK)
}

# global placement
# starting from the stitching placement keeps the chains short
global_placement -timing_driven -skip_initial_place -density 0.65
source $::env(FLOW_DIR)/spares.tcl

# repair
# scan_en reaches every flop, and the fanout limit has repair build its tree
estimate_parasitics -placement
set_max_fanout 24 [current_design]
unset_case_analysis $scan_enable
repair_design
join_regions
detailed_placement

set_case_analysis 0 $scan_enable
repair_timing -setup -skip_pin_swap -setup_margin $stage_margin($level,place,setup)
join_regions
detailed_placement
improve_placement

# scan enable tree
# setup repair and the moves of placement leave the first tree with long
# detours and slow edges, so it is taken out and built again where the flops
# now stand
remove_buffer_tree [past_port_buffer scan_en]
unset_case_analysis $scan_enable
estimate_parasitics -placement
repair_design
join_regions
detailed_placement

# slew repair can string buffers along late paths as well
set_case_analysis 0 $scan_enable
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -setup_margin $stage_margin($level,place,setup)
join_regions
detailed_placement
check_placement -verbose

source $::env(FLOW_DIR)/slvt_share.tcl

write_db $out/4_place.odb
write_def $out/place.def

# reports
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded > $out/reports/4_place_setup.rpt
report_worst_slack -max > $out/reports/4_place_summary.rpt
report_tns -max >> $out/reports/4_place_summary.rpt
report_design_area >> $out/reports/4_place_summary.rpt
unset_case_analysis $scan_enable
report_checks -path_delay min -corner fast -group_path_count 20 > $out/reports/4_place_hold.rpt
report_worst_slack -min >> $out/reports/4_place_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out/reports/4_place_summary.rpt
set_case_analysis 0 $scan_enable

# slack by kind of path
# paths that start or end at a partition pin are timed through its view
set kinds [dict create]
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 50000 -endpoint_path_count 1] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set kind [expr {[string match u_part* $start] ? "partition to" : "top to"}]
  append kind [expr {[string match u_part* $end] ? " partition" : " top"}]
  set slack [get_property $path slack]
  if {![dict exists $kinds $kind]} {
    dict set kinds $kind [list $slack 0 0.0]
  }
  lassign [dict get $kinds $kind] worst failing total
  if {$slack < 0} {
    incr failing
    set total [expr {$total + $slack}]
  }
  dict set kinds $kind [list [expr {min($worst, $slack)}] $failing $total]
}
set handle [open $out/reports/4_place_kinds.rpt w]
dict for {kind figures} $kinds {
  lassign $figures worst failing total
  puts $handle [format "%-22s worst %8.2f ps, %4d failing endpoints, total %10.2f ps" $kind $worst $failing $total]
}
close $handle

# congestion estimate
global_route -allow_congestion -verbose -guide_file $out/reports/4_place.guide \
  -congestion_report_file $out/reports/4_place_congestion.rpt
