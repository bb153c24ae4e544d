source $::env(FLOW_DIR)/setup.tcl
read_db $out/1_floorplan.odb
source $::env(FLOW_DIR)/load_timing.tcl
source $out/outline.tcl

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M7 straps come in VDD and VSS pairs, sixteen to a partition pitch and one
# pair in the middle of each vertical channel, and reach the hub and channel
# rails through stacks from M2. M6 stays free of straps in the channels for the
# wraps. M9 straps lie 5 um apart, VSS on multiples of 10 um and VDD between,
# so that the bumps of both rails, staggered by 25 um on their 50 um grid,
# each land on a strap of their own.
set pitch [expr {($outline_block_width_um + $outline_vertical_channel_um) / 16}]
set strap_m7 0.544
set pair_gap 1.456
set first_pair [expr {[lindex $block_x 0] - $outline_vertical_channel_um / 2 - ($strap_m7 + $pair_gap) / 2}]
set m7_offset [expr {fmod($first_pair - $outline_core_margin_um, $pitch)}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width $strap_m7 -spacing $pair_gap -pitch $pitch -offset $m7_offset \
  -starts_with GROUND
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 3.0 -pitch 10.0 -offset 2.0 -starts_with GROUND
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 3.0 -pitch 10.0 \
  -offset [expr {10.0 - $outline_core_margin_um}] -starts_with GROUND
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# partition grid
# the partitions bring their own grid up to M6 pins, which the M7 straps take
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $block_master \
  -halo [list $block_halo $block_halo $block_halo $block_halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# band rows beside the hub
# with their rails drawn, the band's rows keep only their pieces over the hub
# and the vertical channels, so that placement and repair keep out of the band
# over the partitions, which holds the input buffers alone. open, it drew the
# repeaters of the hub's broadcasts up there, and a placement blockage fails
# the placement check on the fixed cells under it.
set block [ord::get_db_block]
set band_y [ord::microns_to_dbu $outline_port_band_y_um]
set pieces [list $outline_core_margin_um [expr {[lindex $block_x 0] - $block_halo}]]
foreach x $block_x next [concat [lrange $block_x 1 end] [list {}]] {
  set right [expr {$next eq "" ? $outline_core_margin_um + $outline_core_width_um : $next - $block_halo}]
  lappend pieces [expr {$x + $outline_block_width_um + $block_halo}] $right
}
set band_rows {}
foreach row [$block getRows] {
  if {[lindex [$row getOrigin] 1] >= $band_y} {
    lappend band_rows $row
  }
}
foreach row $band_rows {
  set y [lindex [$row getOrigin] 1]
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set width [$site getWidth]
  odb::dbRow_destroy $row
  set index 0
  foreach {left right} $pieces {
    set left [ord::microns_to_dbu $left]
    set count [expr {([ord::microns_to_dbu $right] - $left) / $width}]
    odb::dbRow_create $block ${name}_$index $site $left $y $orient HORIZONTAL $count $width
    incr index
  }
}

write_db $out/2_pdn.odb
