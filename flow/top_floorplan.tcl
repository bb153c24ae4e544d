source $::env(FLOW_DIR)/setup.tcl
source $out/outline.tcl

read_verilog $out/synth.v
link_design $level

set block [ord::get_db_block]
set margin $outline_core_margin_um
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $outline_core_width_um}]
set core_y1 [expr {$margin + $outline_core_height_um}]
set die_x1 $outline_die_width_um
set die_y1 $outline_die_height_um

# outline
initialize_floorplan -site $tech_site \
  -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $tech_tracks
source $::env(FLOW_DIR)/load_timing.tcl

# partitions
# one row from left to right in lane order, all R0, on the grid of rows and
# M4/M5 tracks that the outline chose, so their pins sit on the top's tracks:
# flow/top_placement.py took the places from the outline, and placed the pins
# too, applied after the band rows
source $::env(FLOW_DIR)/apply_placement.tcl
lassign [read_placement $out/placement.txt] placed_macros placed_pins
set parts [apply_macros $placed_macros $block_master]

proc microns {value} {
  return [ord::microns_to_dbu $value]
}

# partition halos
foreach name $parts {
  set box [[$block findInst $name] getBBox]
  set halo [microns $block_halo]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# groups
# registers and clock gates join the group of their instance name. the
# synthesized logic has lost its hierarchy, so a gate joins a group when
# every register and port in its fan-out cone belongs to that group alone.
set group_patterns {u_hub.* hub u_ovl_wrap.* input_wrap}
for {set p 0} {$p < 8} {incr p} {
  lappend group_patterns u_station$p.* station$p
}
for {set p 0} {$p < 7} {incr p} {
  lappend group_patterns u_rdx_hop$p.* hop$p
}

proc named_group {name} {
  foreach {pattern group} $::group_patterns {
    if {[string match $pattern $name]} {
      return $group
    }
  }
  return ""
}

proc port_group {name} {
  if {[string match apb_* $name] || [string match loop_* $name]} {
    return hub
  }
  return top
}

proc cone_groups {inst} {
  global cone
  set name [$inst getName]
  if {[info exists cone($name)]} {
    return $cone($name)
  }
  set groups {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      lappend groups [port_group [$bterm getName]]
    }
    foreach sink [$net getITerms] {
      if {[$sink isOutputSignal]} {
        continue
      }
      set load [$sink getInst]
      set group [named_group [$load getName]]
      if {$group ne ""} {
        lappend groups $group
      } elseif {[[$load getMaster] isBlock]} {
        lappend groups top
      } else {
        lappend groups {*}[cone_groups $load]
      }
    }
  }
  set cone($name) [lsort -unique $groups]
  return $cone($name)
}

set members [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set group [named_group [$inst getName]]
  if {$group eq ""} {
    set groups [cone_groups $inst]
    if {[llength $groups] == 1 && $groups ne "top"} {
      set group $groups
    }
  }
  if {$group ne ""} {
    dict lappend members $group $inst
  }
}

# area of a group once placed, with scan twins for the flops
proc placed_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    if {[regexp {^DFFHQN(x[123]_ASAP7_75t_\w+)$} [$master getName] -> suffix]} {
      set master [[ord::get_db] findMaster SDFH$suffix]
    }
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

# regions
# the hub fills the left end. the other groups get boxes sized for the outline's
# utilization, so the rest of each channel stays open to repair buffers:
# station p in the horizontal channel under the detector pins of partition p,
# hop p in the vertical channel beside the read exchange pins it joins, and the
# input wrap register in the middle of the strip, which splits the wrap in two
# halves of equal length
set width $outline_block_width_um
set channel_bottom $core_y0
set channel_top [expr {$outline_block_y_um - $block_halo}]
set channel_height [expr {$channel_top - $channel_bottom}]
set fill [expr {(1 + $outline_repair_allowance) / $outline_utilization}]

proc region {name x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [microns $x0] [microns $y0] [microns $x1] [microns $y1]
  set group [odb::dbGroup_create $region $name]
  foreach inst [dict get $::members $name] {
    $group addInst $inst
  }
  puts [format "floorplan: region %s at %.2f %.2f %.2f %.2f holds %d instances" \
    $name $x0 $y0 $x1 $y1 [llength [dict get $::members $name]]]
}

