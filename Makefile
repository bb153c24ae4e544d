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

.PHONY: all tech synth-tracker_part synth-tracker trunk-tracker-balance hold-tracker \
	placement-tracker_part floorplan-tracker_part pdn-tracker_part scan-tracker_part place-tracker_part check-tracker_part \
	picture-tracker_part abstract-tracker_part \
	cts-tracker_part route-tracker_part eco-tracker_part finish-tracker_part gds-tracker_part picture-final-tracker_part \
	placement-tracker floorplan-tracker pdn-tracker scan-tracker place-tracker check-tracker picture-tracker early-tracker \
	cts-tracker route-tracker trunk-tracker-balance eco-tracker finish-tracker gds-tracker picture-final-tracker timing-tracker

all: place-tracker_part check-tracker_part place-tracker check-tracker

# technology
TECH_OUT := $(TECH)/tech.tcl $(TECH)/synth_libs.txt $(TECH)/dont_use.txt $(TECH)/layers.json $(TECH)/lefs.txt \
	$(TECH)/tracker_part.layers.tcl $(TECH)/tracker.layers.tcl $(TECH)/$(SRAM).lib

# the LEFs that the technology set-up lists, once it has run
tech_lef_files = $(shell cat $(TECH)/lefs.txt 2>/dev/null)
# the kit's routing tracks, which tech.tcl names too
TRACKS = $(PLATFORM_DIR)/openRoad/make_tracks.tcl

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
part_common = flow/setup.tcl flow/load_timing.tcl flow/layer_rc_tracker_part.tcl flow/stage_margin_values.tcl $(TECH)/tech.tcl $(TECH)/tracker_part.layers.tcl \
	$(PART_SDC) $(wildcard $(SDC_DIR)/tracker_part.common*.sdc)

$(PART)/outline.tcl: synth-tracker_part
	@$(STAGE) --name outline-tracker_part --key $(PART)/.outline.key \
		--in flow/outline.py --in flow/levels/tracker_part.json --in $(PART)/synth_cells.rpt \
		--out $(PART)/outline.tcl --out $(PART)/outline.json \
		"$(PYTHON) flow/outline.py flow/levels/tracker_part.json $(PART)/synth_cells.rpt $(TECH)/lib/slow $(PART)"

# SRAM row and pins, placed in Python; the floorplan stage applies the file.
# like the floorplan, a phony target, so that the stage always weighs its inputs
placement_common = flow/placement.py $(TECH)/lefs.txt $(tech_lef_files) $(TECH)/layers.json $(TRACKS)

placement-tracker_part: $(PART)/outline.tcl
	@$(STAGE) --name placement-tracker_part --key $(PART)/.placement.key \
		$(foreach f,$(placement_common) flow/levels/tracker_part.json $(PART)/outline.json $(PART)/synth.v,--in $(f)) \
		--out $(PART)/placement.txt \
		"$(PYTHON) flow/placement.py --settings flow/levels/tracker_part.json --outline $(PART)/outline.json \
		--netlist $(PART)/synth.v --lefs $(TECH)/lefs.txt --layers $(TECH)/layers.json --tracks $(TRACKS) \
		--out $(PART)/placement.txt"

floorplan-tracker_part: placement-tracker_part
	@$(STAGE) --name floorplan-tracker_part --key $(PART)/.floorplan.key \
		$(foreach f,flow/floorplan.tcl flow/apply_placement.tcl $(part_common) $(PART)/outline.tcl $(PART)/placement.txt $(PART)/synth.v,--in $(f)) \
		--out $(PART)/1_floorplan.odb --log $(PART)/logs/1_floorplan.log \
		"$(part_env) $(call pnr_run,flow/floorplan.tcl)"

pdn-tracker_part: floorplan-tracker_part
	@$(STAGE) --name pdn-tracker_part --key $(PART)/.pdn.key \
		$(foreach f,flow/pdn.tcl $(part_common) $(PART)/1_floorplan.odb,--in $(f)) \
		--out $(PART)/2_pdn.odb --log $(PART)/logs/2_pdn.log \
		"$(part_env) $(call pnr_run,flow/pdn.tcl)"

scan-tracker_part: pdn-tracker_part
	@$(STAGE) --name scan-tracker_part --key $(PART)/.scan.key \
		$(foreach f,flow/scan.tcl flow/scan_procs.tcl $(part_common) $(PART)/outline.tcl $(PART)/2_pdn.odb,--in $(f)) \
		--out $(PART)/3_scan.odb --log $(PART)/logs/3_scan.log \
		"$(part_env) $(call pnr_run,flow/scan.tcl)"

place-tracker_part: scan-tracker_part
	@$(STAGE) --name place-tracker_part --key $(PART)/.place.key \
		$(foreach f,flow/place.tcl flow/spares.tcl flow/slvt_share.tcl $(part_common) $(PART)/3_scan.odb,--in $(f)) \
		--out $(PART)/4_place.odb --out $(PART)/place.def --log $(PART)/logs/4_place.log \
		"$(part_env) $(call pnr_run,flow/place.tcl)"

