set out $::env(RC_OUT)
set_thread_count 4

foreach lef $::env(RC_LEFS) {
  read_lef $lef
}
read_def $::env(RC_DEF)
write_def $out/routed.def

# cut resistance
# the technology LEF gives the cuts none, so each takes the kit's value from
# the platform's RC script, as sign-off's extraction does
set kit_rc [open $::env(RC_KIT)]
foreach line [split [read $kit_rc] "\n"] {
  if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> cut kohm]} {
    [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kohm * 1000.0}]
  }
}
close $kit_rc

extract_parasitics -ext_model_file $::env(FLOW_RCX_RULES)
write_spef $out/extracted.spef
