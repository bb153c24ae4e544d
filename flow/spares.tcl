# spare cell groups
# the grid aims at 17 um, short of the 20 um that the spare report allows,
# because repair and detailed placement still move the groups and the logic
set spare_reach 17.0
set spare_kinds {
  inv INVx1_ASAP7_75t_R
  buf BUFx2_ASAP7_75t_R
  nand NAND2x1_ASAP7_75t_R
  nor NOR2x1_ASAP7_75t_R
  aoi AOI21x1_ASAP7_75t_R
  oai OAI21x1_ASAP7_75t_R
  flop0 SDFHx1_ASAP7_75t_R
  flop1 SDFHx1_ASAP7_75t_R
  flop2 SDFHx2_ASAP7_75t_R
}

# areas open to spares
# the top takes them in the hub and in the channel under the partitions. the
# vertical channels are too narrow for a group, and their cells stand all the
# way up to the port band, so they are left to the spare report.
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
if {$level eq "tracker"} {
  set hub_x1 [expr {[lindex $block_x 0] - $block_halo}]
  set spare_boxes [list \
    [list $core_x0 $core_y0 $hub_x1 $core_y1] \
    [list $hub_x1 $core_y0 $core_x1 [expr {$outline_block_y_um - $block_halo}]]]
} else {
  set spare_boxes [list [list $core_x0 $core_y0 $core_x1 $core_y1]]
}

proc box_distance {box x y} {
  lassign $box x0 y0 x1 y1
  set dx [expr {max($x0 - $x, 0.0, $x - $x1)}]
  set dy [expr {max($y0 - $y, 0.0, $y - $y1)}]
  return [expr {hypot($dx, $dy)}]
}

proc clamp_to_box {box x y margin_x margin_y} {
  lassign $box x0 y0 x1 y1
  set x [expr {min(max($x, $x0 + $margin_x), $x1 - $margin_x)}]
  set y [expr {min(max($y, $y0 + $margin_y), $y1 - $margin_y)}]
  return [list $x $y]
}

# logic cells
# at the top, the sample port buffers in the band over the partitions and the
# cells of the vertical channels lie outside every area
set targets {}
set outside 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [$box xCenter]]
  set y [ord::dbu_to_microns [$box yCenter]]
  if {[tcl::mathfunc::min {*}[lmap area $spare_boxes {box_distance $area $x $y}]] > 0} {
    incr outside
    continue
  }
  lappend targets [list $x $y]
}

proc nearest_target {x y} {
  set best {}
  set best_distance Inf
  foreach target $::targets {
    lassign $target tx ty
    set distance [expr {hypot($tx - $x, $ty - $y)}]
    if {$distance < $best_distance} {
      set best $target
      set best_distance $distance
    }
  }
  return $best
}

# grid
# each box is cut into the fewest cells whose half diagonal is the reach, and
# every cell with logic in it gets a group at its centre. a centre that falls
# on a macro or a placement blockage moves to the logic cell nearest to it.
set blocked {}
foreach blockage [$block getBlockages] {
  lappend blocked [$blockage getBBox]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocked [$inst getBBox]
  }
}

