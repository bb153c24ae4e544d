set level $::env(FLOW_LEVEL)
set out $::env(FLOW_OUT)
set tech $::env(FLOW_TECH)
set corner $::env(FLOW_CORNER)

source $tech/tech.tcl
set_thread_count 8

foreach lef $tech_lefs {
  read_lef $lef
}

# one corner a session, or the fast view takes the slow clock-to-output
set libs(slow) $tech_slow_libs
set libs(typical) $tech_typical_libs
set libs(fast) $tech_fast_libs
foreach lib $libs($corner) {
  read_liberty $lib
}

read_db $out/final.odb

# port drivers stay out of the view, or every arc carries the clock driver.
# the tree is built, so the port budgets count from the mean register arrival
set ::env(VIEW_WITHOUT_DRIVERS) 1
set ::clock_tree_built 1
source $::env(FLOW_DIR)/layer_rc_$level.tcl
read_spef $out/final.spef
read_sdc $::env(FLOW_SDC)

write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib

# the outline does not change with the corner, so the slow session writes it
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
}
