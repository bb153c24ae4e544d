include tools/tools.mk

BUILD ?= build
RTL_DIR ?= rtl
SDC_DIR ?= constraints
TECH := build/tech
STAGE := python3 flow/stage.py
PYTHON := python3
PARAMETERS ?=

RTL := $(sort $(wildcard $(RTL_DIR)/*.sv))
SRAM := fakeregfile_64x64
sram_model := $(if $(shell grep -l "module $(SRAM)\b" $(RTL) 2>/dev/null),$(SRAM))

.PHONY: all tech synth-tracker_part synth-tracker \
	floorplan-tracker_part pdn-tracker_part scan-tracker_part place-tracker_part check-tracker_part \
	picture-tracker_part

all: place-tracker_part check-tracker_part synth-tracker

# technology
TECH_OUT := $(TECH)/tech.tcl $(TECH)/synth_libs.txt $(TECH)/dont_use.txt $(TECH)/layers.json $(TECH)/lefs.txt \
	$(TECH)/tracker_part.layers.tcl $(TECH)/tracker.layers.tcl $(TECH)/$(SRAM).lib

tech:
	@$(STAGE) --name tech --key $(TECH)/.tech.key --in flow/tech_setup.py \
		$(foreach f,$(TECH_OUT),--out $(f)) \
		"$(PYTHON) flow/tech_setup.py $(TECH)"

# synthesis
# The partition is built alone. The top keeps it as a black box, to be
# replaced by its hardened views.
synth_inputs = $(SYNTH_INPUTS) $(RTL) $(wildcard $(SDC_DIR)/$(1).*.sdc) \
	$(TECH)/synth_libs.txt $(TECH)/dont_use.txt $(TECH)/$(SRAM).lib

synth-tracker_part: tech
	@mkdir -p $(BUILD)/tracker_part
	@$(STAGE) --name synth-tracker_part --key $(BUILD)/tracker_part/.synth.key \
		$(foreach f,$(call synth_inputs,tracker_part),--in $(f)) \
		--out $(BUILD)/tracker_part/synth.v --out $(BUILD)/tracker_part/synth_cells.rpt --log $(BUILD)/tracker_part/logs/synth.log \
		'$(call synth_run,tracker_part,$(BUILD)/tracker_part,$(SDC_DIR)/tracker_part.func.sdc,$(TECH)/synth_libs.txt,$(TECH)/dont_use.txt,$(RTL),$(sram_model),$(PARAMETERS))'

synth-tracker: tech
	@mkdir -p $(BUILD)/tracker
	@$(STAGE) --name synth-tracker --key $(BUILD)/tracker/.synth.key \
		$(foreach f,$(call synth_inputs,tracker),--in $(f)) \
		--out $(BUILD)/tracker/synth.v --log $(BUILD)/tracker/logs/synth.log \
		'$(call synth_run,tracker,$(BUILD)/tracker,$(SDC_DIR)/tracker.func.sdc,$(TECH)/synth_libs.txt,$(TECH)/dont_use.txt,$(RTL),tracker_part $(sram_model),)'

# partition layout
PART := $(BUILD)/tracker_part
PART_SDC := $(SDC_DIR)/tracker_part.func.sdc
part_env = FLOW_DIR=flow FLOW_LEVEL=tracker_part FLOW_OUT=$(PART) FLOW_TECH=$(TECH) FLOW_SDC=$(PART_SDC)
part_common = flow/setup.tcl flow/load_timing.tcl $(TECH)/tech.tcl $(TECH)/tracker_part.layers.tcl \
	$(PART_SDC) $(wildcard $(SDC_DIR)/tracker_part.common*.sdc)

$(PART)/outline.tcl: synth-tracker_part
	@$(STAGE) --name outline-tracker_part --key $(PART)/.outline.key \
		--in flow/outline.py --in flow/levels/tracker_part.json --in $(PART)/synth_cells.rpt \
		--out $(PART)/outline.tcl --out $(PART)/outline.json \
		"$(PYTHON) flow/outline.py flow/levels/tracker_part.json $(PART)/synth_cells.rpt $(TECH)/lib/slow $(PART)"

floorplan-tracker_part: $(PART)/outline.tcl
	@$(STAGE) --name floorplan-tracker_part --key $(PART)/.floorplan.key \
		$(foreach f,flow/floorplan.tcl $(part_common) $(PART)/outline.tcl $(PART)/synth.v,--in $(f)) \
		--out $(PART)/1_floorplan.odb --log $(PART)/logs/1_floorplan.log \
		"$(part_env) $(call pnr_run,flow/floorplan.tcl)"

pdn-tracker_part: floorplan-tracker_part
	@$(STAGE) --name pdn-tracker_part --key $(PART)/.pdn.key \
		$(foreach f,flow/pdn.tcl $(part_common) $(PART)/1_floorplan.odb,--in $(f)) \
		--out $(PART)/2_pdn.odb --log $(PART)/logs/2_pdn.log \
		"$(part_env) $(call pnr_run,flow/pdn.tcl)"

scan-tracker_part: pdn-tracker_part
	@$(STAGE) --name scan-tracker_part --key $(PART)/.scan.key \
		$(foreach f,flow/scan.tcl $(part_common) $(PART)/outline.tcl $(PART)/2_pdn.odb,--in $(f)) \
		--out $(PART)/3_scan.odb --log $(PART)/logs/3_scan.log \
		"$(part_env) $(call pnr_run,flow/scan.tcl)"

place-tracker_part: scan-tracker_part
	@$(STAGE) --name place-tracker_part --key $(PART)/.place.key \
		$(foreach f,flow/place.tcl $(part_common) $(PART)/3_scan.odb,--in $(f)) \
		--out $(PART)/4_place.odb --out $(PART)/place.def --log $(PART)/logs/4_place.log \
		"$(part_env) $(call pnr_run,flow/place.tcl)"

check-tracker_part: place-tracker_part
	$(PYTHON) flow/check_floorplan.py --def $(PART)/place.def --outline $(PART)/outline.json \
		--layers $(TECH)/layers.json --settings flow/levels/tracker_part.json --lefs $(TECH)/lefs.txt

picture-tracker_part: place-tracker_part
	FLOW_TECH=$(TECH) PICTURE_DEF=$(PART)/place.def PICTURE_PNG=$(PART)/reports/place.png \
		QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl
