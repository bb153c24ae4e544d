# the wraps keep M6 in the channel to themselves, with M7 for their turns, and
# every other net of the top stays on M2 to M5; repair buffers on a net take
# over its range
set block [ord::get_db_block]
set wrap_pins {
  u_part0 ovl_in_*
  u_part0 rdx_out_data*
  u_part7 ovl_out_*
  u_part7 rdx_in_data*
}
set wrap_nets {}
foreach {inst pattern} $wrap_pins {
  foreach iterm [[$block findInst $inst] getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend wrap_nets [[$iterm getNet] getName]
    }
  }
}
# the repeaters that cross the strip are followed back from each far pin, so
# every net of a chain keeps the wraps' layers, not only its two ends
set wrap_sinks {u_part7 rdx_in_data* u_part0 ovl_in_*}
foreach inst [$block getInsts] {
  if {[string match u_ovl_wrap.* [$inst getName]] && [$inst findITerm D] ne "NULL"} {
    lappend wrap_sinks [$inst getName] D
  }
}
foreach {inst pattern} $wrap_sinks {
  foreach iterm [[$block findInst $inst] getITerms] {
    if {![string match $pattern [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      lappend wrap_nets [$net getName]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
}
set wrap_nets [lsort -unique $wrap_nets]
set other_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [lsearch -exact $wrap_nets [$net getName]] < 0} {
    lappend other_nets [$net getName]
  }
}
# the wrap nets on u_part7's right edge may also take M4 and M5, where the
# partition's pins lie, since between the edge and the first M7 strap the
# router found no way down to them from M6 for every pin: rerouting the
# wraps near that edge of a routed top left two shorts on M6 at the
# partition's edge, and none with M4 and M5 open to those nets
set edge_nets {}
foreach iterm [[$block findInst u_part7] getITerms] {
  set pin [[$iterm getMTerm] getName]
  if {([string match rdx_in_data* $pin] || [string match ovl_out_* $pin]) && [$iterm getNet] ne "NULL"} {
    lappend edge_nets [[$iterm getNet] getName]
  }
}
set_net_routing -layers M2-M5 [get_nets $other_nets]
set_net_routing -layers M6-M7 [get_nets $wrap_nets]
set_net_routing -layers M4-M7 [get_nets $edge_nets]
puts "net layers: [llength $wrap_nets] wrap nets on M6-M7, [llength $edge_nets] of them at u_part7's right edge on M4-M7, [llength $other_nets] other nets on M2-M5"
