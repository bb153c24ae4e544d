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

# sram row
# stage b writes from above and stage r reads below, so the memories sit in one
# row above the middle, each pair mirrored so its pin edges face one channel that
# also takes the hold buffers of the write pins
proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 4} {
  error "floorplan: expected 4 $sram_master instances, found [llength $srams]"
}

set sram_master_db [[ord::get_db] findMaster $sram_master]
set sram_width [ord::dbu_to_microns [$sram_master_db getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master_db getHeight]]
set row_width [expr {4 * $sram_width + 2 * $sram_pin_channel + $sram_pair_gap}]
set row_x [snap [expr {$core_x0 + ($outline_core_width_um - $row_width) / 2}] 0.054]
# 2.16 um is a multiple of both the row height and the M4 pitch, so the macro pins land on tracks
set row_y [snap [expr {$core_y0 + $sram_row_center * $outline_core_height_um - $sram_height / 2}] 2.16]

set sram_x [list \
  $row_x \
  [expr {$row_x + $sram_width + $sram_pin_channel}] \
  [expr {$row_x + 2 * $sram_width + $sram_pin_channel + $sram_pair_gap}] \
  [expr {$row_x + 3 * $sram_width + 2 * $sram_pin_channel + $sram_pair_gap}]]
set sram_orient {MY R0 MY R0}
foreach name $srams x $sram_x orient $sram_orient {
  place_macro -macro_name $name -location [list [snap $x 0.054] $row_y] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# macro halos
foreach name $srams {
  set box [[$block findInst $name] getBBox]
  set halo [ord::microns_to_dbu $sram_halo]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# taps
tapcell -distance $tap_distance \
  -tapcell_master $tech_tap \
  -endcap_master $tech_tap \
  -halo_width_x $sram_halo \
  -halo_width_y $sram_halo

# pins
# buses go in bit order, which is lane order, so each lane keeps its column from
# the upper edge to the lower one. both side edges use the same heights, so the
# overlap pins of neighbouring partitions face each other across the channel.
proc ports_matching {pattern {first 0} {last -1}} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  set names [lsort -dictionary $names]
  if {$last < 0} {
    return $names
  }
  return [lrange $names $first $last]
}

# M4 and M5 tracks both run at 0.048 um from 0.012 um
proc spread_pins {names edge from to} {
  global die_x1 die_y1 layer_pin_horizontal layer_pin_vertical
  set step [expr {($to - $from) / [llength $names]}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {0.012 + round(($along - 0.012) / 0.048) * 0.048}]
    switch $edge {
      top    { place_pin -pin_name $name -layer $layer_pin_vertical -location [list $along $die_y1] -force_to_die_boundary }
      bottom { place_pin -pin_name $name -layer $layer_pin_vertical -location [list $along 0] -force_to_die_boundary }
      left   { place_pin -pin_name $name -layer $layer_pin_horizontal -location [list 0 $along] -force_to_die_boundary }
      right  { place_pin -pin_name $name -layer $layer_pin_horizontal -location [list $die_x1 $along] -force_to_die_boundary }
    }
    incr index
  }
}

spread_pins [concat [ports_matching smp_in_valid] [ports_matching smp_in_data*]] top $core_x0 $core_x1

set middle [expr {($core_x0 + $core_x1) / 2}]
set middle_half 6.0
set control [concat \
  [ports_matching clk] [ports_matching rst_n] \
  [ports_matching offset*] [ports_matching det_gain*] \
  [ports_matching det_valid] [ports_matching det_err*] \
  [ports_matching scan_en] [ports_matching scan_in*] [ports_matching scan_out*]]
spread_pins [ports_matching smp_out_data* 0 95] bottom $core_x0 [expr {$middle - $middle_half}]
spread_pins $control bottom [expr {$middle - $middle_half}] [expr {$middle + $middle_half}]
spread_pins [concat [ports_matching smp_out_data* 96 191] [ports_matching smp_out_valid]] bottom \
  [expr {$middle + $middle_half}] $core_x1

spread_pins [concat [ports_matching ovl_in_valid] [ports_matching ovl_in_data*]] left $row_y $core_y1
spread_pins [ports_matching rdx_out_data*] left $core_y0 $row_y
spread_pins [concat [ports_matching ovl_out_valid] [ports_matching ovl_out_data*]] right $row_y $core_y1
spread_pins [ports_matching rdx_in_data*] right $core_y0 $row_y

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

report_design_area
write_db $out/1_floorplan.odb
