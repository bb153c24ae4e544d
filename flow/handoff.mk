# hand-off views of both levels from their routed layouts
HANDOFF := $(BUILD)/handoff
HANDOFF_TOP ?= $(TOP)
HANDOFF_TOP_STAGE ?= finish-tracker
HANDOFF_LEVELS := tracker_part tracker
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_COMMIT := $(shell git rev-parse HEAD)$(if $(shell git status --porcelain --untracked-files=no),-modified)

level_dir = $(if $(filter tracker,$(1)),$(HANDOFF_TOP),$(PART))
level_blocks = $(if $(filter tracker,$(1)),FLOW_BLOCKS=$(PART)/tracker_part)
level_block_views = $(if $(filter tracker,$(1)),$(PART_VIEWS))
level_sdc = $(SDC_DIR)/$(1).$(2).sdc $(wildcard $(SDC_DIR)/$(1).common*.sdc)

handoff_views = $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).spef \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib)
handoff_netlists = $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_physical.v
handoff_sdcs = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(1)_$(mode).sdc)
handoff_files = $(call handoff_views,$(1)) $(call handoff_netlists,$(1)) $(call handoff_sdcs,$(1)) \
	$(HANDOFF)/$(1)/$(1)_scan.json

.PHONY: abstract-tracker handoff handoff-manifest handoff-check integration-figures

# top views
# each corner in a session of its own, like the partition's
TOP_VIEWS := $(HANDOFF_TOP)/tracker.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/tracker_$(corner).lib)
top_view_run = $(top_env) FLOW_OUT=$(HANDOFF_TOP) FLOW_CORNER=$(1) $(call pnr_run,flow/top_abstract.tcl)

abstract-tracker: $(HANDOFF_TOP_STAGE) abstract-tracker_part
	@$(STAGE) --name abstract-tracker --key $(HANDOFF_TOP)/.abstract.key \
		$(foreach f,flow/top_abstract.tcl flow/layer_rc_tracker.tcl $(TECH)/tech.tcl $(call level_sdc,tracker,func) \
			$(PART_VIEWS) $(HANDOFF_TOP)/final.odb $(HANDOFF_TOP)/final.spef,--in $(f)) \
		$(foreach f,$(TOP_VIEWS),--out $(f)) --log $(HANDOFF_TOP)/logs/9_abstract.log \
		"$(call top_view_run,slow) && $(call top_view_run,typical) && $(call top_view_run,fast)"

# layout, abstract, timing views and parasitics
# the kit's extraction rules hold one model, so the one extraction of the
# finish step serves every corner
handoff-views-%: gds-% abstract-%
	@mkdir -p $(HANDOFF)/$*
	@$(STAGE) --name $@ --key $(call level_dir,$*)/.handoff_views.key \
		$(foreach f,final.gds $*.lef final.spef $(foreach corner,$(HANDOFF_CORNERS),$*_$(corner).lib),--in $(call level_dir,$*)/$(f)) \
		$(foreach f,$(call handoff_views,$*),--out $(f)) \
		"cp $(call level_dir,$*)/final.gds $(HANDOFF)/$*/$*.gds && cp $(call level_dir,$*)/$*.lef $(HANDOFF)/$*/ && \
		cp $(call level_dir,$*)/final.spef $(HANDOFF)/$*/$*.spef && \
		cp $(foreach corner,$(HANDOFF_CORNERS),$(call level_dir,$*)/$*_$(corner).lib) $(HANDOFF)/$*/"

# netlists, with and without taps, fill and decaps
handoff-netlist-%: finish-%
	@mkdir -p $(HANDOFF)/$*
	@$(STAGE) --name $@ --key $(call level_dir,$*)/.handoff_netlist.key \
		--in flow/write_netlist.tcl --in flow/physical_netlist.tcl --in $(call level_dir,$*)/final.odb \
		$(foreach f,$(call handoff_netlists,$*),--out $(f)) --log $(call level_dir,$*)/logs/handoff_netlist.log \
		"FLOW_DB=$(call level_dir,$*)/final.odb FLOW_NETLIST=$(HANDOFF)/$*/$*.v $(call pnr_run,flow/write_netlist.tcl) && \
		FLOW_DB=$(call level_dir,$*)/final.odb FLOW_NETLIST=$(HANDOFF)/$*/$*_physical.v $(call pnr_run,flow/physical_netlist.tcl)"

# constraints of each mode, written out against the routed layout with the
# reference register of the port delays resolved
sdc_run = FLOW_OUT=$(call level_dir,$(1)) FLOW_TECH=$(TECH) $(call level_blocks,$(1)) FLOW_MODE=$(2) \
	FLOW_SDC=$(SDC_DIR)/$(1).$(2).sdc HANDOFF_SDC=$(HANDOFF)/$(1)/$(1)_$(2).sdc $(call pnr_run,flow/handoff_sdc.tcl)

