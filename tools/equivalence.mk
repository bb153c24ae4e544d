.PHONY: netlist-tracker_part equivalence-tracker_part

EQCHECK_THREADS ?= 6
EQCHECK_BUDGET ?= 600
EQCHECK_NETLIST ?= $(PART)/place.v
eqcheck_dir = $(PART)/eqcheck

# placed netlist
netlist-tracker_part: place-tracker_part
	@$(STAGE) --name netlist-tracker_part --key $(PART)/.netlist.key \
		--in flow/write_netlist.tcl --in $(PART)/4_place.odb \
		--out $(PART)/place.v --log $(PART)/logs/5_netlist.log \
		"FLOW_DB=$(PART)/4_place.odb FLOW_NETLIST=$(PART)/place.v $(call pnr_run,flow/write_netlist.tcl)"

# equivalence in functional mode
# scan_out is tied low in the rtl and carries the stitched chains in the
# netlist, so both sides drop it and scan_en is held low. the timeout only
# catches a hang past the tool's own wall budget.
equivalence-tracker_part: netlist-tracker_part
	@rm -rf $(eqcheck_dir)
	@mkdir -p $(eqcheck_dir)
	gatesyn ref --top tracker_part $$(sed 's/^/--lib /' $(TECH)/synth_libs.txt) \
		$(foreach module,$(sram_model),--blackbox $(module)) $(foreach parameter,$(PARAMETERS),-G $(parameter)) \
		--remove-port scan_out --threads $(EQCHECK_THREADS) \
		--findings $(eqcheck_dir)/ref.findings -o $(eqcheck_dir)/ref.v $(RTL)
	$(PYTHON) tools/eqcheck/prepare.py --top tracker_part --workdir $(PART) \
		--golden $(eqcheck_dir)/ref.v --netlist $(EQCHECK_NETLIST) --candidate $(eqcheck_dir)/netlist.v \
		--remove-port scan_out --libs $(TECH)/synth_libs.txt --clock clk --constant scan_en=0 \
		--hints $(PART)/stages --threads $(EQCHECK_THREADS) --budget $(EQCHECK_BUDGET) \
		--job $(eqcheck_dir)/job.yaml
	cd -P $(PART) && timeout $$(( $(EQCHECK_BUDGET) + 300 )) eqcheck --config eqcheck/job.yaml \
		|| { echo "equivalence-tracker_part: not proved (exit $$?), see $(eqcheck_dir)/eqcheck.log"; exit 1; }
