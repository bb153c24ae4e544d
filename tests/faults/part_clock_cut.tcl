source build/tech/tech.tcl
foreach lef $tech_lefs {
  read_lef $lef
}
read_db build/tracker_part/final.odb
set block [ord::get_db_block]

# clock port cut off
set net [[$block findBTerm clk] getNet]
set cut 0
foreach iterm [$net getITerms] {
  $iterm disconnect
  incr cut
}
if {!$cut} {
  error "part_clock_cut: nothing on the clk port"
}
write_db build/tracker_part/final.odb
puts "part_clock_cut: $cut pins taken off the clk port of build/tracker_part/final.odb"