handoff-sdc-%: finish-% abstract-tracker_part
	@mkdir -p $(HANDOFF)/$*
	@$(STAGE) --name $@ --key $(call level_dir,$*)/.handoff_sdc.key \
		$(foreach f,flow/handoff_sdc.tcl $(TECH)/tech.tcl $(foreach mode,$(HANDOFF_MODES),$(call level_sdc,$*,$(mode))) \
			$(call level_block_views,$*) $(call level_dir,$*)/final.odb $(call level_dir,$*)/final.spef,--in $(f)) \
		$(foreach f,$(call handoff_sdcs,$*),--out $(f)) --log $(call level_dir,$*)/logs/handoff_sdc.log \
		"$(call sdc_run,$*,func) && $(call sdc_run,$*,shift)"

# scan chains, traced through the hand-off netlists
scan_netlists = $(HANDOFF)/$(1)/$(1).v $(if $(filter tracker,$(1)),$(HANDOFF)/tracker_part/tracker_part.v)
scan_log = $(if $(filter tracker,$(1)),$(TOP),$(PART))/logs/3_scan.log
scan_reports = --report $(call scan_log,$(1)) \
	$(if $(filter tracker,$(1)),--block-report $(PART)/logs/3_scan.log)

handoff-scan-tracker_part: handoff-netlist-tracker_part handoff-sdc-tracker_part
handoff-scan-tracker: handoff-netlist-tracker handoff-netlist-tracker_part handoff-sdc-tracker
handoff-scan-%:
	@$(STAGE) --name $@ --key $(call level_dir,$*)/.handoff_scan.key \
		$(foreach f,tests/scan/chains.py $(call scan_netlists,$*) $(HANDOFF)/$*/$*_shift.sdc \
			$(call scan_log,$*) $(if $(filter tracker,$*),$(PART)/logs/3_scan.log),--in $(f)) \
		--out $(HANDOFF)/$*/$*_scan.json --log $(call level_dir,$*)/logs/handoff_scan.log \
		"$(PYTHON) tests/scan/chains.py --top $* $(foreach f,$(call scan_netlists,$*),--netlist $(f)) $(call scan_reports,$*) \
		--shift-sdc $(HANDOFF)/$*/$*_shift.sdc --describe $(HANDOFF)/$*/$*_scan.json"

# manifest
HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level)))

handoff-manifest: $(foreach level,$(HANDOFF_LEVELS),handoff-views-$(level) handoff-netlist-$(level) handoff-sdc-$(level) handoff-scan-$(level))
	@$(STAGE) --name $@ --key $(HANDOFF)/.manifest.key \
		$(foreach f,flow/handoff_manifest.py $(HANDOFF_FILES),--in $(f)) --out $(HANDOFF)/manifest.json \
		"$(PYTHON) flow/handoff_manifest.py --commit $(HANDOFF_COMMIT) --root $(HANDOFF) --out $(HANDOFF)/manifest.json $(HANDOFF_FILES)"

handoff: handoff-manifest

# timing views against flat timing
# each view at its corner against flat timing of its level: the partition
# alone, the top with both netlists and each copy's own parasitics. a
# condition is an input slew in ps and an output load in fF, first the ideal
# edge into the constraints' port load, then a slow edge into a larger load.
# every arc must agree within 5 ps.
HANDOFF_CHECK := $(BUILD)/handoff_check
LIBERTY_CONDITIONS := 0 4 40 20
LIBERTY_TOLERANCE_PS := 5

# the reset inputs and scan_en into the apb registers are bounded by
# exceptions to their capture registers, which a view leaves out, so their
# checks are listed and not compared
LIBERTY_UNCOMPARED_tracker := rst_n:clk apb_presetn:apb_pclk scan_en:apb_pclk

flat_netlists = FLAT_PART_NETLIST=$(PART)/final.v FLAT_PART_SPEF=$(PART)/final.spef \
	$(if $(filter tracker,$(1)),FLAT_TOP_NETLIST=$(HANDOFF_TOP)/final.v FLAT_TOP_SPEF=$(HANDOFF_TOP)/final.spef)
flat_inputs = $(PART)/final.v $(PART)/final.spef $(if $(filter tracker,$(1)),$(HANDOFF_TOP)/final.v $(HANDOFF_TOP)/final.spef)
liberty_figures_run = FLOW_TECH=$(TECH) FLOW_LEVEL=$(1) FLOW_CORNER=$(2) FLOW_SDC=$(SDC_DIR)/$(1).func.sdc \
	CHECK_OUT=$(HANDOFF_CHECK)/$(1)_$(2).flat CHECK_CONDITIONS='$(LIBERTY_CONDITIONS)' $(call flat_netlists,$(1)) \
	$(call pnr_run,flow/liberty_check.tcl)

