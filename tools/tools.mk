# synthesis
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_INPUTS := $(SYNTH_SCRIPT)
synth_run = gatesyn $(SYNTH_SCRIPT) $(1) $(2) $(3) $(4) $(5) "$(6)" "$(7)" "$(8)"

# place and route
pnr_run = laypnr -exit $(1)

# layer ranges of the top's nets, in the router's own command
PLACE_HOOK := tools/hooks/top_net_layers.tcl

# repair on extracted wires, after detailed routing
ROUTE_HOOK := tools/hooks/routed_repair.tcl

# layer range of the sample valid's fan-out at the top, after the clock tree
CTS_HOOK := tools/hooks/top_valid_layers.tcl

# repair on extracted wires at the top
TOP_ROUTE_HOOK := tools/hooks/top_routed_repair.tcl

# clock nets priced at the fitted per-length clock RC before global routing
ESTIMATE_HOOK := tools/hooks/clock_estimate.tcl

# layer ranges for an incremental route of the top's clock trunk
TRUNK_HOOK := tools/hooks/trunk_net_layers.tcl
