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
# flow/placement.py chose the row: stage b writes from above and stage r reads
# below, so the memories sit in one row above the middle, each pair mirrored so
# its pin edges face one channel that also takes the hold buffers of the write
# pins. it placed the pins too, applied after the taps.
source $::env(FLOW_DIR)/apply_placement.tcl
lassign [read_placement $out/placement.txt] placed_macros placed_pins
set srams [apply_macros $placed_macros $sram_master]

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
# buses in bit order on the upper and lower edges, the control ports in the
# middle of the lower edge, overlap and read exchange on the side edges at the
# same heights on both, as flow/placement.py placed them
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

report_design_area
write_db $out/1_floorplan.odb
