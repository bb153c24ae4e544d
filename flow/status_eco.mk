# status register ECO on the released top
# the released sources stay as they are, and the patches in eco/ go onto a
# copy of them, in the order of their names
STATUS := $(BUILD)/status
STATUS_SOURCE := $(STATUS)/source
STATUS_PATCHES := $(sort $(wildcard eco/*.patch))
status_sources = $(sort $(shell find rtl tb tests model -type f -not -name '*.pyc' 2>/dev/null))

status-source:
	@$(STAGE) --name status-source --key $(STATUS)/.source.key \
		$(foreach f,$(status_sources) $(STATUS_PATCHES),--in $(f)) \
		--out $(STATUS_SOURCE)/patches.txt \
		"rm -rf $(STATUS_SOURCE) && mkdir -p $(STATUS_SOURCE) && cp -r rtl tb tests model $(STATUS_SOURCE)/ \
		&& find $(STATUS_SOURCE) -name __pycache__ -prune -exec rm -rf {} + \
		&& for p in $(STATUS_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(STATUS_SOURCE) < \$$p || exit 1; echo \$$p; done \
		> $(STATUS_SOURCE)/patches.txt"

.PHONY: status-source

# synthesis of the patched rtl, for equivalence and for the change list alone
STATUS_TOP := $(BUILD)/tracker_status
STATUS_RTL := $(patsubst $(RTL_DIR)/%,$(STATUS_SOURCE)/rtl/%,$(RTL))

status-synth: status-source tech
	@mkdir -p $(STATUS_TOP)
	@$(STAGE) --name status-synth --key $(STATUS_TOP)/.synth.key \
		$(foreach f,$(SYNTH_INPUTS) $(STATUS_SOURCE)/patches.txt $(STATUS_RTL) $(wildcard $(SDC_DIR)/tracker.*.sdc) \
			$(TECH)/synth_libs.txt $(TECH)/dont_use.txt $(TECH)/$(SRAM).lib,--in $(f)) \
		--out $(STATUS_TOP)/synth.v --log $(STATUS_TOP)/logs/synth.log \
		'$(call synth_run,tracker,$(STATUS_TOP),$(SDC_DIR)/tracker.func.sdc,$(TECH)/synth_libs.txt,$(TECH)/dont_use.txt,$(STATUS_RTL),tracker_part $(sram_model),)'

.PHONY: status-synth

# change list: the patched netlist against the released top's
STATUS_LIBS = $(sort $(wildcard $(TECH)/lib/slow/*.lib)) $(TECH)/$(SRAM).lib $(PART)/tracker_part_slow.lib

status-changes: status-synth finish-tracker abstract-tracker_part
	@$(STAGE) --name status-changes --key $(STATUS_TOP)/.changes.key \
		$(foreach f,flow/status_changes.py $(STATUS_TOP)/synth.v $(TOP)/final.v $(TOP)/final.def $(STATUS_LIBS),--in $(f)) \
		--out $(STATUS_TOP)/changes.csv --out $(STATUS_TOP)/changes.json --log $(STATUS_TOP)/logs/changes.log \
		"$(PYTHON) flow/status_changes.py --released $(TOP)/final.v --released-def $(TOP)/final.def \
		--patched $(STATUS_TOP)/synth.v $(foreach f,$(STATUS_LIBS),--liberty $(f)) --constant scan_en=0 \
		--out $(STATUS_TOP)/changes.csv --summary $(STATUS_TOP)/changes.json"

# the change on the released final database: new cells on the fill beside
# the response registers, and the touched nets routed again
status_env = FLOW_DIR=flow FLOW_LEVEL=tracker FLOW_OUT=$(STATUS_TOP) FLOW_TECH=$(TECH) FLOW_SDC=$(TOP_SDC) \
	FLOW_BLOCKS=$(PART)/tracker_part FLOW_RCX_RULES=$(RCX_RULES)

status-apply: status-changes
	@$(STAGE) --name status-apply --key $(STATUS_TOP)/.apply.key \
		$(foreach f,flow/status_apply.tcl $(STATUS_ROUTE_HOOK) $(top_common) $(TOP)/final.odb $(STATUS_TOP)/changes.csv,--in $(f)) \
		--out $(STATUS_TOP)/6_eco.odb --log $(STATUS_TOP)/logs/6_status.log \
		"$(status_env) FLOW_STATUS_ROUTE_HOOK=$(STATUS_ROUTE_HOOK) STATUS_DB_IN=$(TOP)/final.odb STATUS_CHANGES=$(STATUS_TOP)/changes.csv $(call pnr_run,flow/status_apply.tcl)"

# the gaps filled again, final views and timing, as at the release
status-finish: status-apply
	@cp $(TOP)/outline.tcl $(TOP)/outline.json $(STATUS_TOP)/
	@$(STAGE) --name status-finish --key $(STATUS_TOP)/.finish.key \
		$(foreach f,flow/top_finish.tcl flow/top_clock.tcl $(top_common) $(STATUS_TOP)/outline.tcl $(STATUS_TOP)/6_eco.odb,--in $(f)) \
		--out $(STATUS_TOP)/final.odb --out $(STATUS_TOP)/final.def --out $(STATUS_TOP)/final.v --out $(STATUS_TOP)/final.spef \
		--log $(STATUS_TOP)/logs/7_finish.log \
		"$(status_env) $(call pnr_run,flow/top_finish.tcl)"

status-gds: status-finish gds-tracker_part
	@$(STAGE) --name status-gds --key $(STATUS_TOP)/.gds.key \
		$(foreach f,flow/gds.py $(TECH)/lefs.txt $(PART)/tracker_part.lef $(STATUS_TOP)/final.def $(PART)/final.gds $(CELL_GDS),--in $(f)) \
		--out $(STATUS_TOP)/final.gds --log $(STATUS_TOP)/logs/8_gds.log \
		"$(KLAYOUT_PYTHON) flow/gds.py --def $(STATUS_TOP)/final.def \
		--lefs <(cat $(TECH)/lefs.txt; echo $(PART)/tracker_part.lef) \
		--lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --gds $(PART)/final.gds $(foreach f,$(CELL_GDS),--gds $(f)) \
		--allow-empty '$(SRAM)' --out $(STATUS_TOP)/final.gds"

.PHONY: status-changes status-apply status-finish status-gds

# the change list against both netlists, on patterns of another seed
status-verify: status-changes
	$(PYTHON) flow/status_changes.py --released $(TOP)/final.v --released-def $(TOP)/final.def \
		--patched $(STATUS_TOP)/synth.v $(foreach f,$(STATUS_LIBS),--liberty $(f)) --constant scan_en=0 \
		--seed 2 --verify $(STATUS_TOP)/changes.csv

.PHONY: status-verify
