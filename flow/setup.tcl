set level $::env(FLOW_LEVEL)
set out $::env(FLOW_OUT)
set tech $::env(FLOW_TECH)
set sdc $::env(FLOW_SDC)

source $tech/tech.tcl
source $tech/$level.layers.tcl

set_thread_count 8

foreach lef $tech_lefs {
  read_lef $lef
}

# hardened blocks, by their abstracts
set block_views {}
if {[info exists ::env(FLOW_BLOCKS)]} {
  set block_views $::env(FLOW_BLOCKS)
}
foreach view $block_views {
  read_lef $view.lef
}

# slow for setup, fast kept for hold
define_corners slow fast
foreach lib $tech_slow_libs {
  read_liberty -corner slow $lib
}
foreach view $block_views {
  read_liberty -corner slow ${view}_slow.lib
}
foreach lib $tech_fast_libs {
  read_liberty -corner fast $lib
}
foreach view $block_views {
  read_liberty -corner fast ${view}_fast.lib
}
