# the router routes again every net that misses its layer range, and some
# released nets miss theirs by a little, so the nets that keep their wires
# lose their ranges and the trunk nets that are routed again take the
# clock's M4 to M7
set kept {}
set trunk {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    lappend kept [$net getName]
  } elseif {[$net getName] in $::routed && [$net getSigType] eq "CLOCK"} {
    lappend trunk [$net getName]
  }
}
set_net_routing -reset [get_nets $kept]
if {[llength $trunk]} {
  set_net_routing -layers M4-M7 [get_nets $trunk]
}
puts "net layers: [llength $trunk] trunk nets on M4-M7, [llength $kept] routed nets without a range"
