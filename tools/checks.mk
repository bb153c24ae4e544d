.PHONY: scan-sim-tracker_part scan-sim-tracker reset-sim

SIM_THREADS ?= 3
SIM_SEED ?= 1
SIM_TIMEOUT ?= 600
SCAN_SIM := $(BUILD)/scan_sim
RESET_SIM := $(BUILD)/reset_sim
RESET_RTL_DIR ?= $(RTL_DIR)

# the kit models the regular vt alone, in five files read where they lie
cell_model_dir = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell
cell_models = $(sort $(wildcard $(cell_model_dir)/asap7sc7p5t_*.v))
sequential_models = $(sort $(wildcard $(cell_model_dir)/asap7sc7p5t_SEQ_RVT_*.v $(cell_model_dir)/asap7sc7p5t_INVBUF_RVT_*.v))

# a run passes only on exit 0 with its pass line, so a crash, an unread file
# or the timeout fails it. the verdict names what was simulated (argument 6)
# and goes into the log too.
poppy_run = timeout $(SIM_TIMEOUT) poppy sim -f $(2) $(5) --top $(1) --seed $(SIM_SEED) --threads $(SIM_THREADS) \
		> $(3) 2>&1; status=$$?; tail -n 24 $(3); \
	if [ $$status -ne 0 ] || ! grep -q '^$(4) PASS' $(3); then \
		echo "$(1): failed with exit code $$status$(if $(6), on $(6)), see $(3)" | tee -a $(3); exit 1; fi; \
	$(if $(6),echo "$(1): passed on $(6)" | tee -a $(3))

# scan shift through every chain
# netlists of the finished layouts, as the finish stages write them
SCAN_PART_NETLIST ?= $(PART)/final.v
SCAN_TOP_NETLIST ?= $(CHECK_TOP)/final.v

$(SCAN_SIM)/vt_cells.v: tests/scan/vt_cells.py
	$(PYTHON) tests/scan/vt_cells.py --out $@ $(cell_models) $(cell_model_dir)/empty.v

# the routed netlists hold tap cells, which the kit models in empty.v
scan_files = -nospecify $(cell_models) $(cell_model_dir)/empty.v $(SCAN_SIM)/vt_cells.v sim/$(SRAM).sv

scan-sim-tracker_part: finish-tracker_part $(SCAN_SIM)/vt_cells.v
	@mkdir -p $(SCAN_SIM)/tracker_part
	$(PYTHON) tests/scan/chains.py --top tracker_part --netlist $(SCAN_PART_NETLIST) \
		--report $(PART)/logs/3_scan.log --out $(SCAN_SIM)/tracker_part/chains.f
	@printf '%s\n' $(scan_files) $(SCAN_PART_NETLIST) tests/scan/scan_chain_check.sv \
		tests/scan/tracker_part_scan_tb.sv "-f $(SCAN_SIM)/tracker_part/chains.f" > $(SCAN_SIM)/tracker_part/files.f
	@$(call poppy_run,tracker_part_scan_tb,$(SCAN_SIM)/tracker_part/files.f,$(SCAN_SIM)/tracker_part/sim.log,SCAN,,$(SCAN_PART_NETLIST))

# the top's netlist holds the partitions as black boxes, so the partition's
# netlist is read beside it and runs in all eight places
scan-sim-tracker: finish-tracker finish-tracker_part $(SCAN_SIM)/vt_cells.v
	@mkdir -p $(SCAN_SIM)/tracker
	$(PYTHON) tests/scan/chains.py --top tracker --netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_PART_NETLIST) \
		--report $(TOP)/logs/3_scan.log --block-report $(PART)/logs/3_scan.log --out $(SCAN_SIM)/tracker/chains.f
	@printf '%s\n' $(scan_files) $(SCAN_PART_NETLIST) $(SCAN_TOP_NETLIST) tests/scan/scan_chain_check.sv \
		tests/scan/tracker_scan_tb.sv "-f $(SCAN_SIM)/tracker/chains.f" > $(SCAN_SIM)/tracker/files.f
	@$(call poppy_run,tracker_scan_tb,$(SCAN_SIM)/tracker/files.f,$(SCAN_SIM)/tracker/sim.log,SCAN,,$(SCAN_PART_NETLIST) $(SCAN_TOP_NETLIST))

# four-state reset of the rtl
reset_rtl = $(sort $(wildcard $(RESET_RTL_DIR)/*.sv))

reset-sim:
	@mkdir -p $(RESET_SIM)
	@test -n "$(reset_rtl)" || { echo "reset-sim: no RTL in $(RESET_RTL_DIR)"; exit 1; }
	@test -n "$(sequential_models)" || { echo "reset-sim: no cell models"; exit 1; }
	@printf '%s\n' $(sequential_models) $(reset_rtl) sim/$(SRAM).sv tests/reset/tracker_reset_tb.sv \
		> $(RESET_SIM)/files.f
	@$(call poppy_run,tracker_reset_tb,$(RESET_SIM)/files.f,$(RESET_SIM)/apb_first.log,RESET)
	@$(call poppy_run,tracker_reset_tb,$(RESET_SIM)/files.f,$(RESET_SIM)/core_first.log,RESET,+core_first)
