source $::env(FLOW_DIR)/setup.tcl
read_db $::env(STATUS_DB_IN)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load_timing.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set report_dir $out/reports/status
file mkdir $report_dir

# layers
set_routing_layers -signal ${layer_signal_min}-${layer_signal_max} -clock M4-${layer_signal_max}

# change list
set channel [open $::env(STATUS_CHANGES)]
if {[gets $channel] ne "kind,instance,master,pin,net,old_net,x_um,y_um"} {
  error "status apply: $::env(STATUS_CHANGES) does not start with the change list header"
}
set lines [lsearch -all -inline -not -exact [split [read $channel] "\n"] {}]
close $channel

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental

# cells and nets
set added {}
set aims [dict create]
set touched [dict create]
proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType SIGNAL
  }
  dict set ::touched $name $net
  return $net
}
foreach line $lines {
  set fields [split $line ,]
  if {[llength $fields] != 8} {
    error "status apply: change line not understood: $line"
  }
  lassign $fields kind instance master pin net_name old_name x y
  switch -- $kind {
    add {
      set lib_master [$db findMaster $master]
      if {$lib_master eq "NULL" || [$block findInst $instance] ne "NULL"} {
        error "status apply: no master $master, or $instance exists already"
      }
      set inst [odb::dbInst_create $block $lib_master $instance]
      lappend added $inst
      dict set aims $instance [list [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]]
    }
    connect {
      set iterm [[$block findInst $instance] findITerm $pin]
      $iterm connect [find_net $net_name]
    }
    reconnect {
      set iterm [[$block findInst $instance] findITerm $pin]
      set old_net [$iterm getNet]
      if {$old_net eq "NULL" || [$old_net getName] ne $old_name} {
        error "status apply: $instance/$pin is not on $old_name"
      }
      dict set touched $old_name $old_net
      $iterm disconnect
      $iterm connect [find_net $net_name]
    }
    default {
      error "status apply: change kind $kind unknown"
    }
  }
}
global_connect

# places on the fill
# each new cell takes the run of fillers in a row nearest to its aim point,
# and only the fillers under it go
set fill_runs [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  dict lappend fill_runs [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set row_of [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set row_of [$box yMin] $row
}

set removed_fill {}
foreach inst $added {
  lassign [dict get $aims [$inst getName]] aim_x aim_y
  set width [[$inst getMaster] getWidth]
  set best {}
  set best_cost {}
  dict for {y fillers} $fill_runs {
    set row_cost [expr {abs($y - $aim_y)}]
    if {$best_cost ne "" && $row_cost >= $best_cost} {
      continue
    }
    set fillers [lsort -integer -index 0 $fillers]
    set start {}
    set end {}
    foreach filler [concat $fillers [list {{} {} {}}]] {
      lassign $filler x_min x_max
      if {$start ne "" && $x_min eq $end} {
        set end $x_max
        continue
      }
      # a run ends: the point of it nearest the aim
      if {$start ne "" && $end - $start >= $width} {
        set x [expr {min(max($aim_x - $width / 2, $start), $end - $width)}]
        set row [dict get $row_of $y]
        set site_width [[$row getSite] getWidth]
        set origin [lindex [$row getOrigin] 0]
        set x [expr {$origin + (($x - $origin) / $site_width) * $site_width}]
        if {$x < $start} {
          incr x $site_width
        }
        if {$x + $width <= $end} {
          set cost [expr {$row_cost + abs($x + $width / 2 - $aim_x)}]
          if {$best_cost eq "" || $cost < $best_cost} {
            set best_cost $cost
            set best [list $x $y]
          }
        }
      }
      set start $x_min
      set end $x_max
    }
  }
  if {$best eq ""} {
    error "status apply: no run of fill takes [$inst getName]"
  }
  lassign $best x y
  set kept {}
  foreach filler [dict get $fill_runs $y] {
    lassign $filler x_min x_max filler_inst
    if {$x_max > $x && $x_min < $x + $width} {
      lappend removed_fill [list [$filler_inst getName] [[$filler_inst getMaster] getName] \
        [ord::dbu_to_microns $x_min] [ord::dbu_to_microns $y]]
      odb::dbInst_destroy $filler_inst
    } else {
      lappend kept $filler
    }
  }
  dict set fill_runs $y $kept
  $inst setOrient [[dict get $row_of $y] getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts "status apply: [$inst getName] ([[$inst getMaster] getName]) at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] um"
}
check_placement -verbose

# every released cell stays where it was
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] ne [list [$inst getLocation] [$inst getOrient]]} {
    puts "status apply: $name moved"
    incr moved
  }
}
if {$moved} {
  error "status apply: $moved released cells moved"
}

# wires of the nets whose pins changed
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
if {[info exists ::env(FLOW_STATUS_ROUTE_HOOK)] && $::env(FLOW_STATUS_ROUTE_HOOK) ne ""} {
  source $::env(FLOW_STATUS_ROUTE_HOOK)
}
global_route -end_incremental

set drc_file $report_dir/route_drc.rpt
detailed_route -output_drc $drc_file -bottom_routing_layer $layer_signal_min -top_routing_layer $layer_signal_max
set drc_count 0
if {[file exists $drc_file]} {
  set channel [open $drc_file]
  set drc_count [llength [regexp -all -inline -line {^\s*violation type} [read $channel]]]
  close $channel
}

# records
set channel [open $report_dir/fill_removed.txt w]
foreach entry $removed_fill {
  puts $channel [join $entry "\t"]
}
close $channel
set channel [open $report_dir/nets_rerouted.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $channel $name
}
close $channel
set channel [open $report_dir/cells_added.txt w]
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $channel [join [list [$inst getName] [[$inst getMaster] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$inst getOrient]] "\t"]
}
close $channel

write_db $out/6_eco.odb
puts "status apply: [llength $added] cells added, [llength $removed_fill] fillers removed, [dict size $touched] nets rerouted, $drc_count DRC violations"
if {$drc_count} {
  error "status apply: detailed routing left $drc_count violations, see $drc_file"
}
