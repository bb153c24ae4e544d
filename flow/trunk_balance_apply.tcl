source $::env(FLOW_DIR)/setup.tcl
read_db $::env(TRUNK_DB_IN)
source $::env(FLOW_DIR)/top_repair.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# layers, as at routing
set_routing_layers -signal ${layer_signal_min}-${layer_signal_max} -clock M4-${layer_signal_max}
foreach hook {FLOW_PLACE_HOOK FLOW_CTS_HOOK} {
  if {[info exists ::env($hook)] && $::env($hook) ne ""} {
    source $::env($hook)
  }
}

# change list
set changes {}
if {$::env(TRUNK_CHANGES) ne ""} {
  set channel [open $::env(TRUNK_CHANGES)]
  if {[gets $channel] ne "kind,tap,master"} {
    error "trunk balance: $::env(TRUNK_CHANGES) does not start with the change list header"
  }
  foreach line [split [read $channel] "\n"] {
    if {$line ne ""} {
      lappend changes [split $line ,]
    }
  }
  close $channel
}

proc microns {value} {
  return [ord::microns_to_dbu $value]
}

proc last_stage {tap} {
  set source [[[[[ord::get_db_block] findInst $tap] findITerm A] getNet] getFirstOutput]
  if {$source ne "NULL" && [string match ${tap}_delay* [[$source getInst] getName]]} {
    return [$source getInst]
  }
  return NULL
}

