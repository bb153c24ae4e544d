source $::env(FLOW_DIR)/setup.tcl
read_db $out/1_floorplan.odb
source $::env(FLOW_DIR)/load_timing.tcl

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# the M1 rails get a twin on M2, through which the via stacks reach M5
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 0.3
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# pin channel straps
# the core straps stop at the sram halos, so a row that ends at a memory hangs
# off whichever core strap falls in its channel. a clock buffer 4.3 um from the
# only strap sat 6 mV low, almost all of it in the M1/M2 rails (28 ohm/um) and
# the single-cut M2 to M5 stack (46 ohm). a pair is added at every row end that
# has no core pair lying wholly over the row within 1.2 um of its end, so
# channel rows are fed from both ends, no farther apart than the core straps.
# a core strap that overhangs the row end gets no via to the rails
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set pair_width [expr {2 * $strap_width + $strap_spacing}]
# pdngen drops a channel strap that stands 0.12 um from a core strap of the
# other net, so a pair keeps 0.3 um from the core pairs
set pair_clearance [expr {$pair_width + 0.3}]

# the core's own edges count as row ends too: the strap pitch left the last
# pair 5.5 um from the right edge, and an input buffer there sat 4.65 mV low
set row_ends {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_ends [list [ord::dbu_to_microns [$box xMin]] 1]
  lappend row_ends [list [ord::dbu_to_microns [$box xMax]] -1]
}
set row_ends [lsort -unique $row_ends]

set channel_straps {}
foreach end $row_ends {
  lassign $end edge inward
  set first [expr {$edge + $inward * 0.15 - ($inward > 0 ? -$strap_width / 2 : $pair_width - $strap_width / 2)}]
  set fed 0
  set k [expr {round(($first - $core_x0 - $strap_offset) / $strap_pitch)}]
  foreach i [list [expr {$k - 1}] $k [expr {$k + 1}]] {
    set core_strap [expr {$core_x0 + $strap_offset + $i * $strap_pitch}]
    set near [expr {$inward > 0 ? $core_strap - $strap_width / 2 - $edge : $edge - $core_strap - $pair_width + $strap_width / 2}]
    if {$near >= 0.1 && $near <= 1.2} {
      set fed 1
    }
    while {abs($first - $core_strap) < $pair_clearance} {
      set first [expr {$first + $inward * 0.048}]
    }
  }
  if {!$fed && [lsearch -real $channel_straps $first] < 0} {
    lappend channel_straps $first
  }
}
foreach first $channel_straps {
  add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset [expr {$first - $core_x0}] -number_of_straps 1
}
puts "pdn: [llength $channel_straps] strap pairs at pin channel row ends"
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# sram grid
# M5 straps cross the memories' M4 rails at a finer pitch than the core's and
# join the M6 straps above
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $tech_sram \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# every channel pair must have both straps
set lost 0
foreach first $channel_straps {
  foreach net {VDD VSS} {
    set found 0
    foreach wire [[$block findNet $net] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} {
          continue
        }
        set left [ord::dbu_to_microns [$box xMin]]
        if {$left > $first - $strap_width && $left < $first + $pair_width} {
          set found 1
        }
      }
    }
    if {!$found} {
      puts "pdn: channel pair at $first um has no $net strap"
      incr lost
    }
  }
}
if {$lost} {
  error "pdn: $lost channel straps missing"
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/2_pdn.odb
