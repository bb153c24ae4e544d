source $::env(FLOW_DIR)/setup.tcl
read_db $out/4_place.odb
source $::env(FLOW_DIR)/load_timing.tcl
source $out/outline.tcl
source $::env(FLOW_DIR)/top_repair.tcl
source $::env(FLOW_DIR)/top_clock.tcl

set block [ord::get_db_block]
file mkdir $out/reports

# clock wires
# the trunk and the leaves are routed on M4 to M7 and priced at the layer
# table's per-length clock RC, vias included
set_routing_layers -signal ${layer_signal_min}-${layer_signal_max} -clock M4-${layer_signal_max}
source $::env(FLOW_ESTIMATE_HOOK)
estimate_parasitics -placement

proc microns {value} {
  return [ord::microns_to_dbu $value]
}

proc centre {iterm} {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
}

proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [microns $x] [microns $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  # the net takes a name of its own, since a netlist reader refuses a net and a
  # cell of one name
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# partition clock pins
set pin_x {}
foreach name $block_instances {
  lassign [centre [[$block findInst $name] findITerm clk]] x y
  lappend pin_x $x
}
proc pin_mean {first last} {
  set xs [lrange $::pin_x $first $last]
  return [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
}

# trunk
# a binary tree along the channel, so every partition pin lies the same
# length of wire and the same number of stages from the root: centre, then
# quarters, then pairs, then one tap under each pin. the root leg from the
# left edge runs to the centre first, so the far partitions are not late.
set channel_top [expr {$outline_block_y_um - $block_halo}]
set trunk_y [expr {($outline_core_margin_um + $channel_top) / 2}]
set tap_y [expr {$channel_top - 1.0}]
set trunk_cell BUFx16f_ASAP7_75t_L
set clock_net [[$block findBTerm clk] getNet]
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}

set middle [pin_mean 0 7]
set root_net [clock_buffer clk_trunk_root $trunk_cell [expr {$outline_core_margin_um + 1.0}] $trunk_y $clock_net]
set leg [clock_buffer clk_trunk_leg1 $trunk_cell [expr {$middle / 3}] $trunk_y $root_net]
set leg [clock_buffer clk_trunk_leg2 $trunk_cell [expr {2 * $middle / 3}] $trunk_y $leg]
set centre_net [clock_buffer clk_trunk_centre $trunk_cell $middle $trunk_y $leg]

for {set half 0} {$half < 2} {incr half} {
  set first [expr {4 * $half}]
  set quarter($half) [clock_buffer clk_trunk_quarter$half $trunk_cell [pin_mean $first [expr {$first + 3}]] $trunk_y $centre_net]
  for {set pair [expr {2 * $half}]} {$pair < 2 * $half + 2} {incr pair} {
    set left [expr {2 * $pair}]
    set pair_net($pair) [clock_buffer clk_trunk_pair$pair $trunk_cell [pin_mean $left [expr {$left + 1}]] $trunk_y $quarter($half)]
    foreach p [list $left [expr {$left + 1}]] {
      set tap($p) [clock_buffer clk_tap_part$p $trunk_cell [lindex $pin_x $p] $tap_y $pair_net($pair)]
      set tap(local$p) [clock_buffer clk_tap_local$p $trunk_cell [expr {[lindex $pin_x $p] - 6.0}] $trunk_y \
        $pair_net($pair)]
    }
  }
}

# hub branch
# the hub has a branch of its own, a centre, a quarter and a pair beside
# those of the first partitions, so that each buffer of the partitions' trunk
# drives the same loads and every partition pin keeps one delay at both
# corners. sharing the centre's net, the hub's quarter made the first four
# partitions 25 ps later than the others once routed. its clock gates take their tap from the branch's quarter, two
# stages ahead of the free registers, because the gates and the trees behind
# them take that much longer. each tap is given its delay once the trees below
# them are built.
set hub_right [expr {[lindex $block_x 0] - $block_halo}]
set hub_x [expr {($outline_core_margin_um + $hub_right) / 2}]
set hub_y [expr {$outline_core_margin_um + $outline_core_height_um / 2}]
set hub_centre [clock_buffer clk_trunk_hub_centre $trunk_cell [expr {$middle - 2.0}] $trunk_y $leg]
set hub_quarter [clock_buffer clk_trunk_hub_quarter $trunk_cell [expr {[pin_mean 0 3] - 2.0}] $trunk_y $hub_centre]
set hub_pair [clock_buffer clk_trunk_hub_pair $trunk_cell [expr {[pin_mean 0 1] - 2.0}] $trunk_y $hub_quarter]
set hub_feed [clock_buffer clk_trunk_hub $trunk_cell $hub_x $trunk_y $hub_pair]
set tap(hub) [clock_buffer clk_tap_hub $trunk_cell $hub_x $hub_y $hub_feed]
set tap(hub_gates) [clock_buffer clk_tap_hub_gates $trunk_cell $hub_x [expr {$hub_y + 20.0}] $hub_quarter]

# the root, the hub's feed and its taps stand inside the hub's fence, and
# legalization would push them out of it into the channel unless they join
# the hub's group
join_regions

# sinks onto the taps
# each partition pin has a tap of its own, so that all eight stand the same
# stages from the root whatever the registers around them. the hub takes every
# sink left of the first partition, and the stations, hops and the input wrap
# register go to the local tap of the nearest partition pin.
foreach iterm $sinks {
  set inst [$iterm getInst]
  set group [lsearch -exact $block_instances [$inst getName]]
  if {$group < 0} {
    lassign [centre $iterm] x y
    if {$x < $hub_right && [string match ICG* [[$inst getMaster] getName]]} {
      set group hub_gates
    } elseif {$x < $hub_right} {
      set group hub
    } else {
      set nearest {}
      foreach px $pin_x {
        lappend nearest [expr {abs($px - $x)}]
      }
      set group local[lsearch -exact $nearest [tcl::mathfunc::min {*}$nearest]]
    }
  }
  $iterm disconnect
  $iterm connect $tap($group)
  dict incr group_sinks $group
}
dict for {group count} $group_sinks {
  puts "cts: tap $group drives $count clock pins"
}

# leaf trees
# the tree builder works below the taps, on the apb clock and behind every
# clock gate. a gated net left off the list gets no buffers at all, and its
# registers then see edges of 300 to 400 ps.
set tree_nets {}
foreach group [array names tap] {
  if {![string is integer $group]} {
    lappend tree_nets [$tap($group) getName]
  }
}
lappend tree_nets [[[$block findBTerm apb_pclk] getNet] getName]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}

