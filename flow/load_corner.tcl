set level $::env(FLOW_LEVEL)
set out $::env(FLOW_OUT)
set sdc $::env(FLOW_SDC)
set corner $::env(FLOW_CORNER)
source $::env(FLOW_TECH)/tech.tcl
source $::env(FLOW_TECH)/$level.layers.tcl
set_thread_count 8

# one corner a session
# with both corners loaded the timer keeps only the slow corner's clock
# arrivals, so a report of arrivals loads the corner that it times alone
foreach lef $tech_lefs {
  read_lef $lef
}
set block_views {}
if {[info exists ::env(FLOW_BLOCKS)]} {
  set block_views $::env(FLOW_BLOCKS)
}
foreach view $block_views {
  read_lef $view.lef
}
if {![info exists ::env(FLOW_DEF)]} {
  read_db $::env(FLOW_DB)
}

set corner_libs(slow) $tech_slow_libs
set corner_libs(fast) $tech_fast_libs
define_corners $corner
foreach lib $corner_libs($corner) {
  read_liberty $lib
}
foreach view $block_views {
  read_liberty ${view}_$corner.lib
}
# OpenROAD reads the router's layouts as DEF, and links a DEF only to the
# cells that it has read by then
if {[info exists ::env(FLOW_DEF)]} {
  read_def $::env(FLOW_DEF)
}
source $::env(FLOW_DIR)/layer_rc_$level.tcl