check-tracker_part: place-tracker_part
	$(PYTHON) flow/check_floorplan.py --def $(PART)/place.def --outline $(PART)/outline.json \
		--layers $(TECH)/layers.json --settings flow/levels/tracker_part.json --lefs $(TECH)/lefs.txt \
		--pending signoff/pending

picture-tracker_part: place-tracker_part
	FLOW_TECH=$(TECH) PICTURE_DEF=$(PART)/place.def PICTURE_PNG=$(PART)/reports/place.png \
		QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl

# clock tree, routing and sign-off views
PLATFORM_DIR := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
routed_env = $(part_env) FLOW_RCX_RULES=$(RCX_RULES)

# decap cells before detailed routing, and their capacitance from the kit's
# netlists (make decap-cap writes the table)
DECAP := flow/decap.tcl flow/decap_cap.txt
KIT_ROOT ?= /opt/pdk/asap7

decap-cap:
	$(PYTHON) flow/decap_cap.py --kit $(KIT_ROOT) --out flow/decap_cap.txt

.PHONY: decap-cap
KLAYOUT_PYTHON := $(or $(PYTHON_EXE),python3)

cts-tracker_part: place-tracker_part
	@$(STAGE) --name cts-tracker_part --key $(PART)/.cts.key \
		$(foreach f,flow/cts.tcl $(ESTIMATE_HOOK) $(part_common) $(PART)/4_place.odb,--in $(f)) \
		--out $(PART)/5_cts.odb --log $(PART)/logs/5_cts.log \
		"$(part_env) FLOW_ESTIMATE_HOOK=$(ESTIMATE_HOOK) $(call pnr_run,flow/cts.tcl)"

route-tracker_part: cts-tracker_part
	@$(STAGE) --name route-tracker_part --key $(PART)/.route.key \
		$(foreach f,flow/route.tcl $(DECAP) $(ROUTE_HOOK) $(part_common) $(PART)/5_cts.odb,--in $(f)) \
		--out $(PART)/6_route.odb --log $(PART)/logs/6_route.log \
		"$(routed_env) FLOW_ROUTE_HOOK=$(ROUTE_HOOK) $(call pnr_run,flow/route.tcl)"

