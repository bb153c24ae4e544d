source $::env(FLOW_DIR)/setup.tcl
read_db $out/3_scan.odb
source $::env(FLOW_DIR)/load_timing.tcl

set block [ord::get_db_block]
file mkdir $out/reports

# global placement
# starting from the stitching placement keeps the chains short
global_placement -timing_driven -skip_initial_place -density 0.65
source $::env(FLOW_DIR)/spares.tcl

# repair
# scan_en reaches every flop, and the fanout limit has repair build its tree
estimate_parasitics -placement
set_max_fanout 24 [current_design]
repair_design
detailed_placement
repair_timing -setup -skip_pin_swap -setup_margin $stage_margin($level,place,setup)
detailed_placement
improve_placement
check_placement -verbose

source $::env(FLOW_DIR)/slvt_share.tcl

write_db $out/4_place.odb
write_def $out/place.def

# reports
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded > $out/reports/4_place_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 > $out/reports/4_place_hold.rpt
report_worst_slack -max > $out/reports/4_place_summary.rpt
report_tns -max >> $out/reports/4_place_summary.rpt
report_worst_slack -min >> $out/reports/4_place_summary.rpt
report_design_area >> $out/reports/4_place_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out/reports/4_place_summary.rpt

# congestion estimate
global_route -allow_congestion -verbose -congestion_report_file $out/reports/4_place_congestion.rpt
