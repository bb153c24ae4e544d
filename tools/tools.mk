# synthesis
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_INPUTS := $(SYNTH_SCRIPT)
synth_run = gatesyn $(SYNTH_SCRIPT) $(1) $(2) $(3) $(4) $(5) "$(6)" "$(7)" "$(8)"

# place and route
pnr_run = laypnr -exit $(1)

# layer ranges of the top's nets, in the router's own command
PLACE_HOOK := tools/hooks/top_net_layers.tcl
