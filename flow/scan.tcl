source $::env(FLOW_DIR)/setup.tcl
read_db $out/2_pdn.odb
source $::env(FLOW_DIR)/load_timing.tcl
source $out/outline.tcl

source $::env(FLOW_DIR)/scan_procs.tcl

# scan flop swap
set swapped [swap_scan_flops]
global_connect

# first placement for stitching
global_placement -density 0.65

# chain stitching
# one chain per half of the flops, split at the median x. each half is walked in
# vertical strips, up and down in turn, from the middle of the lower edge where
# the scan ports are.
set strip 5.0
set entries {}
foreach inst $swapped {
  set box [$inst getBBox]
  lappend entries [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]] $inst]
}
set entries [lsort -real -index 0 $entries]
set half [expr {[llength $entries] / 2}]
set middle [expr {$outline_die_width_um / 2}]
set halves [list [lreverse [lrange $entries 0 [expr {$half - 1}]]] [lrange $entries $half end]]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set ordered {}
  foreach entry [lindex $halves $chain] {
    lassign $entry x y inst
    set column [expr {int(abs($x - $middle) / $strip)}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend ordered [list $column $key $inst]
  }
  set ordered [lsort -real -index 1 $ordered]
  set ordered [lsort -integer -index 0 $ordered]

  set previous [port_net scan_in\[$chain\]]
  foreach entry $ordered {
    set inst [lindex $entry 2]
    [$inst findITerm SI] connect $previous
    set previous [net_of $inst QN]
  }

  end_chain $chain $previous
  puts "scan: chain $chain stitched through [llength $ordered] flops"
}

# ties left without loads
remove_idle_ties
global_connect

write_db $out/3_scan.odb
