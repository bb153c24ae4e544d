read_sdc $sdc
source $tech_rc
set_dont_use $tech_dont_use
set_routing_layers -signal ${layer_signal_min}-${layer_signal_max} -clock ${layer_signal_min}-${layer_signal_max}
