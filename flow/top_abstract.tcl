set out $::env(FLOW_OUT)
set tech $::env(FLOW_TECH)
set corner $::env(FLOW_CORNER)
set block_views $::env(FLOW_BLOCKS)

source $tech/tech.tcl
set_thread_count 8

foreach lef $tech_lefs {
  read_lef $lef
}
foreach view $block_views {
  read_lef $view.lef
}

# one corner a session, or the fast view takes the slow clock-to-output
foreach lib [set tech_${corner}_libs] {
  read_liberty $lib
}
foreach view $block_views {
  read_liberty ${view}_$corner.lib
}

read_db $out/final.odb

# port drivers stay out of the views, as they do from the partition's. the
# top's constraints set them in every session, so the command is emptied for
# this one
proc set_driving_cell {args} {}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/layer_rc_tracker.tcl
read_spef $out/final.spef
read_sdc $::env(FLOW_SDC)

write_timing_model -library_name tracker_$corner $out/tracker_$corner.lib

# the outline does not change with the corner, so the slow session writes it
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/tracker.lef
}