proc blocked_at {x y} {
  set x [ord::microns_to_dbu $x]
  set y [ord::microns_to_dbu $y]
  foreach box $::blocked {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

set anchors {}
foreach area $spare_boxes {
  lassign $area x0 y0 x1 y1
  set best {}
  for {set rows 1} {$rows <= int(ceil(($y1 - $y0) / $spare_reach))} {incr rows} {
    set half_height [expr {($y1 - $y0) / (2.0 * $rows)}]
    if {$half_height >= $spare_reach} {
      continue
    }
    set columns [expr {int(ceil(($x1 - $x0) / (2 * sqrt($spare_reach ** 2 - $half_height ** 2))))}]
    if {$best eq "" || $rows * $columns < [lindex $best 0] * [lindex $best 1]} {
      set best [list $rows $columns]
    }
  }
  lassign $best rows columns
  set pitch_x [expr {($x1 - $x0) / $columns}]
  set pitch_y [expr {($y1 - $y0) / $rows}]
  set occupied [dict create]
  foreach target $targets {
    lassign $target x y
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      dict set occupied [list [expr {int(($x - $x0) / $pitch_x)}] [expr {int(($y - $y0) / $pitch_y)}]] 1
    }
  }
  foreach key [dict keys $occupied] {
    lassign $key column row
    set x [expr {$x0 + ($column + 0.5) * $pitch_x}]
    set y [expr {$y0 + ($row + 0.5) * $pitch_y}]
    if {[blocked_at $x $y]} {
      lassign [nearest_target $x $y] x y
    }
    lappend anchors [list $x $y $area]
  }
}

# gaps
# logic left beyond reach where a group had to move off a macro gets groups of
# its own, one at a time until none is left
proc beyond {points x y} {
  lmap point $points {
    lassign $point px py
    if {hypot($px - $x, $py - $y) <= $::spare_reach} continue
    set point
  }
}

set left $targets
foreach anchor $anchors {
  set left [beyond $left {*}[lrange $anchor 0 1]]
}
while {[llength $left]} {
  lassign [lindex [lsort -real -index 0 $left] 0] seed_x seed_y
  set area [lindex [lsort -real -index 0 [lmap box $spare_boxes {list [box_distance $box $seed_x $seed_y] $box}]] 0 1]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach target $left {
    lassign $target x y
    if {hypot($x - $seed_x, $y - $seed_y) <= $spare_reach} {
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  lassign [clamp_to_box $area [expr {$sum_x / $count}] [expr {$sum_y / $count}] 0 0] x y
  if {hypot($x - $seed_x, $y - $seed_y) > $spare_reach} {
    lassign [clamp_to_box $area $seed_x $seed_y 0 0] x y
  }
  lappend anchors [list $x $y $area]
  set left [beyond $left $x $y]
}

# groups
# cells go in two rows around the anchor, kept inside their area, and join the
# region that the anchor stands in, so that legalization keeps them together
set regions {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend regions [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] [lindex [$region getGroups] 0]]
  }
}
set db [ord::get_db]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set lower_row {flop0 flop1 inv buf}
set upper_row {flop2 nand nor aoi oai tie}
set index 0
set spare_count 0
foreach anchor $anchors {
  lassign $anchor x y area
  lassign [clamp_to_box $area $x $y 2.0 [expr {2 * $row_height}]] x y
  set prefix spare_$index
  set low [odb::dbNet_create $block ${prefix}_low]
  set tie [odb::dbInst_create $block [$db findMaster $tech_tie_low] ${prefix}_tie]
  [$tie findITerm L] connect $low
  set members [dict create tie $tie]
  foreach {kind master} $spare_kinds {
    set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$kind]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    dict set members $kind $inst
  }

  set group "NULL"
  foreach entry $regions {
    lassign $entry x0 y0 x1 y1 region_group
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set group $region_group
      break
    }
  }
  foreach kinds [list $lower_row $upper_row] row_y [list [expr {$y - $row_height}] $y] {
    set width 0.0
    foreach kind $kinds {
      set width [expr {$width + [ord::dbu_to_microns [[[dict get $members $kind] getMaster] getWidth]]}]
    }
    set cell_x [expr {$x - $width / 2}]
    foreach kind $kinds {
      set inst [dict get $members $kind]
      $inst setLocation [ord::microns_to_dbu $cell_x] [ord::microns_to_dbu $row_y]
      $inst setPlacementStatus PLACED
      $inst setDoNotTouch 1
      if {$group ne "NULL"} {
        $group addInst $inst
      }
      set cell_x [expr {$cell_x + [ord::dbu_to_microns [[$inst getMaster] getWidth]]}]
      incr spare_count
    }
  }
  $low setDoNotTouch 1
  incr index
}
global_connect

puts [format "spares: %d groups, %d cells for %d logic cells, %d cells outside their areas" \
  $index $spare_count [llength $targets] $outside]