# the tree builder keeps its buffers out of every fence, even as a guide. with
# the hub fenced, its leaf buffers stood in the channel under u_part0 and drove
# wires up to 100 um into the hub, with edges of up to 186 ps. the hub's fence
# is therefore taken off while the trees are built and set up again after,
# with the buffers that landed in it as members
set hub_region [$block findRegion hub]
set hub_group [$block findGroup hub]
set hub_members [$hub_group getInsts]
set hub_box [lindex [$hub_region getBoundaries] 0]
set hub_bounds [list [$hub_box xMin] [$hub_box yMin] [$hub_box xMax] [$hub_box yMax]]
foreach inst $hub_members {
  $hub_group removeInst $inst
}
odb::dbGroup_destroy $hub_group
odb::dbRegion_destroy $hub_region

set_cts_config -root_buf BUFx24_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -clk_nets $tree_nets -max_skew 20 -max_sink_slew 55 -apply_ndr none

set hub_region [odb::dbRegion_create $block hub]
$hub_region setRegionType INCLUSIVE
odb::dbBox_create $hub_region {*}$hub_bounds
set hub_group [odb::dbGroup_create $hub_region hub]
foreach inst $hub_members {
  $hub_group addInst $inst
}
join_regions

# register clock pins below a net of the tree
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
      lappend found [get_pins [string map {[ \\[ ] \\]} "[$inst getName]/[[$iterm getMTerm] getName]"]]
    }
  }
  return $found
}

proc tap_mean {name {corner slow}} {
  set values {}
  foreach pin [clock_sinks [[[[ord::get_db_block] findInst $name] findITerm Y] getNet]] {
    set latency [arrival $pin $corner]
    if {[lsearch -exact $::block_instances [get_full_name [get_cells -of_objects $pin]]] >= 0} {
      set latency [expr {$latency + $::inside_latency($corner)}]
    }
    lappend values $latency
  }
  return [mean $values]
}

