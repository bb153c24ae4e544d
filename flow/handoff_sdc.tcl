set out $::env(FLOW_OUT)
set tech $::env(FLOW_TECH)
set mode $::env(FLOW_MODE)

source $tech/tech.tcl
set_thread_count 8

set block_views {}
if {[info exists ::env(FLOW_BLOCKS)]} {
  set block_views $::env(FLOW_BLOCKS)
}
foreach lef $tech_lefs {
  read_lef $lef
}
foreach view $block_views {
  read_lef $view.lef
}

# all three corners, so that the reference register of the port delays sits
# near the mean clock arrival at each of them
define_corners slow typical fast
foreach corner {slow typical fast} {
  foreach lib [set tech_${corner}_libs] {
    read_liberty -corner $corner $lib
  }
  foreach view $block_views {
    read_liberty -corner $corner ${view}_$corner.lib
  }
}

read_db $out/final.odb
read_spef $out/final.spef

# the functional mode holds scan_en at 0, as sign-off does
if {$mode eq "func"} {
  set ::env(SCAN_EN) 0
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

write_sdc $::env(HANDOFF_SDC)

# the writer names the library of each driving cell, which is the slow
# corner's, so another corner could not read the file. the name is taken out
# and the cell is found by its own name.
set handle [open $::env(HANDOFF_SDC)]
set text [read $handle]
close $handle
set count [regsub -all {set_driving_cell -library \S+ } $text {set_driving_cell } text]
set handle [open $::env(HANDOFF_SDC) w]
puts -nonewline $handle $text
close $handle
puts "handoff sdc: $count driving cells without their library"
