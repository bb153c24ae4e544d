set tech $::env(FLOW_TECH)
set handoff $::env(FIGURES_HANDOFF)
set corner $::env(FLOW_CORNER)
set out $::env(FIGURES_OUT)

source $tech/tech.tcl
set_thread_count 2

foreach lef $tech_lefs {
  read_lef $lef
}
foreach lib [set tech_${corner}_libs] {
  read_liberty $lib
}

# the hand-off files of both levels, flat, each copy of the partition with
# its own parasitics
foreach file [list tracker_part/tracker_part.v tracker/tracker.v tracker/tracker.spef \
    tracker/tracker_func.sdc tracker_part/tracker_part.spef] {
  if {![file isfile $handoff/$file] || [file size $handoff/$file] == 0} {
    error "integration figures: $handoff/$file is missing or empty"
  }
}
read_verilog $handoff/tracker_part/tracker_part.v
read_verilog $handoff/tracker/tracker.v
link_design -hier tracker
read_spef $handoff/tracker/tracker.spef
foreach index {0 1 2 3 4 5 6 7} {
  read_spef -path u_part$index $handoff/tracker_part/tracker_part.spef
}

# clocks from an ideal edge at their pins, as the views count them: the port
# drivers are left out, every input gets a sharp edge, and the derates go,
# since a view's delay arcs carry none
proc set_driving_cell {args} {}
read_sdc $handoff/tracker/tracker_func.sdc
set_propagated_clock [all_clocks]
set_input_transition 0 [all_inputs]
unset_timing_derate

proc clock_arrival {pin bound} {
  set value [get_property $pin arrival_${bound}_rise]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    error "integration figures: no $bound clock arrival at [get_full_name $pin]"
  }
  return $value
}

# register arrivals
# flops and srams apart, because the srams hang on leaf nets of their own
set handle [open $out w]
puts $handle "# clock port kind pins earliest_ps earliest_pin latest_ps latest_pin"
foreach clock [all_clocks] {
  set kinds [dict create flops {} srams {}]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set kind [expr {[get_property [get_cells -of_objects $pin] ref_name] eq $tech_sram ? "srams" : "flops"}]
    dict lappend kinds $kind $pin
  }
  if {![llength [dict get $kinds flops]]} {
    error "integration figures: no register clock pins on [get_name $clock]"
  }
  dict for {kind pins} $kinds {
    if {![llength $pins]} {
      continue
    }
    set earliest 1e30
    set latest -1e30
    foreach pin $pins {
      set early [clock_arrival $pin min]
      set late [clock_arrival $pin max]
      if {$early < $earliest} {
        set earliest $early
        set earliest_pin [get_full_name $pin]
      }
      if {$late > $latest} {
        set latest $late
        set latest_pin [get_full_name $pin]
      }
    }
    puts $handle [format "%s %s %s %d %.2f %s %.2f %s" [get_name $clock] [get_full_name [get_property $clock sources]] \
      $kind [llength $pins] \
      $earliest $earliest_pin $latest $latest_pin]
  }
}
close $handle
puts "integration figures: clock arrivals of the hand-off at $corner in $out"
