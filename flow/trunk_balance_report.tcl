source $::env(FLOW_DIR)/load_corner.tcl
source $out/outline.tcl
source $::env(FLOW_DIR)/top_clock.tcl

set block [ord::get_db_block]
set work $::env(TRUNK_WORK)
file mkdir $work

# extraction
# the technology LEF gives the cuts no resistance, so each takes the kit's
# value, as in the ECO's report
set kit_rc [open $tech_rc]
foreach line [split [read $kit_rc] "\n"] {
  if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> cut kohm]} {
    [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kohm * 1000.0}]
  }
}
close $kit_rc
set ::clock_tree_built 1
extract_parasitics -ext_model_file $::env(FLOW_RCX_RULES)
write_spef $work/extracted.$corner.spef
read_spef $work/extracted.$corner.spef
read_sdc $sdc
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]

# register clock pins behind a tap, through the leaf buffers and clock gates
proc clock_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend found {*}[clock_sinks [[$inst findITerm Y] getNet]]
    } elseif {[string match ICG* $master]} {
      lappend found {*}[clock_sinks [[$inst findITerm GCLK] getNet]]
    } else {
      lappend found [list [$inst getName] [[$iterm getMTerm] getName]]
    }
  }
  return $found
}

set taps {}
foreach p {0 1 2 3 4 5 6 7} {
  lappend taps clk_tap_part$p
}
lappend taps clk_tap_hub clk_tap_hub_gates
foreach p {0 1 2 3 4 5 6 7} {
  lappend taps clk_tap_local$p
}

# the pins stay the same over the trials, so they are looked up once
foreach tap $taps {
  set inst [$block findInst $tap]
  if {$inst eq "NULL"} {
    error "trunk balance: no tap $tap in the layout"
  }
  set pins($tap) {}
  foreach entry [clock_sinks [[$inst findITerm Y] getNet]] {
    lassign $entry name pin
    set offset 0.0
    if {[lsearch -exact $block_instances $name] >= 0} {
      set offset $inside_latency($corner)
    }
    # a DEF keeps the brackets of a name escaped, as a pattern wants them
    if {[string first "\\" $name] < 0} {
      set name [string map {[ \\[ ] \\]} $name]
    }
    lappend pins($tap) [list [get_pins $name/$pin] $offset]
  }
  if {![llength $pins($tap)]} {
    error "trunk balance: $tap clocks no register"
  }
}

# the session holds one corner, so a pin's latest rising arrival is that
# corner's. the property, unlike the path iterator of the arrival proc, times
# the design again after a swap.
proc rise_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc group_mean {tap} {
  set values {}
  foreach entry $::pins($tap) {
    lassign $entry pin offset
    lappend values [expr {[rise_arrival $pin] + $offset}]
  }
  return [mean $values]
}

proc input_arrival {name} {
  return [rise_arrival [get_pins $name/A]]
}

set handle [open $::env(TRUNK_REPORT) w]
puts $handle "corner\t$corner\t$inside_latency($corner)"

# groups and their delay stages
# a stage counts from its own input to the input of the cell it drives, so
# its delay is what removing it takes off the tap
foreach tap $taps {
  set inst [$block findInst $tap]
  puts $handle [format "group\t%s\t%s\t%d\t%.2f" $tap [[$inst getMaster] getName] [llength $pins($tap)] [group_mean $tap]]
  set next $tap
  while {1} {
    set driver [[[$block findInst $next] findITerm A] getNet]
    set source [$driver getFirstOutput]
    if {$source eq "NULL" || ![string match ${tap}_delay* [[$source getInst] getName]]} {
      break
    }
    set stage [[$source getInst] getName]
    puts $handle [format "stage\t%s\t%s\t%.2f" $tap $stage [expr {[input_arrival $next] - [input_arrival $stage]}]]
    set next $stage
  }
}

# size trials
# a swap keeps the wires but drops the parasitics of the nets on the cell, so
# the wires are annotated again after each round of swaps. taps that share a
# driving net take their trials in different rounds.
proc annotate {} {
  read_spef $::work/extracted.$::corner.spef
}

foreach tap $taps {
  set inst [$block findInst $tap]
  set own($tap) [$inst getMaster]
  dict lappend sharing [[[$inst findITerm A] getNet] getName] $tap
}
set rounds {}
dict for {net members} $sharing {
  for {set i 0} {$i < [llength $members]} {incr i} {
    dict lappend rounds $i [lindex $members $i]
  }
}
foreach name $::env(TRUNK_MASTERS) {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "trunk balance: no master $name"
  }
  dict for {i members} $rounds {
    foreach tap $members {
      if {$master ne $own($tap)} {
        [$block findInst $tap] swapMaster $master
      }
    }
    annotate
    # each trial also times the taps on the same net, which its input pin loads
    foreach tap $members {
      set net [[[$block findInst $tap] findITerm A] getNet]
      puts $handle [format "trial\t%s\t%s\t%.2f" $tap $name [group_mean $tap]]
      foreach other [dict get $sharing [$net getName]] {
        if {$other ne $tap} {
          puts $handle [format "cross\t%s\t%s\t%s\t%.2f" $tap $name $other [group_mean $other]]
        }
      }
    }
    foreach tap $members {
      if {$master ne $own($tap)} {
        [$block findInst $tap] swapMaster $own($tap)
      }
    }
  }
}
annotate

# worst slack of the top
puts $handle [format "slack\tsetup\t%.2f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $handle [format "slack\thold\t%.2f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $handle
puts "trunk balance: [llength $taps] taps timed at the $corner corner"
