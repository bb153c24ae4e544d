# the router routes again every net that misses its layer range, and some
# released nets miss theirs by a little, so for the status register change
# only the change's own nets keep a range, M2 to M5 as every other net of the
# top's logic
set released_nets {}
set change_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  if {[dict exists $::touched [$net getName]]} {
    lappend change_nets [$net getName]
  } else {
    lappend released_nets [$net getName]
  }
}
set_net_routing -reset [get_nets $released_nets]
set_net_routing -layers M2-M5 [get_nets $change_nets]
puts "net layers: [llength $change_nets] nets of the change on M2-M5, [llength $released_nets] released nets without a range"
