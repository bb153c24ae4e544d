source $::env(FLOW_DIR)/setup.tcl
read_db $::env(FLOW_DB)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load_timing.tcl
read_spef $::env(FLOW_SPEF)
if {$::env(FLOW_MODE) eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# worst slack of each clock's path group, setup at the slow corner and hold
# at the fast, then at the data pins that FLOW_ENDPOINTS names
set channel [open $::env(FLOW_REPORT) w]
foreach {corner delay} {slow max fast min} {
  foreach clock [lsort [lmap item [all_clocks] {get_full_name $item}]] {
    set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -path_group $clock]
    foreach path [lrange $paths 0 0] {
      puts $channel [format "%s\t%s\t%s\t%.1f\t%s" $::env(FLOW_MODE) $corner $clock \
        [expr {[$path slack] * 1e12}] [get_full_name [$path pin]]]
    }
  }
  foreach pin [get_pins -quiet $::env(FLOW_ENDPOINTS)] {
    set paths [find_timing_paths -path_delay $delay -corner $corner -to $pin -group_path_count 1]
    foreach path [lrange $paths 0 0] {
      puts $channel [format "%s\t%s\t%s\t%.1f\t%s" $::env(FLOW_MODE) $corner endpoint \
        [expr {[$path slack] * 1e12}] [get_full_name $pin]]
    }
  }
}
close $channel