liberty-figures-%: finish-% handoff-views-%
	@mkdir -p $(HANDOFF_CHECK)
	@$(STAGE) --name $@ --key $(HANDOFF_CHECK)/.$*_flat.key \
		$(foreach f,flow/liberty_check.tcl $(TECH)/tech.tcl $(call level_sdc,$*,func) $(call flat_inputs,$*),--in $(f)) \
		$(foreach corner,$(HANDOFF_CORNERS),--out $(HANDOFF_CHECK)/$*_$(corner).flat) --log $(HANDOFF_CHECK)/$*_flat.log \
		"$(foreach corner,$(HANDOFF_CORNERS),$(call liberty_figures_run,$*,$(corner)) &&) true"

check-liberty-%: liberty-figures-%
	@status=0; \
	for corner in $(HANDOFF_CORNERS); do \
		$(PYTHON) flow/liberty_check.py --liberty $(HANDOFF)/$*/$*_$$corner.lib --flat $(HANDOFF_CHECK)/$*_$$corner.flat \
			--tolerance $(LIBERTY_TOLERANCE_PS) --uncompared $(LIBERTY_UNCOMPARED_$*) \
			--report $(HANDOFF_CHECK)/$*_$$corner.liberty.rpt || status=1; \
	done; exit $$status

# the abstract against the layout: outline, pin names, shapes and layers
check-lef-%: handoff-views-%
	$(KLAYOUT_PYTHON) flow/lef_gds_check.py --lef $(HANDOFF)/$*/$*.lef --gds $(HANDOFF)/$*/$*.gds \
		--lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --report $(HANDOFF_CHECK)/$*.lef.rpt

handoff-check:
	@status=0; \
	for check in $(foreach level,$(HANDOFF_LEVELS),check-lef-$(level) check-liberty-$(level)); do \
		$(MAKE) --no-print-directory $$check || { echo "handoff-check: $$check failed"; status=1; }; \
	done; exit $$status

# figures of the integration notes
# clock arrivals from the hand-off files read flat, one corner a session, then
# the top's views, abstract and chains and the trunk report of the same layout
# the manifest names the checkout that wrote the hand-off, which need not be
# the commit of the layouts, so the heading names them from here
INTEGRATION_LAYOUTS ?= commit 34ae8f5 (hand-off run 6)
INTEGRATION_FIGURES := $(HANDOFF_CHECK)/integration_figures.txt
integration_files = tracker/tracker.v tracker/tracker.spef tracker/tracker_func.sdc \
	tracker_part/tracker_part.v tracker_part/tracker_part.spef
clock_arrivals_run = FLOW_TECH=$(TECH) FLOW_CORNER=$(1) FIGURES_HANDOFF=$(HANDOFF) \
	FIGURES_OUT=$(HANDOFF_CHECK)/clock_arrivals_$(1).txt $(call pnr_run,flow/integration_figures.tcl)

# the trunk report of the shipped top
HANDOFF_TRUNK := $(BUILD)/trunk_report_handoff

integration-figures: handoff
	@$(MAKE) --no-print-directory trunk-tracker CHECK_TOP=$(HANDOFF_TOP) TRUNK_REPORTS=$(HANDOFF_TRUNK) > /dev/null
	@mkdir -p $(HANDOFF_CHECK)
	@$(STAGE) --name clock-arrivals --key $(HANDOFF_CHECK)/.clock_arrivals.key \
		$(foreach f,flow/integration_figures.tcl $(TECH)/tech.tcl $(addprefix $(HANDOFF)/,$(integration_files)),--in $(f)) \
		$(foreach corner,$(HANDOFF_CORNERS),--out $(HANDOFF_CHECK)/clock_arrivals_$(corner).txt) \
		--log $(HANDOFF_CHECK)/clock_arrivals.log \
		"$(foreach corner,$(HANDOFF_CORNERS),$(call clock_arrivals_run,$(corner)) &&) true"
	$(PYTHON) flow/integration_figures.py --handoff $(HANDOFF) --trunk $(HANDOFF_TRUNK) \
		--arrivals $(HANDOFF_CHECK)/clock_arrivals_ --layouts '$(INTEGRATION_LAYOUTS)' --out $(INTEGRATION_FIGURES)

# the shipped top's own stages
HANDOFF_TOP_GDS ?= gds-tracker
handoff-views-tracker: $(HANDOFF_TOP_GDS)
handoff-netlist-tracker handoff-sdc-tracker liberty-figures-tracker: $(HANDOFF_TOP_STAGE)