# ECO on the routed database
# rounds of report, change list and edits, until the targets of
# flow/eco_settings.json are met or a round gains nothing
ECO_SCRIPTS := flow/eco.py flow/eco_changes.py flow/eco_report.tcl flow/eco_apply.tcl flow/eco_settings.json
ECO_REPORT_RUN := openroad -no_splash -exit flow/eco_report.tcl
eco_inputs = $(ECO_SCRIPTS) $(DECAP) $(RCX_RULES) $(PLATFORM_DIR)/setRC.tcl $(TECH)/lefs.txt $(TECH)/dont_use.txt \
	$(foreach corner,slow fast,$(wildcard $(TECH)/lib/$(corner)/*.lib)) $(TECH)/$(SRAM).lib
eco_run = $(PYTHON) flow/eco.py --level $(1) --out $(2) $(if $(3),--db $(3)) --settings flow/eco_settings.json \
	--apply '$(call pnr_run,flow/eco_apply.tcl)' --report '$(ECO_REPORT_RUN)'

eco-tracker_part: route-tracker_part
	@$(STAGE) --name eco-tracker_part --key $(PART)/.eco.key \
		$(foreach f,$(eco_inputs) $(part_common) $(PART)/6_route.odb,--in $(f)) \
		--out $(PART)/6_eco.odb --out $(PART)/reports/eco/rounds.json --log $(PART)/logs/6_eco.log \
		"$(routed_env) $(call eco_run,tracker_part,$(PART))"

finish-tracker_part: eco-tracker_part
	@$(STAGE) --name finish-tracker_part --key $(PART)/.finish.key \
		$(foreach f,flow/finish.tcl $(DECAP) $(part_common) $(PART)/6_eco.odb,--in $(f)) \
		--out $(PART)/final.odb --out $(PART)/final.def --out $(PART)/final.v --out $(PART)/final.spef \
		--log $(PART)/logs/7_finish.log \
		"$(routed_env) $(call pnr_run,flow/finish.tcl)"

# the fakeregfile ships without a layout, so its instances stay empty cells
gds-tracker_part: finish-tracker_part
	@$(STAGE) --name gds-tracker_part --key $(PART)/.gds.key \
		$(foreach f,flow/gds.py $(TECH)/lefs.txt $(PART)/final.def $(CELL_GDS),--in $(f)) \
		--out $(PART)/final.gds --log $(PART)/logs/8_gds.log \
		"$(KLAYOUT_PYTHON) flow/gds.py --def $(PART)/final.def --lefs $(TECH)/lefs.txt \
		--lyt $(PLATFORM_DIR)/KLayout/asap7.lyt $(foreach f,$(CELL_GDS),--gds $(f)) \
		--allow-empty '$(SRAM)' --out $(PART)/final.gds"

picture-final-tracker_part: finish-tracker_part
	FLOW_TECH=$(TECH) PICTURE_DEF=$(PART)/final.def PICTURE_PNG=$(PART)/reports/final.png \
		QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl

# partition views
# each corner's timing view is written in a session of its own
view_run = $(routed_env) FLOW_CORNER=$(1) $(call pnr_run,flow/abstract.tcl)
PART_VIEWS := $(PART)/tracker_part.lef $(PART)/tracker_part_slow.lib $(PART)/tracker_part_typical.lib \
	$(PART)/tracker_part_fast.lib

abstract-tracker_part: finish-tracker_part
	@$(STAGE) --name abstract-tracker_part --key $(PART)/.abstract.key \
		$(foreach f,flow/abstract.tcl flow/layer_rc_tracker_part.tcl $(TECH)/tech.tcl $(PART_SDC) $(wildcard $(SDC_DIR)/tracker_part.common*.sdc) $(PART)/final.odb $(PART)/final.spef,--in $(f)) \
		$(foreach f,$(PART_VIEWS),--out $(f)) --log $(PART)/logs/5_abstract.log \
		"$(call view_run,slow) && $(call view_run,typical) && $(call view_run,fast)"

# top layout
TOP := $(BUILD)/tracker
TOP_SDC := $(SDC_DIR)/tracker.func.sdc
top_env = FLOW_DIR=flow FLOW_LEVEL=tracker FLOW_OUT=$(TOP) FLOW_TECH=$(TECH) FLOW_SDC=$(TOP_SDC) \
	FLOW_BLOCKS=$(PART)/tracker_part
top_common = flow/setup.tcl flow/load_timing.tcl flow/layer_rc_tracker.tcl flow/stage_margin_values.tcl $(TECH)/tech.tcl $(TECH)/tracker.layers.tcl \
	$(TOP_SDC) $(wildcard $(SDC_DIR)/tracker.common*.sdc) $(PART_VIEWS)

$(TOP)/outline.tcl: synth-tracker abstract-tracker_part
	@$(STAGE) --name outline-tracker --key $(TOP)/.outline.key \
		--in flow/top_outline.py --in flow/outline.py --in flow/levels/tracker.json --in $(TOP)/synth_cells.rpt \
		--in $(PART)/tracker_part.lef --in $(TECH)/lefs.txt --out $(TOP)/outline.tcl --out $(TOP)/outline.json \
		"$(PYTHON) flow/top_outline.py flow/levels/tracker.json $(TOP)/synth_cells.rpt $(TECH)/lib/slow $(PART)/tracker_part.lef $(TOP) --lefs $(TECH)/lefs.txt"

# partitions and pins, placed in Python; the floorplan stage applies the file
placement-tracker: $(TOP)/outline.tcl
	@$(STAGE) --name placement-tracker --key $(TOP)/.placement.key \
		$(foreach f,flow/top_placement.py $(placement_common) flow/levels/tracker.json $(TOP)/outline.json $(TOP)/synth.v $(PART)/tracker_part.lef,--in $(f)) \
		--out $(TOP)/placement.txt \
		"$(PYTHON) flow/top_placement.py --settings flow/levels/tracker.json --outline $(TOP)/outline.json \
		--netlist $(TOP)/synth.v --block-lef $(PART)/tracker_part.lef --lefs $(TECH)/lefs.txt \
		--layers $(TECH)/layers.json --tracks $(TRACKS) --out $(TOP)/placement.txt"

floorplan-tracker: placement-tracker
	@$(STAGE) --name floorplan-tracker --key $(TOP)/.floorplan.key \
		$(foreach f,flow/top_floorplan.tcl flow/apply_placement.tcl $(top_common) $(TOP)/outline.tcl $(TOP)/placement.txt $(TOP)/synth.v,--in $(f)) \
		--out $(TOP)/1_floorplan.odb --log $(TOP)/logs/1_floorplan.log \
		"$(top_env) $(call pnr_run,flow/top_floorplan.tcl)"

pdn-tracker: floorplan-tracker
	@$(STAGE) --name pdn-tracker --key $(TOP)/.pdn.key \
		$(foreach f,flow/top_pdn.tcl $(top_common) $(TOP)/outline.tcl $(TOP)/1_floorplan.odb,--in $(f)) \
		--out $(TOP)/2_pdn.odb --log $(TOP)/logs/2_pdn.log \
		"$(top_env) $(call pnr_run,flow/top_pdn.tcl)"

scan-tracker: pdn-tracker
	@$(STAGE) --name scan-tracker --key $(TOP)/.scan.key \
		$(foreach f,flow/top_scan.tcl flow/scan_procs.tcl $(top_common) $(TOP)/outline.tcl $(TOP)/2_pdn.odb,--in $(f)) \
		--out $(TOP)/3_scan.odb --log $(TOP)/logs/3_scan.log \
		"$(top_env) $(call pnr_run,flow/top_scan.tcl)"

place-tracker: scan-tracker
	@$(STAGE) --name place-tracker --key $(TOP)/.place.key \
		$(foreach f,flow/top_place.tcl flow/top_repair.tcl flow/spares.tcl flow/slvt_share.tcl $(PLACE_HOOK) $(top_common) $(TOP)/outline.tcl $(TOP)/3_scan.odb,--in $(f)) \
		--out $(TOP)/4_place.odb --out $(TOP)/place.def --log $(TOP)/logs/4_place.log \
		"$(top_env) FLOW_PLACE_HOOK=$(PLACE_HOOK) $(call pnr_run,flow/top_place.tcl)"

# the checks of the top read CHECK_TOP (default the top's layout),
# CHECK_TOP_DEF its placement
CHECK_TOP ?= $(TOP)
CHECK_TOP_DEF ?= $(CHECK_TOP)/place.def
CHECK_TOP_FLAGS ?=

check-tracker: place-tracker
	$(PYTHON) flow/check_floorplan.py --level tracker --def $(CHECK_TOP_DEF) $(CHECK_TOP_FLAGS) --outline $(TOP)/outline.json \
		--layers $(TECH)/layers.json --settings flow/levels/tracker.json --lefs $(TECH)/lefs.txt \
		--block-lef $(PART)/tracker_part.lef --pending signoff/pending

picture_top = FLOW_TECH=$(TECH) FLOW_BLOCKS=$(PART)/tracker_part PICTURE_DEF=$(TOP)/place.def \
	QT_QPA_PLATFORM=offscreen

picture-tracker: place-tracker
	$(picture_top) PICTURE_PNG=$(TOP)/reports/place.png openroad -exit flow/picture.tcl
	$(picture_top) PICTURE_PNG=$(TOP)/reports/place_left_end.png PICTURE_AREA="0 0 130 128" openroad -exit flow/picture.tcl
	$(PYTHON) flow/congestion_map.py --guide $(TOP)/reports/4_place.guide --def $(TOP)/place.def \
		--tech-lef $$(head -1 $(TECH)/lefs.txt) --outline $(TOP)/outline.json \
		--png $(TOP)/reports/4_place_channel_congestion.png --summary $(TOP)/reports/4_place_channel_congestion.json

# top clock tree, routing and final views
top_routed_env = $(top_env) FLOW_RCX_RULES=$(RCX_RULES)

cts-tracker: place-tracker
	@$(STAGE) --name cts-tracker --key $(TOP)/.cts.key \
		$(foreach f,flow/top_cts.tcl flow/top_repair.tcl flow/top_clock.tcl $(CTS_HOOK) $(ESTIMATE_HOOK) $(top_common) $(TOP)/outline.tcl $(TOP)/4_place.odb,--in $(f)) \
		--out $(TOP)/5_cts.odb --log $(TOP)/logs/5_cts.log \
		"$(top_env) FLOW_CTS_HOOK=$(CTS_HOOK) FLOW_ESTIMATE_HOOK=$(ESTIMATE_HOOK) $(call pnr_run,flow/top_cts.tcl)"

route-tracker: cts-tracker
	@$(STAGE) --name route-tracker --key $(TOP)/.route.key \
		$(foreach f,flow/top_route.tcl flow/top_repair.tcl $(DECAP) $(PLACE_HOOK) $(CTS_HOOK) $(top_common) $(TOP)/5_cts.odb,--in $(f)) \
		--out $(TOP)/6_route.odb --log $(TOP)/logs/6_route.log \
		"$(top_routed_env) FLOW_PLACE_HOOK=$(PLACE_HOOK) FLOW_CTS_HOOK=$(CTS_HOOK) $(call pnr_run,flow/top_route.tcl)"

# trunk balance on the routed top
# passes of timing on extracted wires, one corner a session, then a change
# list for the taps and a new route of the trunk nets that it changes, until
# every group's mean lies within TRUNK_SPREAD ps of the others at both corners
TRUNK_SPREAD ?= 15
TRUNK_PASSES ?= 3
TRUNK_MASTERS := $(foreach size,BUFx12f BUFx16f BUFx24,$(foreach vt,R L,$(size)_ASAP7_75t_$(vt)))
TRUNK_SCRIPTS := flow/trunk_balance.py flow/trunk_balance_report.tcl flow/trunk_balance_apply.tcl flow/load_corner.tcl \
	flow/top_clock.tcl flow/top_repair.tcl
trunk_balance_run = $(PYTHON) flow/trunk_balance.py --out $(TOP) --passes $(TRUNK_PASSES) --spread $(TRUNK_SPREAD) \
	--masters '$(TRUNK_MASTERS)' --apply '$(call pnr_run,flow/trunk_balance_apply.tcl)' \
	--report 'openroad -no_splash -exit flow/trunk_balance_report.tcl'

trunk-tracker-balance: route-tracker
	@$(STAGE) --name trunk-tracker-balance --key $(TOP)/.trunk.key \
		$(foreach f,$(TRUNK_SCRIPTS) $(PLACE_HOOK) $(CTS_HOOK) $(TRUNK_HOOK) $(RCX_RULES) $(top_common) $(TOP)/outline.tcl $(TOP)/6_route.odb,--in $(f)) \
		--out $(TOP)/6_trunk.odb --out $(TOP)/reports/trunk_balance/passes.json --log $(TOP)/logs/6_trunk.log \
		"$(top_routed_env) FLOW_PLACE_HOOK=$(PLACE_HOOK) FLOW_CTS_HOOK=$(CTS_HOOK) FLOW_TRUNK_HOOK=$(TRUNK_HOOK) $(trunk_balance_run)"

# the top's hold repair, on extracted wires of the balanced trunk
hold-tracker: trunk-tracker-balance
	@$(STAGE) --name hold-tracker --key $(TOP)/.hold.key \
		$(foreach f,flow/top_hold.tcl $(PLACE_HOOK) $(CTS_HOOK) $(TOP_ROUTE_HOOK) $(top_common) $(TOP)/6_trunk.odb,--in $(f)) \
		--out $(TOP)/6_hold.odb --log $(TOP)/logs/6_hold.log \
		"$(top_routed_env) FLOW_PLACE_HOOK=$(PLACE_HOOK) FLOW_CTS_HOOK=$(CTS_HOOK) FLOW_ROUTE_HOOK=$(TOP_ROUTE_HOOK) $(call pnr_run,flow/top_hold.tcl)"

# setup is judged with scan_en at 0, as in the route stage
eco-tracker: hold-tracker
	@$(STAGE) --name eco-tracker --key $(TOP)/.eco.key \
		$(foreach f,$(eco_inputs) flow/top_repair.tcl $(PLACE_HOOK) $(CTS_HOOK) $(top_common) $(TOP)/6_hold.odb,--in $(f)) \
		--out $(TOP)/6_eco.odb --out $(TOP)/reports/eco/rounds.json --log $(TOP)/logs/6_eco.log \
		"$(top_routed_env) FLOW_PLACE_HOOK=$(PLACE_HOOK) FLOW_CTS_HOOK=$(CTS_HOOK) $(call eco_run,tracker,$(TOP),6_hold.odb)"

finish-tracker: eco-tracker
	@$(STAGE) --name finish-tracker --key $(TOP)/.finish.key \
		$(foreach f,flow/top_finish.tcl flow/top_clock.tcl $(DECAP) $(top_common) $(TOP)/outline.tcl $(TOP)/6_eco.odb,--in $(f)) \
		--out $(TOP)/final.odb --out $(TOP)/final.def --out $(TOP)/final.v --out $(TOP)/final.spef --log $(TOP)/logs/7_finish.log \
		"$(top_routed_env) $(call pnr_run,flow/top_finish.tcl)"

# the partitions come in as their own GDS, the fakeregfiles inside stay empty
gds-tracker: finish-tracker
	@$(STAGE) --name gds-tracker --key $(TOP)/.gds.key \
		$(foreach f,flow/gds.py $(TECH)/lefs.txt $(PART)/tracker_part.lef $(TOP)/final.def $(PART)/final.gds $(CELL_GDS),--in $(f)) \
		--out $(TOP)/final.gds --log $(TOP)/logs/8_gds.log \
		"$(KLAYOUT_PYTHON) flow/gds.py --def $(TOP)/final.def \
		--lefs <(cat $(TECH)/lefs.txt; echo $(PART)/tracker_part.lef) \
		--lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --gds $(PART)/final.gds $(foreach f,$(CELL_GDS),--gds $(f)) \
		--allow-empty '$(SRAM)' --out $(TOP)/final.gds"

picture-final-tracker: finish-tracker
	FLOW_TECH=$(TECH) FLOW_BLOCKS=$(PART)/tracker_part PICTURE_DEF=$(TOP)/final.def PICTURE_PNG=$(TOP)/reports/final.png \
		QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl
	$(PYTHON) flow/congestion_map.py --guide $(TOP)/reports/6_route.guide --def $(TOP)/final.def \
		--tech-lef $$(head -1 $(TECH)/lefs.txt) --outline $(TOP)/outline.json \
		--png $(TOP)/reports/6_route_channel_congestion.png --summary $(TOP)/reports/6_route_channel_congestion.json

# trunk stages, branch arrivals, common points and the derates' share of the
# worst paths, each corner in a session of its own
TRUNK_REPORTS ?= $(BUILD)/trunk_report
trunk-tracker: finish-tracker
	@mkdir -p $(TRUNK_REPORTS)
	@for corner in slow fast; do \
		$(top_routed_env) FLOW_DB=$(CHECK_TOP)/final.odb FLOW_CORNER=$$corner FLOW_REPORTS=$(TRUNK_REPORTS) \
			$(call pnr_run,flow/trunk_report.tcl) > $(TRUNK_REPORTS)/$$corner.log 2>&1 \
			|| { echo "trunk report: $$corner failed, see $(TRUNK_REPORTS)/$$corner.log"; exit 1; }; \
	done
	@cd $(TRUNK_REPORTS) && head -n 40 trunk_branches.slow.rpt trunk_branches.fast.rpt trunk_common.*.rpt trunk_derates.*.rpt hold_buffers.rpt

timing-tracker: finish-tracker
	signoff run signoff/tracker.toml --only slack,electrical,clocks --out $(BUILD)/signoff/top_timing -j 4

early-tracker: place-tracker
	signoff run signoff/tracker.toml --early $(TOP)/place.def

early-tracker_part: place-tracker_part
	signoff run signoff/tracker_part.toml --early $(PART)/place.def --out $(BUILD)/signoff/tracker_part.early

# equivalence of the placed partition with the RTL
include tools/equivalence.mk

# layout gates: constraints matching nothing, unconstrained endpoints, illegal
# macros and unconnected supplies fail the build
gates-tracker_part: place-tracker_part
	@mkdir -p $(PART)/logs
	$(part_env) GATE_DB=$(PART)/4_place.odb $(call pnr_run,flow/gate_checks.tcl) > $(PART)/logs/gates.log 2>&1 || true
	$(PYTHON) flow/gate_log.py $(PART)/logs/gates.log

# continuous integration
# the function checks with coverage, the partition through placement with its
# gates, its equivalence with the RTL, the early sign-off of both levels and
# the floorplan targets
CI_JOBS ?= 8

ci-function:
	signoff run signoff/tracker.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(BUILD)/signoff/ci.tracker
	signoff run signoff/tracker_part.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(BUILD)/signoff/ci.tracker_part

ci-early: place-tracker_part synth-tracker
	signoff run signoff/tracker_part.toml --early $(PART)/place.def --out $(BUILD)/signoff/ci.tracker_part.early
	signoff run signoff/tracker.toml --early $(BUILD)/tracker/synth.v --out $(BUILD)/signoff/ci.tracker.early

ci: ci-function gates-tracker_part equivalence-tracker_part check-tracker_part ci-early

.PHONY: early-tracker_part gates-tracker_part ci ci-function ci-early

# own checks beside the sign-off command
include tools/checks.mk

slvt-tracker_part: place-tracker_part
	$(PYTHON) flow/slvt_report.py --def $(PART)/place.def

slvt-tracker: place-tracker
	$(PYTHON) flow/slvt_report.py --def $(CHECK_TOP_DEF) --block-def $(PART)/place.def

spares-tracker_part: place-tracker_part
	$(PYTHON) flow/spare_report.py --def $(PART)/place.def --lefs $(TECH)/lefs.txt

spares-tracker: place-tracker
	$(PYTHON) flow/spare_report.py --level tracker --def $(CHECK_TOP_DEF) --lefs $(TECH)/lefs.txt \
		--outline $(TOP)/outline.json --settings flow/levels/tracker.json

# spare cells of the finished layouts with their places, for the hand-off notes
spare-lists: finish-tracker_part finish-tracker
	$(PYTHON) flow/spare_report.py --def $(PART)/final.def --lefs $(TECH)/lefs.txt --list doc/spare_cells_tracker_part.txt
	$(PYTHON) flow/spare_report.py --level tracker --def $(CHECK_TOP)/final.def --lefs $(TECH)/lefs.txt \
		--outline $(TOP)/outline.json --settings flow/levels/tracker.json --list doc/spare_cells_tracker.txt

CLOCK_REPORTS ?= $(BUILD)/clock_report

# each corner in a session of its own
clock-tracker_part: finish-tracker_part
	for corner in slow fast; do \
		$(routed_env) FLOW_DB=$(PART)/final.odb FLOW_CORNER=$$corner FLOW_REPORTS=$(CLOCK_REPORTS)/tracker_part \
			$(call pnr_run,flow/clock_report.tcl) || exit 1; \
	done

clock-tracker: finish-tracker clock-tracker_part
	for corner in slow fast; do \
		$(top_routed_env) FLOW_DB=$(CHECK_TOP)/final.odb FLOW_CORNER=$$corner FLOW_REPORTS=$(CLOCK_REPORTS)/tracker \
			FLOW_BLOCK_CLOCK=$(CLOCK_REPORTS)/tracker_part/clock_insertion.$$corner.tcl \
			$(call pnr_run,flow/clock_report.tcl) || exit 1; \
	done

# layer RC tables against OpenRCX on each routed level
# the router's own extraction is not OpenRCX, so the routed DEF goes to OpenROAD
LAYER_RC := $(BUILD)/layer_rc
layer_rc_run = RC_LEFS="$(2)" RC_DEF=$(1)/final.def RC_OUT=$(LAYER_RC)/$(3) RC_KIT=$(PLATFORM_DIR)/setRC.tcl \
	FLOW_RCX_RULES=$(RCX_RULES) openroad -no_splash -exit flow/layer_rc.tcl > $(LAYER_RC)/$(3)/extract.log 2>&1
layer_rc_levels = --level tracker_part:$(LAYER_RC)/tracker_part:M2-M6:flow/layer_rc_tracker_part.tcl \
	--level tracker:$(LAYER_RC)/tracker:M2-M7:flow/layer_rc_tracker.tcl
# LAYER_RC_KEEP lists earlier extractions in the same form, fitted together with this one
LAYER_RC_KEEP ?=

layer-rc-extract: finish-tracker_part finish-tracker
	@mkdir -p $(LAYER_RC)/tracker_part $(LAYER_RC)/tracker
	$(call layer_rc_run,$(PART),$$(cat $(TECH)/lefs.txt),tracker_part)
	$(call layer_rc_run,$(TOP),$$(cat $(TECH)/lefs.txt) $(PART)/tracker_part.lef,tracker)

layer-rc: layer-rc-extract
	$(PYTHON) flow/layer_rc.py $(layer_rc_levels)

# clock nets against the unit RC that the stages before routing give them
layer-rc-clock: layer-rc-extract
	$(PYTHON) flow/layer_rc.py $(layer_rc_levels) --clock

# fits each level's per-length clock RC, vias included, then checks it
layer-rc-clock-table: layer-rc-extract
	$(PYTHON) flow/layer_rc.py $(layer_rc_levels) --clock --write

# the top's extracted capacitance per micron by layer group and region, and how
# closely the long channel nets are packed
layer-rc-regions: layer-rc-extract
	$(PYTHON) flow/layer_rc_regions.py --dir $(LAYER_RC)/tracker --block tracker_part

# each level's layer groups: capacitance per micron, and the share of their
# wire with another wire on a next track
layer-rc-packing: layer-rc-extract
	$(PYTHON) flow/layer_rc_packing.py --dir $(LAYER_RC)/tracker_part --layers M2,M3,M4,M5,M6
	$(PYTHON) flow/layer_rc_packing.py --dir $(LAYER_RC)/tracker --layers M2,M3,M4,M5,M6,M7

# refits each level's table, then checks it
layer-rc-table: layer-rc-extract
	$(PYTHON) flow/layer_rc.py $(layer_rc_levels) $(foreach run,$(LAYER_RC_KEEP),--level $(run)) --write

# stage margins from each stage's endpoint slacks against timing on the
# OpenRCX parasitics of the routed level
STAGE_MARGINS := $(BUILD)/stage_margins
STAGE_MARGIN_VALUES := flow/stage_margin_values.tcl
margin_stages := place cts global_route signoff
margin_run = FLOW_ESTIMATE_HOOK=$(ESTIMATE_HOOK) MARGIN_STAGE=$(2) MARGIN_OUT=$(STAGE_MARGINS)/$(1) MARGIN_SPEF=$(LAYER_RC)/$(1)/extracted.spef \
	$(call pnr_run,flow/stage_margins.tcl) > $(STAGE_MARGINS)/$(1)/$(2).log 2>&1
# MARGIN_KEEP lists earlier measurements as NAME:DIR, whose larger margins the table keeps
MARGIN_KEEP ?=
# ps that a written table adds to each measured margin: between rebuilds of one
# RTL that differed only in their margins, a setup shift moved by up to 14.1 ps
# and a hold shift by up to 10.3 ps (runs record Stage margins, section
# Partition of the steering projections)
MARGIN_HEADROOM ?= setup:15 hold:11
margin_levels = --level tracker_part:$(STAGE_MARGINS)/tracker_part --level tracker:$(STAGE_MARGINS)/tracker

margin_measure = mkdir -p $(STAGE_MARGINS)/tracker_part $(STAGE_MARGINS)/tracker; \
	for stage in $(margin_stages); do \
		$(part_env) $(call margin_run,tracker_part,$$stage) || exit 1; \
		$(top_env) FLOW_PLACE_HOOK=$(PLACE_HOOK) FLOW_CTS_HOOK=$(CTS_HOOK) $(call margin_run,tracker,$$stage) || exit 1; \
	done

stage-margins-run: layer-rc-extract
	@$(margin_measure)

stage-margins: stage-margins-run
	$(PYTHON) flow/stage_margins.py $(margin_levels) --values $(STAGE_MARGIN_VALUES) --csv $(STAGE_MARGINS)/shift.csv

stage-margins-table: stage-margins-run
	$(PYTHON) flow/stage_margins.py $(margin_levels) $(foreach run,$(MARGIN_KEEP),--level $(run)) \
		--values $(STAGE_MARGIN_VALUES) --csv $(STAGE_MARGINS)/shift.csv --write $(foreach h,$(MARGIN_HEADROOM),--headroom $(h))

# refits on the final layouts of a release
# the signal layers first, then the clock values, then the stage margins, each
# stage timed with the new tables as the next build will time it. the
# extraction and the shifts are kept in FITS/FIT_NAME, for LAYER_RC_KEEP and
# MARGIN_KEEP of a later refit. the layouts built on the new tables are then
# checked by layer-rc, layer-rc-clock and stage-margins, since a table is
# judged on a layout that it was not fitted to
FITS ?= $(BUILD)/fits
FIT_NAME ?= last

refit-tables: layer-rc-extract
	$(PYTHON) flow/layer_rc.py $(layer_rc_levels) $(foreach run,$(LAYER_RC_KEEP),--level $(run)) --write
	$(PYTHON) flow/layer_rc.py $(layer_rc_levels) --clock --write
	@$(margin_measure)
	$(PYTHON) flow/stage_margins.py $(margin_levels) $(foreach run,$(MARGIN_KEEP),--level $(run)) \
		--values $(STAGE_MARGIN_VALUES) --csv $(STAGE_MARGINS)/shift.csv --write $(foreach h,$(MARGIN_HEADROOM),--headroom $(h))
	@rm -rf $(FITS)/$(FIT_NAME) && mkdir -p $(FITS)/$(FIT_NAME)
	cp -r $(LAYER_RC) $(STAGE_MARGINS) $(FITS)/$(FIT_NAME)/

# flat timing across the hierarchy, each mode and corner in a session of its own
FLAT ?= $(BUILD)/flat
# the router's extraction (final.spef) by default; flat-timing-rcx reads the
# OpenRCX extraction of make layer-rc-extract instead, the one that sign-off
# and the routed ECO read
flat_run = FLOW_TECH=$(TECH) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(3)/$(1).$(2) \
	FLAT_PART_NETLIST=$(PART)/final.v FLAT_TOP_NETLIST=$(CHECK_TOP)/final.v \
	FLAT_PART_SPEF=$(4) FLAT_TOP_SPEF=$(5) \
	$(call pnr_run,flow/flat_timing.tcl) > $(3)/$(1).$(2).log 2>&1
flat_runs = @mkdir -p $(1); status=0; \
	for run in "func slow" "func fast" "shift slow" "shift fast"; do \
		set -- $$run; \
		if $(call flat_run,$$1,$$2,$(1),$(2),$(3)); then echo "flat timing $$1 $$2: passed"; \
		else echo "flat timing $$1 $$2: FAILED, see $(1)/$$1.$$2"; status=1; fi; \
		cat $(1)/$$1.$$2/summary.txt 2>/dev/null | sed 's/^/  /'; \
	done; exit $$status

flat-timing: finish-tracker_part finish-tracker
	$(call flat_runs,$(FLAT),$(PART)/final.spef,$(CHECK_TOP)/final.spef)

flat-timing-rcx: layer-rc-extract
	$(call flat_runs,$(BUILD)/flat_rcx,$(LAYER_RC)/tracker_part/extracted.spef,$(LAYER_RC)/tracker/extracted.spef)

# sign-off
# every level from its sources to GDS, the sign-off command on the partition and
# then on the top, and the project's own checks; every step runs, and the
# target fails at the end if any of them failed
# the sign-off command's own thread count is fixed, as the flow's is, so that
# a run repeats; SIGNOFF_FLAGS takes --record
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
OWN_CHECKS := check-tracker_part check-tracker slvt-tracker_part slvt-tracker spares-tracker_part spares-tracker \
	clock-tracker_part clock-tracker \
	reset-sim scan-sim-tracker_part scan-sim-tracker flat-timing layer-rc layer-rc-clock stage-margins trunk-tracker

# the partition's run goes on while the top is built, and the top's while the
# own checks run; each run's output follows when it ends
signoff_run = { signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(1) \
	> $(BUILD)/signoff/$(1).log 2>&1 || touch $(BUILD)/signoff/$(1).failed; }

signoff: gds-tracker_part abstract-tracker_part
	@status=0; mkdir -p $(BUILD)/signoff; rm -f $(BUILD)/signoff/*.failed; \
	$(call signoff_run,tracker_part) & \
	$(MAKE) --no-print-directory gds-tracker || status=1; \
	wait; cat $(BUILD)/signoff/tracker_part.log; \
	$(call signoff_run,tracker) & \
	for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	wait; cat $(BUILD)/signoff/tracker.log; \
	for level in tracker_part tracker; do \
		if [ -e $(BUILD)/signoff/$$level.failed ]; then echo "signoff: $$level failed"; status=1; fi; \
	done; exit $$status

.PHONY: slvt-tracker_part slvt-tracker spares-tracker_part spares-tracker spare-lists clock-tracker_part clock-tracker flat-timing flat-timing-rcx signoff trunk-tracker \
	layer-rc-extract layer-rc layer-rc-clock layer-rc-clock-table layer-rc-regions layer-rc-packing layer-rc-table stage-margins-run stage-margins stage-margins-table \
	refit-tables

# hand-off views and their checks
include flow/handoff.mk

# layout damage for faults
FAULT_SCRIPT ?=

fault-layout:
	@test -n "$(FAULT_SCRIPT)" || { echo "fault-layout: give FAULT_SCRIPT"; exit 1; }
	$(call pnr_run,$(FAULT_SCRIPT))

.PHONY: fault-layout
