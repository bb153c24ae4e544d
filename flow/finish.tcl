source $::env(FLOW_DIR)/setup.tcl
read_db $out/6_eco.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load_timing.tcl

file mkdir $out/reports

# fill
# fillers carry only the supply rails, so they go in after routing. each
# threshold voltage has its own, to match the implant of the cells around a gap
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
source $::env(FLOW_DIR)/decap.tcl
decap_report $out/reports/decap.rpt
filler_placement $fillers
global_connect
check_placement -verbose

# final views
# written before extraction, which drops the router's patches
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells $fillers $out/final.v

# timing on extracted wires
# extraction alone leaves the timer without wires, so the result goes through a
# spef, which the flat timing of the top and the timing views read as well
extract_parasitics -ext_model_file $::env(FLOW_RCX_RULES)
write_spef $out/final.spef
read_spef $out/final.spef
read_sdc $sdc
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded > $out/reports/7_final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded > $out/reports/7_final_hold.rpt
report_clock_skew -setup -corner slow > $out/reports/7_final_skew.rpt
report_clock_skew -hold -corner fast >> $out/reports/7_final_skew.rpt
report_worst_slack -max > $out/reports/7_final_summary.rpt
report_tns -max >> $out/reports/7_final_summary.rpt
report_worst_slack -min >> $out/reports/7_final_summary.rpt
report_tns -min >> $out/reports/7_final_summary.rpt
report_design_area >> $out/reports/7_final_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out/reports/7_final_summary.rpt

# clock slew at registers
set worst 0.0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
  }
}
puts "finish: largest clock slew at a register [format %.1f $worst] ps at the slow corner"
