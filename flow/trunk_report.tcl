source $::env(FLOW_DIR)/load_corner.tcl
source $out/outline.tcl
source $::env(FLOW_DIR)/top_clock.tcl

set block [ord::get_db_block]
set reports $::env(FLOW_REPORTS)
file mkdir $reports

# extracted wires
set ::clock_tree_built 1
extract_parasitics -ext_model_file $::env(FLOW_RCX_RULES)
write_spef $reports/trunk_report.$corner.spef
read_spef $reports/trunk_report.$corner.spef
read_sdc $sdc
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]

# trunk stages
# every buffer of the trunk and its taps with the arrival at its output and
# the stage's delay from the buffer ahead of it
proc trunk_driver {inst} {
  set net [[$inst findITerm A] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  return [[$driver getInst] getName]
}

proc output_arrival {name corner} {
  return [arrival [get_pins $name/Y] $corner]
}

set trunk {}
foreach inst [$block getInsts] {
  if {[string match clk_t* [$inst getName]]} {
    lappend trunk [$inst getName]
  }
}
set trunk [lsort -dictionary $trunk]
if {![llength $trunk]} {
  error "trunk report: no trunk buffers (clk_t*) in the database"
}

set handle [open $reports/trunk_stages.$corner.rpt w]
puts $handle [format "%-28s %-28s %-18s %9s %9s" buffer driver master arrival_ps stage_ps]
foreach name $trunk {
  set inst [$block findInst $name]
  set driver [trunk_driver $inst]
  set arrival [output_arrival $name $corner]
  set stage $arrival
  if {[string match clk_t* $driver]} {
    set stage [expr {$arrival - [output_arrival $driver $corner]}]
  }
  puts $handle [format "%-28s %-28s %-18s %9.1f %9.1f" $name $driver [[$inst getMaster] getName] $arrival $stage]
}
close $handle

# branch arrivals
# each group's registers at both corners, partitions counted through their view
latency_table $reports/trunk_branches.$corner.rpt $corner

# common points
# the last trunk buffer that the hub's registers share with each partition's
proc trunk_path {name} {
  set path {}
  while {$name ne ""} {
    set path [linsert $path 0 $name]
    set name [trunk_driver [[ord::get_db_block] findInst $name]]
    if {![string match clk_t* $name]} {
      break
    }
  }
  return $path
}

set handle [open $reports/trunk_common.$corner.rpt w]
puts $handle [format "%-10s %-28s %9s %9s" partition common_with_hub shared_ps unshared_ps]
set hub_path [trunk_path clk_tap_hub]
foreach p {0 1 2 3 4 5 6 7} {
  set path [trunk_path clk_tap_part$p]
  set common ""
  foreach a $path b $hub_path {
    if {$a ne $b} {
      break
    }
    set common $a
  }
  if {$common eq ""} {
    error "trunk report: u_part$p shares no trunk buffer with the hub"
  }
  set shared [output_arrival $common $corner]
  set registers [expr {[arrival [get_pins u_part$p/clk] $corner] + $inside_latency($corner)}]
  puts $handle [format "%-10s %-28s %9.1f %9.1f" u_part$p $common $shared [expr {$registers - $shared}]]
}
close $handle

# derates on the worst paths
# each path group's worst setup path at the slow corner and worst hold path at
# the fast one, timed with and without the derates, so the difference is the
# part that on-chip variation takes
proc worst_slacks {check} {
  set slacks [dict create]
  foreach group [sta::path_group_names] {
    foreach path [find_timing_paths -path_delay $check -group_path_count 1 -path_group $group] {
      dict set slacks $group [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
  }
  return $slacks
}
set check [expr {$corner eq "slow" ? "max" : "min"}]
set derated [worst_slacks $check]
unset_timing_derate
set plain [worst_slacks $check]

set handle [open $reports/trunk_derates.$corner.rpt w]
puts $handle [format "%-16s %-5s %9s %9s %9s  %s" group check derated plain ocv_ps endpoint]
foreach group [lsort [dict keys $derated]] {
  lassign [dict get $derated $group] slack end
  if {![dict exists $plain $group]} {
    error "trunk report: no $check path in $group without derates"
  }
  set without [lindex [dict get $plain $group] 0]
  puts $handle [format "%-16s %-5s %9.1f %9.1f %9.1f  %s" $group [expr {$check eq "max" ? "setup" : "hold"}] \
    $slack $without [expr {$without - $slack}] $end]
}
close $handle
puts "trunk report: [llength $trunk] trunk buffers at the $corner corner, reports in $reports"

# hold buffers by cause
# each buffer that repair or the ECO named hold is followed forward through buffers to
# the pin it serves
proc served_pin {inst} {
  while {1} {
    set net [[$inst findITerm Y] getNet]
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set load [$iterm getInst]
        if {[string match BUF* [[$load getMaster] getName]] && ![$load isBlock]} {
          set next $load
        } else {
          return "[$load getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
    if {$next eq ""} {
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      return ""
    }
    set inst $next
  }
}

set kinds [dict create]
foreach inst [$block getInsts] {
  if {![regexp {(^|_)hold\d} [$inst getName]]} {
    continue
  }
  set pin [served_pin $inst]
  if {[regexp {^smp_out_} $pin]} {
    dict incr kinds "sample outputs"
  } elseif {[regexp {^[^/]+$} $pin]} {
    dict incr kinds "other outputs"
  } elseif {[regexp {^u_part\d/smp_in_} $pin]} {
    dict incr kinds "sample inputs"
  } elseif {[regexp {^u_part\d/scan_} $pin]} {
    dict incr kinds "partition scan inputs"
  } elseif {[regexp {^u_part\d/} $pin]} {
    dict incr kinds "partition inputs"
  } elseif {[regexp {/SI$} $pin]} {
    dict incr kinds "top scan shift"
  } elseif {[regexp {/D$} $pin]} {
    dict incr kinds "top register data"
  } else {
    dict incr kinds other
  }
}
set handle [open $reports/hold_buffers.rpt w]
set total 0
dict for {kind count} $kinds {
  puts $handle [format "%-22s %6d" $kind $count]
  incr total $count
}
puts $handle [format "%-22s %6d" total $total]
close $handle
