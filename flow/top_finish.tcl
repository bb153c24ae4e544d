source $::env(FLOW_DIR)/setup.tcl
read_db $out/6_eco.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load_timing.tcl
source $out/outline.tcl
source $::env(FLOW_DIR)/top_clock.tcl

set block [ord::get_db_block]
set scan_enable [get_ports scan_en]

# band rows
# placement had the band's rows only over the hub and the channels. laid again
# across the whole width, they take fill, which joins the wells of the input
# buffers to the band's taps.
set band_y [ord::microns_to_dbu $outline_port_band_y_um]
set band_rows {}
foreach row [$block getRows] {
  if {[lindex [$row getOrigin] 1] >= $band_y} {
    lappend band_rows $row
  }
}
set band_orients [dict create]
foreach row $band_rows {
  set band_site [$row getSite]
  dict set band_orients [lindex [$row getOrigin] 1] [$row getOrient]
  odb::dbRow_destroy $row
}
set site_width [$band_site getWidth]
set index 0
dict for {y orient} $band_orients {
  odb::dbRow_create $block ROW_BAND_$index $band_site [ord::microns_to_dbu $outline_core_margin_um] $y $orient \
    HORIZONTAL [expr {[ord::microns_to_dbu $outline_core_width_um] / $site_width}] $site_width
  incr index
}

# fill
# one filler set for each threshold voltage, to match the implant of the cells
# around a gap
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
write_verilog $out/final.v

# timing on extracted wires
# the platform leaves M8 and M9 without resistance, and the straps there would
# stop the report. the extraction reaches the timer through the SPEF.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01
extract_parasitics -ext_model_file $::env(FLOW_RCX_RULES)
write_spef $out/final.spef
read_spef $out/final.spef
read_sdc $sdc
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded > $out/reports/7_final_hold.rpt
report_clock_skew -hold -corner fast -include_internal_latency > $out/reports/7_final_skew.rpt
report_worst_slack -min > $out/reports/7_final_summary.rpt
report_tns -min >> $out/reports/7_final_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out/reports/7_final_summary.rpt

set_case_analysis 0 $scan_enable
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded > $out/reports/7_final_setup.rpt
report_clock_skew -setup -corner slow -include_internal_latency >> $out/reports/7_final_skew.rpt
report_clock_latency -include_internal_latency >> $out/reports/7_final_skew.rpt
report_worst_slack -max >> $out/reports/7_final_summary.rpt
report_tns -max >> $out/reports/7_final_summary.rpt
report_design_area >> $out/reports/7_final_summary.rpt
latency_table $out/reports/7_final_latency.rpt
wrap_report $out/reports/7_final_summary.rpt

# clock slew at registers
set worst 0.0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
  }
}
puts "finish: largest clock slew at a register [format %.1f $worst] ps at the slow corner"
