# smp_in_valid runs from the middle of the upper edge to all eight partitions,
# so it takes the low-resistance M6 and M7 like the wraps, with its buffers
set block [ord::get_db_block]
set valid_nets [list [[$block findBTerm smp_in_valid] getNet]]
for {set i 0} {$i < [llength $valid_nets]} {incr i} {
  foreach iterm [[lindex $valid_nets $i] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend valid_nets [[$inst findITerm Y] getNet]
    }
  }
}
set_net_routing -layers M6-M7 [get_nets [lmap net $valid_nets {$net getName}]]
puts "net layers: [llength $valid_nets] nets of smp_in_valid on M6-M7"
