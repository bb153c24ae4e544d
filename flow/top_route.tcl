source $::env(FLOW_DIR)/setup.tcl
read_db $out/5_cts.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load_timing.tcl
source $::env(FLOW_DIR)/top_repair.tcl

set block [ord::get_db_block]
set scan_enable [get_ports scan_en]

# layers
# the clock keeps to M4 and above, and M8 and M9
# carry only the supply. the nets' own ranges are given again, since the
# database does not hold them.
set_routing_layers -signal ${layer_signal_min}-${layer_signal_max} -clock M4-${layer_signal_max}
foreach hook {FLOW_PLACE_HOOK FLOW_CTS_HOOK} {
  if {[info exists ::env($hook)] && $::env($hook) ne ""} {
    source $::env($hook)
  }
}

# channel nets
# repair strings the hub's broadcasts and other long nets along the
# horizontal channel under the partitions, on M2 and M4. how closely the
# router packs them there decides their capacitance: on two builds of one
# floorplan the next track beside them was taken along 24% and 7% of their
# M2 wire (38% and 14% on M4), and their capacitance per micron differed by
# 13%, more than any one layer table can follow. at twice the spacing the
# next track stays empty in every build. the wrap chains keep their own
# rule-free wires on M6, and nets that reach a partition's side or top stay
# as they are.
proc channel_nets {min_span_um} {
  set block [ord::get_db_block]
  set channel_top {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set y [[$inst getBBox] yMin]
      if {$channel_top eq {} || $y < $channel_top} {
        set channel_top $y
      }
    }
  }
  if {$channel_top eq {}} {
    error "route: no partition found to bound the channel"
  }
  # pins on the partitions' lower edge count as the channel's
  set edge [ord::microns_to_dbu 1.0]
  set chosen {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]} {
      continue
    }
    set xs {}
    set inside 1
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [$box yMin]
      }
      if {$y > $channel_top + $edge} {
        set inside 0
        break
      }
      lappend xs $x
    }
    if {!$inside} {
      continue
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      if {[$box yMin] > $channel_top + $edge} {
        set inside 0
        break
      }
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    if {!$inside || [llength $xs] < 2} {
      continue
    }
    set xs [lsort -integer $xs]
    if {[lindex $xs end] - [lindex $xs 0] >= [ord::microns_to_dbu $min_span_um]} {
      lappend chosen $net
    }
  }
  return $chosen
}

# the rule goes on again before the second global route, for the nets that
# repair adds in between
proc space_channel_nets {} {
  set rule [[ord::get_db_block] findNonDefaultRule channel_spacing]
  set added 0
  set nets [channel_nets 20.0]
  foreach net $nets {
    if {[$net getNonDefaultRule] eq "NULL"} {
      $net setNonDefaultRule $rule
      incr added
    }
  }
  puts "route: [llength $nets] channel nets of 20 um span or more at twice the spacing, $added new"
}
create_ndr -name channel_spacing \
  -spacing [list ${layer_signal_min}:${layer_signal_max} *2] \
  -width [list ${layer_signal_min}:${layer_signal_max} *1]
space_channel_nets

# global route
global_route -guide_file $out/reports/6_route.guide -congestion_report_file $out/reports/6_route_congestion.rpt
estimate_parasitics -global_routing
read_sdc $sdc

# repair on global routes
# slew and capacitance repair waits for extracted wires: global routes lead
# the top's nets round the partitions, and on them repair took some 1,400 nets
# for long wires and added over 5,000 buffers to a full channel. hold repair
# waits for the trunk stage.
set_case_analysis 0 $scan_enable
repair_timing -setup -skip_pin_swap -setup_margin $stage_margin($level,global_route,setup)
unset_case_analysis $scan_enable

# sample valid tree
# the side taps of the valid's fan-out came out as BUFx3 at 29 ps a stage,
# against 17 ps for a BUFx6f, and the farthest partition missed setup by
# 1.5 ps in sign-off. every buffer of the tree becomes at least a BUFx6f of
# its own threshold voltage
set valid_nets [list [[$block findBTerm smp_in_valid] getNet]]
set valid_swaps 0
for {set i 0} {$i < [llength $valid_nets]} {incr i} {
  foreach iterm [[lindex $valid_nets $i] getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal] || ![string match BUF* $master]} {
      continue
    }
    lappend valid_nets [[$inst findITerm Y] getNet]
    if {![$inst isDoNotTouch] && [regexp {^BUFx(2|3|4)_ASAP7_75t_(\w+)$} $master -> size vt]} {
      $inst swapMaster [[ord::get_db] findMaster BUFx6f_ASAP7_75t_$vt]
      incr valid_swaps
    }
  }
}
puts "route: $valid_swaps buffers of the sample valid tree made BUFx6f"

join_regions
detailed_placement
check_placement -verbose

source $::env(FLOW_DIR)/decap.tcl
place_decap
space_channel_nets
global_route -guide_file $out/reports/6_route.guide -congestion_report_file $out/reports/6_route_congestion.rpt

# detailed route
detailed_route -output_drc $out/reports/6_route_drc.rpt \
  -bottom_routing_layer $layer_signal_min -top_routing_layer $layer_signal_max

write_db $out/6_route.odb
