set out $::env(RC_OUT)
set_thread_count 4
read_db $::env(RC_DB)

# routed wires
# written before extraction, which drops the router's patches
write_def $out/routed.def

# extraction
extract_parasitics -ext_model_file $::env(FLOW_RCX_RULES)
write_spef $out/extracted.spef