proc pin_span {inst pattern} {
  set low {}
  set high {}
  foreach iterm [[[ord::get_db_block] findInst $inst] getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      lappend low [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]
      lappend high [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]
    }
  }
  set xs [concat [lmap {x y} $low {set x}] [lmap {x y} $high {set x}]]
  set ys [concat [lmap {x y} $low {set y}] [lmap {x y} $high {set y}]]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc channel_box {name centre} {
  global channel_bottom channel_top channel_height fill
  set half [expr {[placed_area [dict get $::members $name]] * $fill / $channel_height / 2}]
  set x0 [snap [expr {$centre - $half}] 0.054]
  set x1 [snap [expr {$centre + $half}] 0.054]
  region $name $x0 $channel_bottom $x1 $channel_top
}

region hub $core_x0 $core_y0 [expr {[lindex $block_x 0] - $block_halo}] $core_y1

for {set p 0} {$p < 8} {incr p} {
  lassign [pin_span u_part$p det_err*] x0 _ x1 _
  channel_box station$p [expr {($x0 + $x1) / 2}]
}

channel_box input_wrap [expr {[lindex $block_x 4] - $outline_vertical_channel_um / 2}]

for {set p 0} {$p < 7} {incr p} {
  set x0 [expr {[lindex $block_x $p] + $width + $block_halo}]
  set x1 [expr {[lindex $block_x [expr {$p + 1}]] - $block_halo}]
  lassign [pin_span u_part$p rdx_in_data*] _ low _ high
  set centre [expr {($low + $high) / 2}]
  set half [expr {[placed_area [dict get $members hop$p]] * $fill / ($x1 - $x0) / 2}]
  region hop$p $x0 [snap [expr {$centre - $half}] 0.27] $x1 [snap [expr {$centre + $half}] 0.27]
}

# taps
tapcell -distance $tap_distance \
  -tapcell_master $tech_tap \
  -endcap_master $tech_tap \
  -halo_width_x $block_halo \
  -halo_width_y $block_halo

# band rows
# the tap step cuts every row over the partitions up to the core's upper edge,
# the band's rows too, so those are laid again across the whole width with end
# caps and taps of their own
set band_y [microns $outline_port_band_y_um]
set band_orients [dict create]
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  if {$y >= $band_y} {
    set band_site [$row getSite]
    dict set band_orients $y [$row getOrient]
    odb::dbRow_destroy $row
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tech_tap && [lindex [$inst getLocation] 1] >= $band_y} {
    odb::dbInst_destroy $inst
  }
}

set tap_master [[ord::get_db] findMaster $tech_tap]
set tap_width [$tap_master getWidth]
set site_width [$band_site getWidth]
set band_sites [expr {[microns $outline_core_width_um] / $site_width}]
set tap_step [expr {[microns $tap_distance] / $site_width * $site_width}]
set band_x0 [microns $core_x0]
set band_x1 [expr {$band_x0 + $band_sites * $site_width}]

proc band_tap {name x y orient} {
  set inst [odb::dbInst_create [ord::get_db_block] $::tap_master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
}

set index 0
foreach y [lsort -integer [dict keys $band_orients]] {
  set orient [dict get $band_orients $y]
  odb::dbRow_create $block ROW_BAND_$index $band_site $band_x0 $y $orient HORIZONTAL $band_sites $site_width
  band_tap PHY_EDGE_ROW_BAND_${index}_Left $band_x0 $y $orient
  band_tap PHY_EDGE_ROW_BAND_${index}_Right [expr {$band_x1 - $tap_width}] $y [expr {$orient eq "R0" ? "MY" : "R180"}]
  set count 0
  for {set x [expr {$band_x0 + $tap_step}]} {$x < $band_x1 - 2 * $tap_width} {incr x $tap_step} {
    band_tap TAP_BAND_${index}_$count $x $y $orient
    incr count
  }
  incr index
}
puts "floorplan: [dict size $band_orients] band rows over the full width"

# pins
# each sample bit of the top stands straight above or below the pin of its
# partition, both valids between lanes 31 and 32 in the channel between u_part3
# and u_part4, and on the left edge clock, resets and scan beside the
# horizontal channel, the apb and loop error above them by the hub, as
# flow/top_placement.py placed them
apply_pins $placed_pins

set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    puts "floorplan: port [$bterm getName] has no place"
    incr unplaced
  }
}
if {$unplaced} {
  error "floorplan: $unplaced ports left unplaced"
}