# branch delay
# a tap whose registers come early gets stages of delay in front of it until
# they meet the target at the slow corner: the partitions the latest of them,
# then the hub, its clock gates and the local taps the partitions' mean, so
# that every register of the core clock sits at one insertion delay. the fast
# corner is timed in a session of its own by the trunk report.
proc delay_branch {tap target} {
  set block [ord::get_db_block]
  set inst [$block findInst $tap]
  lassign [centre [$inst findITerm A]] x y
  set stages 0
  set error [expr {abs([tap_mean $tap] - $target)}]
  while {$stages < 16} {
    set tap_input [$inst findITerm A]
    set feed [$tap_input getNet]
    global_route -start_incremental
    $tap_input disconnect
    set stage [expr {$stages + 1}]
    set stage_net [clock_buffer ${tap}_delay$stage BUFx2_ASAP7_75t_L $x [expr {$y - 0.54 * $stage}] $feed]
    $tap_input connect $stage_net
    global_route -end_incremental
    estimate_parasitics -global_routing
    set next_error [expr {abs([tap_mean $tap] - $target)}]
    if {$next_error >= $error} {
      # the stage made it worse, so it comes out again
      global_route -start_incremental
      $tap_input disconnect
      $tap_input connect $feed
      odb::dbInst_destroy [$block findInst ${tap}_delay$stage]
      odb::dbNet_destroy $stage_net
      global_route -end_incremental
      estimate_parasitics -global_routing
      break
    }
    set stages $stage
    set error $next_error
  }
  puts [format "cts: %s has %d delay stages, mean %.1f ps against %.1f ps" $tap $stages [tap_mean $tap] $target]
}

# the trunk's long wires are timed on global routes, which placement's
# estimates put some 50 ps late at the partition pins and 30 ps late at the
# hub
global_route -allow_congestion
estimate_parasitics -global_routing
set latest [tap_mean clk_tap_hub_gates]
foreach p {0 1 2 3 4 5 6 7} {
  set latest [expr {max($latest, [tap_mean clk_tap_part$p])}]
}
foreach p {0 1 2 3 4 5 6 7} {
  delay_branch clk_tap_part$p $latest
}
set target [partition_mean [group_latencies]]
foreach name {clk_tap_hub_gates clk_tap_hub} {
  delay_branch $name $target
}
foreach p {0 1 2 3 4 5 6 7} {
  delay_branch clk_tap_local$p $target
}
set_dont_touch [get_cells clk_t*]
global_connect
join_regions
detailed_placement
estimate_placement_parasitics

latency_table $out/reports/5_cts_latency_tree.rpt

# constraints behind the tree
# port budgets count from the mean register arrival, which exists only now
set ::clock_tree_built 1
read_sdc $sdc
set scan_enable [get_ports scan_en]

# sample valid
# the tree that placement built behind its port buffer stays, and its nets
# move up to their layers. rebuilt behind that buffer, it missed setup by
# 180 to 250 ps in trials.
if {[info exists ::env(FLOW_CTS_HOOK)] && $::env(FLOW_CTS_HOOK) ne ""} {
  source $::env(FLOW_CTS_HOOK)
}

# repeaters across the strip
# the wraps run 360 to 725 um along the channel in one cycle. repair strung
# up to 20 weak repeaters on each bit, 35 ps a stage, and the read wrap took
# 690 ps pin to pin. each wrap bit is rebuilt as a chain of BUFx12f at most
# 90 um apart, which took the routed read wrap to 454 ps, and the chain is
# kept from repair. the broadcasts of offset, weights and
# reset fan out to every partition: their repeaters become BUFx6f and are kept.
proc repeaters_into {iterm} {
  set found {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    lappend found $inst
    set net [[$inst findITerm A] getNet]
  }
  return $found
}

proc chain_repeater {name x y sink} {
  set block [ord::get_db_block]
  set input_net [$sink getNet]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] $name]
  $inst setLocation [microns $x] [microns $y]
  $inst setPlacementStatus PLACED
  set output_net [odb::dbNet_create $block ${name}_out]
  $sink disconnect
  $sink connect $output_net
  [$inst findITerm Y] connect $output_net
  [$inst findITerm A] connect $input_net
  return [$inst findITerm A]
}

set chain_sinks {}
foreach {name pattern} {u_part7 rdx_in_data* u_part0 ovl_in_*} {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend chain_sinks $iterm
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match u_ovl_wrap.* [$inst getName]] && [$inst findITerm D] ne "NULL"} {
    lappend chain_sinks [$inst findITerm D]
  }
}

