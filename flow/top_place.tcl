source $::env(FLOW_DIR)/setup.tcl
read_db $out/3_scan.odb
source $::env(FLOW_DIR)/load_timing.tcl
source $out/outline.tcl

set block [ord::get_db_block]
file mkdir $out/reports

# scan port exception
# setup on the scan ports is left out of the layout's timing. in func mode
# scan_en and scan_in are static and scan_out is not observed, and shift runs
# at 10 ns. at 40% of the core period each way, the paths between the left
# edge and the far partitions cannot close and stop repair early. hold on them
# stays timed, and the reports below show their setup as the constraints ask.
set scan_ports [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_false_path -setup -from $scan_ports
set_false_path -setup -to $scan_outputs

# net layers
if {[info exists ::env(FLOW_PLACE_HOOK)] && $::env(FLOW_PLACE_HOOK) ne ""} {
  source $::env(FLOW_PLACE_HOOK)
}

# global placement
# starting from the stitching placement keeps the chains short
global_placement -timing_driven -skip_initial_place -density 0.65

# region members
# repair buffers join no group, and legalization would push those put inside a
# region out of it, so each joins the region it stands in first
proc join_regions {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
    }
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set box [$inst getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
    foreach entry $boxes {
      lassign $entry x0 y0 x1 y1 group
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "place: $joined new cells joined their regions"
}

# repair
# scan_en reaches every flop, and the fanout limit has repair build its tree
estimate_parasitics -placement
set_max_fanout 24 [current_design]
repair_design
join_regions
detailed_placement
repair_timing -setup -skip_pin_swap
join_regions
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

# scan ports as constrained
unset_path_exceptions -setup -from $scan_ports
unset_path_exceptions -setup -to $scan_outputs
set handle [open $out/reports/4_place_scan_ports.rpt w]
foreach {name pins direction} [list scan_en [get_ports scan_en] -from scan_in [get_ports {scan_in[*]}] -from \
    scan_out $scan_outputs -to] {
  set path [lindex [find_timing_paths -path_delay max -corner slow -sort_by_slack $direction $pins] 0]
  puts $handle [format "%-8s worst %9.2f ps, %s to %s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $handle
report_checks -path_delay max -corner slow -from $scan_ports -group_path_count 5 >> $out/reports/4_place_scan_ports.rpt
report_checks -path_delay max -corner slow -to $scan_outputs -group_path_count 5 >> $out/reports/4_place_scan_ports.rpt

# congestion estimate
global_route -allow_congestion -verbose -guide_file $out/reports/4_place.guide \
  -congestion_report_file $out/reports/4_place_congestion.rpt