set counts [dict create size 0 add 0 remove 0 decap 0]
set summary {}
if {[llength $changes]} {
  global_route -start_incremental
  set moved {}
  set flavored {}
  set rewired [dict create]

  # edits
  # the taps and their stages are dont_touch from the clock tree on, which is
  # lifted for the edit of each and put back
  foreach change $changes {
    lassign $change kind tap master
    set inst [$block findInst $tap]
    if {$inst eq "NULL"} {
      error "trunk balance: no tap $tap"
    }
    switch -- $kind {
      size {
        set new_master [$db findMaster $master]
        if {$new_master eq "NULL"} {
          error "trunk balance: no master $master"
        }
        set old_master [[$inst getMaster] getName]
        $inst setDoNotTouch 0
        if {![$inst swapMaster $new_master]} {
          error "trunk balance: $tap does not take $master"
        }
        $inst setDoNotTouch 1
        # a flavor of the same size keeps the pins and stays in place. the
        # router still takes off the wires of its nets and routes
        # them again from what is left, so they count as routed.
        regsub {_(R|L|SL)$} $old_master {} old_base
        regsub {_(R|L|SL)$} $master {} new_base
        if {$old_base ne $new_base} {
          lappend moved $inst
        } else {
          foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
              lappend flavored [$net getName]
            }
          }
        }
      }
      add {
        set stages [regexp -all -inline "${tap}_delay(\\d+)" [lmap other [$block getInsts] {$other getName}]]
        set number 1
        foreach {match n} $stages {
          set number [expr {max($number, $n + 1)}]
        }
        set name ${tap}_delay$number
        set tap_input [$inst findITerm A]
        set feed [$tap_input getNet]
        set box [$tap_input getBBox]
        set stage [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] $name]
        $stage setLocation [$box xCenter] [expr {[[$inst getBBox] yMin] - [microns 0.54]}]
        $stage setPlacementStatus PLACED
        $inst setDoNotTouch 0
        $tap_input disconnect
        [$stage findITerm A] connect $feed
        set output [odb::dbNet_create $block ${name}_out]
        $output setSigType CLOCK
        [$stage findITerm Y] connect $output
        $tap_input connect $output
        $inst setDoNotTouch 1
        $stage setDoNotTouch 1
        lappend moved $stage
      }
      remove {
        set stage [last_stage $tap]
        if {$stage eq "NULL"} {
          error "trunk balance: $tap has no delay stage to remove"
        }
        set feed [[$stage findITerm A] getNet]
        set output [[$stage findITerm Y] getNet]
        set tap_input [$inst findITerm A]
        $inst setDoNotTouch 0
        $stage setDoNotTouch 0
        $tap_input disconnect
        odb::dbInst_destroy $stage
        odb::dbNet_destroy $output
        $tap_input connect $feed
        $inst setDoNotTouch 1
        dict set rewired [$feed getName] $feed
      }
      default {
        error "trunk balance: change kind $kind unknown"
      }
    }
    dict incr counts $kind
    lappend summary "$kind $tap $master"
  }

  # room for new and wider cells
  # the route stage fills the gaps with decap cells and one-site fillers, so
  # those under a new or resized cell, or within one cell width beside it, are
  # removed before it is legalized
  foreach inst $moved {
    set box [$inst getBBox]
    set reach [$box dx]
    foreach other [$block getInsts] {
      if {![string match DECAP* [[$other getMaster] getName]] && ![string match FILLER* [[$other getMaster] getName]]} {
        continue
      }
      set other_box [$other getBBox]
      if {[$other_box xMax] <= [$box xMin] - $reach || [$other_box xMin] >= [$box xMax] + $reach
          || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
        continue
      }
      puts "trunk balance: decap [$other getName] removed beside [$inst getName]"
      odb::dbInst_destroy $other
      dict incr counts decap
    }
  }

  # placement
  # every cell that was not changed is locked, so that only the new and
  # resized cells move
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moved $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if {[llength [$block getRegions]]} {
    join_regions
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # wires of the nets whose pins changed
  foreach inst $moved {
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
  set ::routed [concat [dict keys $rewired] $flavored]
  source $::env(FLOW_TRUNK_HOOK)
  global_route -end_incremental

  # detailed route
  # where the router stops at a pin that it finds no access to, the wires of
  # every net beside the edits go too, and the route runs once more
  set route [list detailed_route -output_drc $::env(TRUNK_DRC) \
    -bottom_routing_layer $layer_signal_min -top_routing_layer $layer_signal_max]
  if {[catch {{*}$route} message]} {
    puts "trunk balance: detailed route stopped ($message), rerouting the neighbours of the edits"
    set reach [microns 5.0]
    foreach inst $moved {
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
            lappend ::routed [$net getName]
          }
        }
      }
    }
    {*}$route
  }

  # where markers are left, the wires of the nets that they name go and the
  # route runs again, at most twice: a wrap net beside u_part7's edge, moved by
  # the router from outside the edits, once kept a short on M6 against the
  # partition and the whole pass was dropped
  for {set retry 1} {$retry <= 2} {incr retry} {
    set marked {}
    if {[file exists $::env(TRUNK_DRC)]} {
      set channel [open $::env(TRUNK_DRC)]
      foreach {match name} [regexp -all -inline {net:(\S+)} [read $channel]] {
        lappend marked $name
      }
      close $channel
    }
    set marked [lsort -unique $marked]
    if {![llength $marked]} {
      break
    }
    puts "trunk balance: route retry $retry, rerouting [llength $marked] nets named by markers: [join $marked { }]"
    global_route -start_incremental
    foreach name $marked {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "trunk balance: marker names net $name, which the block does not hold"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend ::routed $name
    }
    global_route -end_incremental
    # the router may write no report where it leaves no marker
    file delete $::env(TRUNK_DRC)
    {*}$route
  }
}

set drc_count 0
if {[file exists $::env(TRUNK_DRC)]} {
  set channel [open $::env(TRUNK_DRC)]
  set drc_count [llength [regexp -all -inline -line {^\s*violation type} [read $channel]]]
  close $channel
}

# outputs
if {[info exists ::env(TRUNK_DB_OUT)]} {
  write_db $::env(TRUNK_DB_OUT)
}
write_def $::env(TRUNK_DEF_OUT)

set channel [open $::env(TRUNK_SUMMARY) w]
dict for {kind number} $counts {
  puts $channel "count\t$kind\t$number"
}
puts $channel "count\tdrc\t$drc_count"
if {[info exists ::routed]} {
  foreach name [lsort -unique $::routed] {
    puts $channel "routed\t$name"
  }
}
close $channel
puts "trunk balance: [join [lmap {kind number} $counts {format "%d %s" $number $kind}] {, }]; $drc_count DRC markers"
