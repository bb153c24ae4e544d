set tech $::env(FLOW_TECH)
set level $::env(FLOW_LEVEL)
set corner $::env(FLOW_CORNER)
set out $::env(CHECK_OUT)

source $tech/tech.tcl
set_thread_count 8

foreach lef $tech_lefs {
  read_lef $lef
}
foreach lib [set tech_${corner}_libs] {
  read_liberty $lib
}

# the partition alone, or both levels flat with each copy's own parasitics
read_verilog $::env(FLAT_PART_NETLIST)
if {$level eq "tracker"} {
  read_verilog $::env(FLAT_TOP_NETLIST)
  link_design -hier tracker
  read_spef $::env(FLAT_TOP_SPEF)
  foreach index {0 1 2 3 4 5 6 7} {
    read_spef -path u_part$index $::env(FLAT_PART_SPEF)
  }
} else {
  link_design tracker_part
  read_spef $::env(FLAT_PART_SPEF)
}

# constraints as the views were written, without port drivers
set ::env(VIEW_WITHOUT_DRIVERS) 1
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# a view counts each port from the ideal edge at its clock pin, with the
# derates and without uncertainty. each clock is timed alone. the ports on
# the side not being measured are parked on a virtual clock, so that only
# the paths between registers and ports of one clock, or from port to port,
# are timed.
set_clock_uncertainty 0 [all_clocks]
set clocks [all_clocks]
create_clock -name view_ports -period 10000
foreach launch [all_clocks] {
  foreach capture [all_clocks] {
    if {$launch ne $capture} {
      set_false_path -from $launch -to $capture
    }
  }
}
set parked [get_clocks view_ports]

proc value {port property} {
  set slack [get_property $port $property]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    return ""
  }
  return $slack
}

proc write_line {handle kind port related transition slew load value} {
  puts $handle [format "%s %s %s %s %g %g %.3f" $kind $port $related $transition $slew $load $value]
}

# setup is the period less the setup slack, and hold is the hold slack
# negated. a late delay is the period less the setup slack, and an early
# delay is the hold slack.
proc write_figures {handle measured} {
  global clocks parked
  foreach {slew load} $::env(CHECK_CONDITIONS) {
    set_input_transition $slew [all_inputs]
    set_load $load [all_outputs]
    foreach clock [expr {$measured eq "through" ? $parked : $clocks}] {
      set period [get_property $clock period]
      set input_clock [expr {$measured eq "inputs" ? $clock : $parked}]
      set output_clock [expr {$measured eq "outputs" ? $clock : $parked}]
      set_input_delay 0 -clock $input_clock [all_inputs -no_clocks]
      set_output_delay 0 -clock $output_clock [all_outputs]
      if {$measured eq "inputs"} {
        set clock_pin [get_full_name [get_property $clock sources]]
        foreach port [all_inputs -no_clocks] {
          foreach transition {rise fall} {
            set setup [value $port slack_max_$transition]
            set hold [value $port slack_min_$transition]
            if {$setup ne ""} {
              write_line $handle setup [get_full_name $port] $clock_pin $transition $slew $load [expr {$period - $setup}]
            }
            if {$hold ne ""} {
              write_line $handle hold [get_full_name $port] $clock_pin $transition $slew $load [expr {-$hold}]
            }
          }
        }
        continue
      }
      foreach port [all_outputs] {
        set related ""
        if {$measured eq "outputs"} {
          set related [get_full_name [get_property $clock sources]]
        }
        set prefix [expr {$measured eq "through" ? "through_" : ""}]
        foreach transition {rise fall} {
          foreach {kind property path_delay} {late slack_max max early slack_min min} {
            set slack [value $port ${property}_$transition]
            if {$slack eq ""} {
              continue
            }
            if {$measured eq "through"} {
              set path [lindex [find_timing_paths -to $port -path_delay $path_delay] 0]
              set related [get_full_name [get_property $path startpoint]]
            }
            set figure [expr {$kind eq "late" ? $period - $slack : $slack}]
            write_line $handle $prefix$kind [get_full_name $port] $related $transition $slew $load $figure
          }
        }
      }
    }
  }
}

set handle [open $out w]
puts $handle "# kind port related_pin transition slew_ps load_ff value_ps"
write_figures $handle inputs

# a view's delay arcs leave the derates to the timing of the level that
# reads it, while its checks keep them
unset_timing_derate
write_figures $handle outputs
write_figures $handle through
close $handle
puts "liberty check: wrote the ports of $level at $corner to $out"