set repeater_pitch 90.0
set chain_count 0
set repeater_count 0
foreach sink $chain_sinks {
  set old [repeaters_into $sink]
  set ys [lmap inst $old {lindex [$inst getLocation] 1}]
  if {[llength $old] > 0} {
    remove_buffers {*}[lmap inst $old {$inst getName}]
  }
  set row_y $trunk_y
  if {[llength $ys] > 0} {
    set row_y [ord::dbu_to_microns [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]]
  }
  lassign [centre [[$sink getNet] getFirstOutput]] source_x source_y
  lassign [centre $sink] sink_x sink_y
  # the first repeater stands half a pitch from the source, whose driver inside
  # the partition is weaker, and the rest share the span evenly
  set direction [expr {$sink_x > $source_x ? 1.0 : -1.0}]
  set first_x [expr {$source_x + $direction * $repeater_pitch / 2}]
  set stages [expr {int(ceil(abs($sink_x - $first_x) / $repeater_pitch))}]
  if {abs($sink_x - $source_x) < $repeater_pitch} {
    error "cts: wrap bit into [[$sink getInst] getName] spans less than one repeater pitch"
  }
  set load $sink
  for {set k [expr {$stages - 1}]} {$k >= 0} {incr k -1} {
    set x [expr {$first_x + ($sink_x - $first_x) * $k / double($stages)}]
    set load [chain_repeater wrap_repeater_$repeater_count $x $row_y $load]
    incr repeater_count
  }
  incr chain_count
}
global_connect

# the chains' nets and repeaters are kept from here on
foreach sink $chain_sinks {
  [$sink getNet] setDoNotTouch 1
  foreach inst [repeaters_into $sink] {
    [[$inst findITerm A] getNet] setDoNotTouch 1
    $inst setDoNotTouch 1
  }
}
puts "cts: $chain_count wrap bits rebuilt with $repeater_count BUFx12f repeaters"

set broadcast_sinks {}
foreach name $block_instances {
  foreach iterm [[$block findInst $name] getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[string match offset* $pin] || [string match det_gain* $pin] || $pin eq "rst_n"} {
      lappend broadcast_sinks $iterm
    }
  }
}
set repeater [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set broadcast_repeaters {}
foreach iterm $broadcast_sinks {
  foreach inst [repeaters_into $iterm] {
    $inst swapMaster $repeater
    lappend broadcast_repeaters [$inst getName]
  }
}
set broadcast_repeaters [lsort -unique $broadcast_repeaters]
set_dont_touch [get_cells $broadcast_repeaters]
puts "cts: [llength $broadcast_repeaters] broadcast repeaters into [llength $broadcast_sinks] pins made BUFx6f"
join_regions
detailed_placement

# repair
estimate_placement_parasitics
repair_design
join_regions
detailed_placement

set_case_analysis 0 $scan_enable
estimate_placement_parasitics
repair_timing -setup -skip_pin_swap -setup_margin $stage_margin($level,cts,setup)
join_regions
detailed_placement

# hold
# the top's hold repair waits for extracted wires after the trunk stage,
# because that stage moves clock arrivals by up to about 10 ps
unset_case_analysis $scan_enable
estimate_placement_parasitics
repair_design
join_regions
detailed_placement
check_placement -verbose

write_db $out/5_cts.odb

# reports
estimate_placement_parasitics
latency_table $out/reports/5_cts_latency.rpt
report_clock_skew -setup -corner slow -include_internal_latency > $out/reports/5_cts_skew.rpt
report_clock_skew -hold -corner fast -include_internal_latency >> $out/reports/5_cts_skew.rpt
report_clock_latency -include_internal_latency >> $out/reports/5_cts_skew.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded > $out/reports/5_cts_hold.rpt
report_worst_slack -min > $out/reports/5_cts_summary.rpt
report_tns -min >> $out/reports/5_cts_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out/reports/5_cts_summary.rpt
set_case_analysis 0 $scan_enable
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded > $out/reports/5_cts_setup.rpt
report_worst_slack -max >> $out/reports/5_cts_summary.rpt
report_tns -max >> $out/reports/5_cts_summary.rpt
report_design_area >> $out/reports/5_cts_summary.rpt

wrap_report $out/reports/5_cts_summary.rpt
