lassign $argv top out sdc libs_file dont_use_file rtl_files blackboxes parameters

set_thread_count 8

set handle [open $libs_file]
foreach lib [split [string trim [read $handle]] "\n"] {
  read_liberty $lib
}
close $handle

set handle [open $dont_use_file]
foreach line [split [string trim [read $handle]] "\n"] {
  set_dont_use [lindex [split $line "\t"] 0]
}
close $handle

# registers stay as written so the rtl and netlist pair by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set rtl_options [list -top $top]
foreach module $blackboxes {
  lappend rtl_options -blackbox $module
}
foreach parameter $parameters {
  lappend rtl_options -parameter $parameter
}
read_rtl {*}$rtl_options {*}$rtl_files

read_sdc -read_dir /opt/signoff $sdc

file mkdir $out/stages
synthesize -stages $out/stages

write_netlist $out/synth.v
report_cell_usage > $out/synth_cells.rpt
report_design_area > $out/synth_area.rpt
report_results > $out/synth_results.rpt
report_checks -path_count 10 > $out/synth_timing.rpt
