source $::env(FLOW_DIR)/setup.tcl
read_db $::env(ECO_DB_IN)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load_timing.tcl

set block [ord::get_db_block]
set changes_file $::env(ECO_CHANGES)

# layers, as at routing
# the database does not hold the top's layer ranges of its nets, so they are
# given here and again for the new nets after the edits
set_routing_layers -signal ${layer_signal_min}-${layer_signal_max} -clock M4-${layer_signal_max}
proc net_layers {} {
  foreach hook {FLOW_PLACE_HOOK FLOW_CTS_HOOK} {
    if {[info exists ::env($hook)] && $::env($hook) ne ""} {
      uplevel #0 [list source $::env($hook)]
    }
  }
}
net_layers

# change list
set lines {}
if {$changes_file ne ""} {
  set channel [open $changes_file]
  set header [gets $channel]
  if {$header ne "kind,instance,master,pins,name,x_um,y_um,note"} {
    error "eco apply: $changes_file does not start with the change list header"
  }
  set lines [lsearch -all -inline -not -exact [split [read $channel] "\n"] {}]
  close $channel
}

set counts [dict create size 0 vt 0 hold 0 buffer 0 left 0]
set rewired_count 0
set drc_count 0
if {[llength $lines]} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  global_route -start_incremental

  # edits
  # cells swap in place first, then the inserted cells go in, each by name,
  # since insert_buffer without -buffer_name and -net_name crashes
  set swapped [dict create]
  foreach line $lines {
    set fields [split $line ,]
    if {[llength $fields] != 8} {
      error "eco apply: change line not understood: $line"
    }
    lassign $fields kind instance master pins name x y note
    switch -- $kind {
      size - vt {
        set inst [$block findInst $instance]
        set new_master [[ord::get_db] findMaster $master]
        if {$inst eq "NULL" || $new_master eq "NULL"} {
          error "eco apply: no instance $instance or no master $master"
        }
        set kept [$inst isDoNotTouch]
        if {$kept && $kind ne "vt"} {
          puts "eco apply: $instance is dont_touch, left as it is"
          dict incr counts left
          continue
        }
        # a vt swap keeps the footprint and the wires, so a dont_touch repeater
        # of the wraps may take one
        set old_master [[$inst getMaster] getName]
        $inst setDoNotTouch 0
        if {![$inst swapMaster $new_master]} {
          error "eco apply: $instance does not take $master"
        }
        $inst setDoNotTouch $kept
        dict set swapped $instance [list $old_master [$inst getLocation]]
      }
      hold - buffer {
        insert_buffer -buffer_cell $master -load_pins [get_pins [split $pins " "]] -location [list $x $y] \
          -buffer_name $name -net_name ${name}net
      }
      default {
        error "eco apply: change kind $kind unknown"
      }
    }
    dict incr counts $kind
  }
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend added $inst
    }
  }

  # room for the new and resized cells
  source $::env(FLOW_DIR)/decap.tcl
  clear_decap [concat [lmap inst $added {$inst getName}] [dict keys $swapped]] 1.0

  # placement
  # every cell that was not changed is locked, so that only new and resized
  # cells move
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $swapped [$inst getName]] && [lsearch -exact $added $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if {[llength [$block getRegions]]} {
    source $::env(FLOW_DIR)/top_repair.tcl
    join_regions
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # wires of the nets whose pins changed or moved
  set rewired [dict create]
  set touched $added
  dict for {name entry} $swapped {
    lassign $entry old_master old_location
    set inst [$block findInst $name]
    regsub {_(R|L|SL)$} $old_master {} old_base
    regsub {_(R|L|SL)$} [[$inst getMaster] getName] {} new_base
    if {$old_base ne $new_base || [$inst getLocation] ne $old_location} {
      lappend touched $inst
    }
  }
  foreach inst $touched {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set rewired [$net getName] $net
      }
    }
  }
  dict for {name net} $rewired {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set rewired_count [dict size $rewired]
  net_layers
  global_route -end_incremental

  # detailed route
  # on a routed block the router can stop at a pin it finds no access to, on
  # a net that was not touched. the wires of every net next to the edits then
  # go too, and the route runs once more.
  set drc_file $::env(ECO_DRC)
  set route [list detailed_route -output_drc $drc_file \
    -bottom_routing_layer $layer_signal_min -top_routing_layer $layer_signal_max]
  if {[catch {{*}$route} message]} {
    puts "eco apply: detailed route stopped ($message), rerouting the neighbours of the edits"
    set reach [ord::microns_to_dbu 5.0]
    foreach inst $touched {
      set box [$inst getBBox]
      foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {[$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach
            || [$other_box yMax] < [$box yMin] - $reach || [$other_box yMin] > [$box yMax] + $reach} {
          continue
        }
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
          }
        }
      }
    }
    {*}$route
  }
  set drc_count 0
  if {[file exists $drc_file]} {
    set channel [open $drc_file]
    set drc_count [llength [regexp -all -inline -line {^\s*violation type} [read $channel]]]
    close $channel
  }
}

# outputs
if {[info exists ::env(ECO_DB_OUT)]} {
  write_db $::env(ECO_DB_OUT)
}
write_def $::env(ECO_DEF_OUT)

# the DEF carries no dont_touch, so the report gets it from this list
set channel [open $::env(ECO_DONT_TOUCH) w]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $channel "instance\t[$inst getName]"
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $channel "net\t[$net getName]"
  }
}
close $channel

set channel [open $::env(ECO_SUMMARY) w]
dict for {kind number} $counts {
  puts $channel "$kind\t$number"
}
puts $channel "rewired\t$rewired_count"
puts $channel "drc\t$drc_count"
close $channel
puts "eco apply: [join [lmap {kind number} $counts {format "%d %s" $number $kind}] {, }]; $rewired_count nets rewired, $drc_count DRC violations"
