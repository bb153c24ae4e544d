read_sdc $sdc
source $::env(FLOW_DIR)/layer_rc_$level.tcl
source $::env(FLOW_DIR)/stage_margin_values.tcl
set_dont_use $tech_dont_use
set_routing_layers -signal ${layer_signal_min}-${layer_signal_max} -clock ${layer_signal_min}-${layer_signal_max}
