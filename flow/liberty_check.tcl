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
# derates and without uncertainty. each clock is timed alone, with the
# paths to and from the other clocks cut.
set_clock_uncertainty 0 [all_clocks]
set clocks [all_clocks]
foreach launch $clocks {
  foreach capture $clocks {
    if {$launch ne $capture} {
      set_false_path -from $launch -to $capture
    }
  }
}

proc value {port property} {
  set slack [get_property $port $property]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    return ""
  }
  return $slack
}

# one line a port, clock, transition and condition. inputs give setup as the
# period less the setup slack and hold as the hold slack negated, outputs
# give the late delay as the period less the setup slack and the early delay
# as the hold slack.
proc write_figures {handle ports kinds} {
  global clocks
  lassign $kinds max_kind min_kind
  foreach {slew load} $::env(CHECK_CONDITIONS) {
    set_input_transition $slew [all_inputs]
    set_load $load [all_outputs]
    foreach clock $clocks {
      set period [get_property $clock period]
      set clock_pin [get_full_name [get_property $clock sources]]
      set_input_delay 0 -clock $clock [all_inputs -no_clocks]
      set_output_delay 0 -clock $clock [all_outputs]
      foreach port $ports {
        set name [get_full_name $port]
        foreach transition {rise fall} {
          set max [value $port slack_max_$transition]
          set min [value $port slack_min_$transition]
          if {$max ne ""} {
            puts $handle [format "%s %s %s %s %g %g %.3f" $max_kind $name $clock_pin $transition $slew $load \
              [expr {$period - $max}]]
          }
          if {$min ne ""} {
            set figure [expr {$min_kind eq "hold" ? -$min : $min}]
            puts $handle [format "%s %s %s %s %g %g %.3f" $min_kind $name $clock_pin $transition $slew $load $figure]
          }
        }
      }
    }
  }
}

set handle [open $out w]
puts $handle "# kind port clock_pin transition slew_ps load_ff value_ps"
write_figures $handle [all_inputs -no_clocks] {setup hold}

# a view's delay arcs leave the derates to the timing of the level that
# reads it, while its checks keep them
unset_timing_derate
write_figures $handle [all_outputs] {late early}
close $handle
puts "liberty check: wrote the ports of $level at $corner to $out"
