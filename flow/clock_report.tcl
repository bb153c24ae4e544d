source $::env(FLOW_DIR)/load_corner.tcl
read_sdc $sdc

set block [ord::get_db_block]
set reports $::env(FLOW_REPORTS)
file mkdir $reports

# parasitics
# a routed database is extracted, a placed one is estimated
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $::env(FLOW_RCX_RULES)
  write_spef $reports/clock_report.$corner.spef
  read_spef $reports/clock_report.$corner.spef
  set wires extracted
} else {
  estimate_parasitics -placement
  set wires estimated
}
set_propagated_clock [all_clocks]

set failures 0
proc judge {passed name detail} {
  puts [format "%-4s  %s: %s" [expr {$passed ? "pass" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr ::failures
  }
}

# late arrival at each pin, at the corner loaded
proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} {
    error "clock report: no arrival at [get_full_name $pin]"
  }
  return $value
}

proc spread {values} {
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $sorted {
    set sum [expr {$sum + $value}]
  }
  return [list [lindex $sorted 0] [expr {$sum / [llength $sorted]}] [lindex $sorted end]]
}

# register insertion delay
# flops and srams apart, because the srams hang on leaf nets of their own
set figures {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set flops {}
  set macros {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $tech_sram} {
      lappend macros [arrival $pin]
    } else {
      lappend flops [arrival $pin]
    }
  }
  if {![llength $flops]} {
    judge 0 "$name registers" "no register clock pins found"
    continue
  }
  lassign [spread $flops] earliest mean latest
  dict set figures $name $mean
  puts [format "      %s flops: %d pins, insertion %.1f to %.1f ps, mean %.1f, skew %.1f ps (%s wires)" \
    $name [llength $flops] $earliest $latest $mean [expr {$latest - $earliest}] $wires]
  if {[llength $macros]} {
    lassign [spread $macros] earliest mean latest
    puts [format "      %s srams: %d pins, insertion %.1f to %.1f ps" $name [llength $macros] $earliest $latest]
  }
}

set figures_file $reports/clock_insertion.$corner.tcl
set channel [open $figures_file w]
dict for {name mean} $figures {
  puts $channel [list set clock_mean_ps($name) [format %.1f $mean]]
}
close $channel

# partitions against each other and against the top
# a partition's registers see the arrival at its clock pin plus the mean
# insertion of its own tree, read from the partition's report
set partition_skew_max 48.0
set level_skew_max 50.0
set partitions [get_cells -quiet -filter "ref_name == tracker_part" *]
if {[llength $partitions]} {
  set inner_file $::env(FLOW_BLOCK_CLOCK)
  source $inner_file
  if {![info exists clock_mean_ps(core_clk)]} {
    error "clock report: $inner_file gives no core_clk insertion"
  }
  set inner $clock_mean_ps(core_clk)
  set arrivals {}
  foreach partition $partitions {
    set total [expr {[arrival [get_pins [get_full_name $partition]/clk]] + $inner}]
    lappend arrivals $total
    puts [format "      %s: %.1f ps at its registers" [get_full_name $partition] $total]
  }
  lassign [spread $arrivals] earliest mean latest
  judge [expr {$latest - $earliest <= $partition_skew_max}] "partition skew at $corner" \
    [format "%.1f ps between the mean arrivals of the partitions, at most %.0f" [expr {$latest - $earliest}] $partition_skew_max]
  set difference [expr {abs($mean - [dict get $figures core_clk])}]
  judge [expr {$difference <= $level_skew_max}] "level skew at $corner" \
    [format "%.1f ps between the partitions' and the top's mean arrivals, at most %.0f" $difference $level_skew_max]
}

puts [expr {$failures ? "$failures failed" : "all passed"}]
if {$failures} {
  exit 1
}
