set tech $::env(FLOW_TECH)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
source $tech/tech.tcl
set_thread_count 8
file mkdir $out

# one corner a session, so that no view mixes the corners' delays
foreach lef $tech_lefs {
  read_lef $lef
}
foreach lib [set tech_${corner}_libs] {
  read_liberty $lib
}

# both levels flat, each copy of the partition with its own parasitics
read_verilog $::env(FLAT_PART_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier tracker
read_spef $::env(FLAT_TOP_SPEF)
foreach index {0 1 2 3 4 5 6 7} {
  read_spef -path u_part$index $::env(FLAT_PART_SPEF)
}

# constraints of the mode
# the functional mode holds scan_en at 0, as sign-off does
if {$mode eq "func"} {
  set ::env(SCAN_EN) 0
}
set ::clock_tree_built 1
source constraints/tracker.$mode.sdc
set_propagated_clock [all_clocks]

# paths across the hierarchy
# each group is a set of partition pins that its paths run through
set groups {
  input_wrap   {u_part0/ovl_in_*}
  input_hops   {u_part1/ovl_in_* u_part2/ovl_in_* u_part3/ovl_in_* u_part4/ovl_in_* u_part5/ovl_in_* u_part6/ovl_in_* u_part7/ovl_in_*}
  read_wrap    {u_part7/rdx_in_data*}
  read_hops    {u_part0/rdx_in_data* u_part1/rdx_in_data* u_part2/rdx_in_data* u_part3/rdx_in_data* u_part4/rdx_in_data* u_part5/rdx_in_data* u_part6/rdx_in_data*}
  offset       {u_part*/offset*}
  weights      {u_part*/det_gain*}
  reset        {u_part*/rst_n}
  errors       {u_part*/det_err*}
  samples_in   {u_part*/smp_in_*}
  samples_out  {u_part*/smp_out_*}
}

set failures 0
set summary [open $out/summary.txt w]
foreach {name patterns} $groups {
  set pins [get_pins $patterns]
  if {[llength $pins] == 0} {
    puts $summary "$name no pins"
    puts "flat: $name matches no pins"
    incr failures
    continue
  }
  foreach {check path_delay} {setup max hold min} {
    set paths [find_timing_paths -through $pins -path_delay $path_delay -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      puts $summary "$name $check none"
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    puts $summary [format "%s %s %.1f" $name $check $slack]
    if {$slack < 0} {
      incr failures
    }
    report_checks -through $pins -path_delay $path_delay -format full_clock_expanded > $out/$name.$check.rpt
  }
}

# whole design
foreach {check path_delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $path_delay -group_path_count 1 -sort_by_slack]
  if {[llength $paths] > 0} {
    set slack [get_property [lindex $paths 0] slack]
    puts $summary [format "all %s %.1f" $check $slack]
    if {$slack < 0} {
      incr failures
    }
  }
}
report_checks -path_delay max -group_path_count 20 > $out/setup.rpt
report_checks -path_delay min -group_path_count 20 > $out/hold.rpt
close $summary

set handle [open $out/summary.txt]
puts [read $handle]
close $handle
if {$failures > 0} {
  puts "flat timing $mode $corner: $failures groups with negative slack or no pins"
  exit 1
}
puts "flat timing $mode $corner: passed"