# port buffers
# every port that switches meets a buffer of its own. clock inputs are left
# out here, their roots come with the clock tree.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

proc buffer_of {bterm} {
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $::port_buffer} {
      return $inst
    }
  }
  return NULL
}

set port_buffers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set inst [buffer_of $bterm]
  if {$inst ne "NULL"} {
    lappend port_buffers $bterm $inst
  }
}
puts "floorplan: [expr {[llength $port_buffers] / 2}] port buffers"

# smp_in_valid reaches all eight partitions across the strip, so its port
# buffer is a strong one
foreach {bterm inst} $port_buffers {
  if {[$bterm getName] eq "smp_in_valid"} {
    $inst swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
  }
}

# sample data inputs
# the partitions are clocked at the top registers' insertion delay, and a
# sample input is timed from a register at the mean arrival with the derates
# on both clock paths in full and no common path to take back, about 25 ps at
# the fast corner, and the routed trunk leaves the partitions up to 15 ps
# apart. each data bit's port buffer is therefore a delay cell, 21 ps slower
# than a BUFx2 at FF and 43 ps at SS, within the 80 ps that the partition's
# input budget leaves the top.
foreach {bterm inst} $port_buffers {
  if {[string match smp_in_data* [$bterm getName]]} {
    $inst swapMaster [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
  }
}

# port buffer places
# each port buffer stands beside its pin and is held there, so that the wire
# to the pin stays short and repair buffers the side towards the logic. the
# sample inputs take the band above the partitions and the sample outputs the
# lowest rows of the horizontal channel, each under its pin with neighbouring
# lanes in alternate rows. ports on the left edge take the hub's first sites
# at their height, set side by side after the end cap and held as placed,
# because legalization led them some 40 um away into the hub.
set hub_group [$block findGroup hub]
set left_next [dict create]
set row_height [expr {$outline_port_band_um / $outline_port_band_rows}]
foreach {bterm inst} $port_buffers {
  set name [$bterm getName]
  set box [$bterm getBBox]
  set pin_x [ord::dbu_to_microns [$box xCenter]]
  set pin_y [ord::dbu_to_microns [$box yCenter]]
  set row 0
  if {[regexp {\[(\d+)\]} $name -> bit]} {
    set row [expr {$bit % $outline_port_band_rows}]
  }
  if {[string match smp_in_* $name]} {
    set x [expr {$pin_x - $outline_port_buffer_width_um / 2}]
    set y [expr {$outline_port_band_y_um + $row * $row_height}]
  } elseif {[string match smp_out_* $name]} {
    set x [expr {$pin_x - $outline_port_buffer_width_um / 2}]
    set y [expr {$core_y0 + $row * $row_height}]
  } else {
    set row [expr {int(floor(($pin_y - $core_y0) / $row_height))}]
    if {![dict exists $left_next $row]} {
      dict set left_next $row [expr {[microns $core_x0] + $tap_width}]
    }
    set x [dict get $left_next $row]
    dict set left_next $row [expr {$x + [[$inst getMaster] getWidth]}]
    $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $inst setLocation $x [microns [expr {$core_y0 + $row * $row_height}]]
    $inst setPlacementStatus FIRM
    $hub_group addInst $inst
    continue
  }
  $inst setLocation [microns [snap $x 0.054]] [microns $y]
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach {bterm inst} $port_buffers {
  $inst setPlacementStatus FIRM
}

# port buffers and their pin nets are dont_touch, or repair resizes or
# removes the buffers and hangs its own on the pin nets
set_dont_touch [get_cells [lmap {bterm inst} $port_buffers {$inst getName}]]
foreach {bterm inst} $port_buffers {
  [$bterm getNet] setDoNotTouch 1
}

report_design_area
write_db $out/1_floorplan.odb
