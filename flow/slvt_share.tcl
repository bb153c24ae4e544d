# slvt share
# beyond the share allowed, the SLVT cells with the most setup slack go back to
# their LVT twins, which have the same pins and footprint
set cells {}
set slvt {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt] || [regexp {^(TAPCELL|DECAP)} $master]} {
    continue
  }
  lappend cells $inst
  if {$vt eq "SL"} {
    lappend slvt $inst
  }
}
set allowed [expr {int($tech_slvt_max_share * [llength $cells])}]
set excess [expr {[llength $slvt] - $allowed}]
if {$excess > 0} {
  set ranked {}
  foreach inst $slvt {
    set slack [sta::time_sta_ui [get_property [get_cells [$inst getName]] slack]]
    lappend ranked [list $slack $inst]
  }
  foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$excess - 1}]] {
    set inst [lindex $entry 1]
    regsub {_SL$} [[$inst getMaster] getName] _L twin
    $inst swapMaster [[ord::get_db] findMaster $twin]
  }
  estimate_parasitics -placement
  repair_timing -setup -skip_pin_swap -setup_margin $stage_margin($level,place,setup)
  if {[info procs join_regions] ne ""} {
    join_regions
  }
  detailed_placement
}
set slvt_count 0
foreach inst [$block getInsts] {
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr slvt_count
  }
}
puts [format "place: SLVT %d of %d cells (%.1f%%)" $slvt_count [llength $cells] [expr {100.0 * $slvt_count / [llength $cells]}]]
