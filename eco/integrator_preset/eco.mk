# Release 1.1, the integrator preset, as a functional ECO on the routed top
# of release 1.0.1. Included by the Makefile after its own variables.

ECO = integrator_preset
ECO_DIR = eco/$(ECO)
ECO_BUILD = $(BUILD)/eco/$(ECO)
ECO_SOURCE = $(ECO_BUILD)/src
ECO_PATCHES = $(wildcard $(ECO_DIR)/rtl.patch $(ECO_DIR)/model.patch $(ECO_DIR)/tb.patch $(ECO_DIR)/cases.patch)
ECO_TREE = $(sort $(wildcard rtl/*.sv tb/*.sv model/*.py) $(shell find tests/cases -type f 2>/dev/null))

.PHONY: eco-source

# The patched sources: a copy of the frozen RTL, model, testbench and cases
# with the change's patches applied, rebuilt when any of them changes
$(eval $(call key_rule,$(ECO_BUILD)/source.key,$(ECO_TREE) $(ECO_PATCHES),))

eco-source: $(ECO_SOURCE)/.applied
$(ECO_SOURCE)/.applied: $(ECO_BUILD)/source.key
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)/tests
	cp -r rtl tb model $(ECO_SOURCE)/
	cp -r tests/cases $(ECO_SOURCE)/tests/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCE) < $$patch || exit 1; done
	cd $(ECO_SOURCE) && find rtl tb model tests -type f | sort | xargs sha256sum > .applied

# Synthesis of the patched top with the released settings and constraints
ECO_RTL = $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(call design_files,ted_top))
ECO_LAYOUT = $(ECO_BUILD)/layout
ECO_INPUTS = $(ECO_SOURCE)/.applied $(SDCS_ted_top) tools/synth.tcl
$(eval $(call key_rule,$(ECO_BUILD)/synth.key,$(ECO_INPUTS),$(SYNTH_SETTINGS)))

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.key
	@mkdir -p $(@D)/logs $(@D)/reports
	DESIGN=ted_top RTL_FILES="$(ECO_RTL)" SDC_FILE=$(SDC_ted_top) \
	LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF)" OUT_DIR=$(@D) BLACKBOXES=ted_partition DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	$(SYNTH) > $(@D)/logs/synth.log 2>&1

# The netlist difference against the released synthesis, confined to the
# top's ring node and loop filter, and the cells that the layout still holds
PARTITION_OUTPUTS = ted_partition=corr_data,corr_full,corr_valid,ring_out_data,ring_out_frame,scan_out
$(ECO_BUILD)/patch.tcl: $(ECO_BUILD)/synth.v $(TOP)/synth.v $(TOP)/route.v scripts/netlist_patch.py $(ECO_DIR)/eco.mk
	python3 scripts/netlist_patch.py --old $(TOP)/synth.v --new $(ECO_BUILD)/synth.v --routed $(TOP)/route.v \
	  --top ted_top --lib $(SS_LIBS) --block-outputs $(PARTITION_OUTPUTS) --prefix eco_preset \
	  --rewire "u_ring_node.config_core[0]=u_loop_filter.loop_enable" --inside "u_loop_filter.integrator*" --shallow-levels 8 \
	  --allow u_ring_node. u_loop_filter. --inserted "scan_out*" "u_partition_*/scan_in*" --out $@ --summary $(ECO_BUILD)/patch_summary.txt

# The change on the routed top of release 1.0.1
ECO_STAGE_INPUTS = $(ECO_BUILD)/patch.tcl $(TOP)/route.odb $(TOP)/reports/scan_chains.txt $(SDCS_ted_top) $(BOUND_INPUTS) \
	$(PARTITION_CLOCKS) $(PARTITION)/routed/ted_partition_ss.lib $(PARTITION)/routed/ted_partition_ff.lib \
	flow/eco_functional.tcl $(ECO_DIR)/settings.tcl $(FLOW_COMMON) flow/ted_top/setup.tcl $(wildcard $(LAYOUT_HOOKS)/ted_top/eco_functional.tcl)
$(eval $(call key_rule,$(ECO_LAYOUT)/route.key,$(ECO_STAGE_INPUTS),$(LAYOUT_SETTINGS)))

$(ECO_LAYOUT)/route.odb $(ECO_LAYOUT)/route.def $(ECO_LAYOUT)/route.spef $(ECO_LAYOUT)/route.v &: $(ECO_LAYOUT)/route.key
	@mkdir -p $(ECO_LAYOUT)/logs $(ECO_LAYOUT)/reports
	DESIGN=ted_top STAGE=route BUILD_DIR=$(TOP) SDC_FILE=$(SDC_ted_top) \
	LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) $(PARTITION)/routed/ted_partition.lef" \
	$(ROUTED_BLOCK_LIBS) $(BOUND_ted_top) ECO_BUILD_DIR=$(ECO_LAYOUT) ECO_START=$(TOP)/route.odb \
	ECO_PATCH=$(ECO_BUILD)/patch.tcl ECO_SETTINGS=$(ECO_DIR)/settings.tcl ECO_CHAINS_IN=$(TOP)/reports/scan_chains.txt \
	$(LAYOUT) -threads $(THREADS) -log $(ECO_LAYOUT)/logs/eco.log flow/eco_functional.tcl > /dev/null

$(ECO_LAYOUT)/route.gds: $(ECO_LAYOUT)/route.odb $(PARTITION)/route.gds $(PARTITION)/routed/ted_partition.lef flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(ECO_LAYOUT)/route.def --top ted_top --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) $(PARTITION)/routed/ted_partition.lef \
	  --gds $(CELL_GDS) $(PARTITION)/route.gds --allow-empty '$(GDS_ALLOW_EMPTY)' \
	  --out $@ > $(ECO_LAYOUT)/logs/gds.log 2>&1

.PHONY: eco eco-route
eco-route: $(ECO_LAYOUT)/route.odb
eco: $(ECO_LAYOUT)/route.gds

# Equivalence with the patched RTL: the ECO's routed top, and the routed
# partition of release 1.0.1, whose logic the change must leave as it was
ECO_PARTITION_RTL = $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(call design_files,ted_partition))
.PHONY: eco-equivalence eco-equivalence-top eco-equivalence-partition
eco-equivalence: eco-equivalence-partition eco-equivalence-top
eco-equivalence-top: $(ECO_LAYOUT)/route.v $(ECO_BUILD)/synth.v
	OUT_DIR=$(ECO_BUILD)/equivalence LIB_FILES="$(SS_LIBS)" BLACKBOXES=ted_partition SCAN_ENTRY=u_partition_0 \
	  $(EQUIVALENCE) ted_top $(ECO_LAYOUT)/route.v $(ECO_BUILD)/stages $(ECO_RTL)
eco-equivalence-partition: $(PARTITION)/route.v $(ECO_SOURCE)/.applied
	OUT_DIR=$(ECO_BUILD)/equivalence_partition LIB_FILES="$(SS_LIBS)" BLACKBOXES=fakeregfile_32x46 BOX_LIB_FILES=$(SRAM_LIB) \
	  $(EQUIVALENCE) ted_partition $(PARTITION)/route.v $(PARTITION)/stages $(ECO_PARTITION_RTL)

# Own checks of release 1.1: the checks of make checks on the ECO's routed
# top beside the released partition, into folders of their own. The top's
# DEF is named by its absolute path, since the relative one is a target of
# the ECO's layout rule above, whose key would start the layout again. The
# checks read sign-off's whole run of the ECO (ECO_SIGNOFF_RUN) for the IR
# sum and the top's model, and the budget table goes to the build, not doc/.
# ECO_RUN names the ECO's layout run in runs/.
ECO_CHECKS = $(ECO_BUILD)/checks
ECO_RUN ?= $(ECO)
ECO_SIGNOFF_RUN ?= ted_top_eco
ECO_SIGNOFF = $(SIGNOFF_OUT)/$(ECO_SIGNOFF_RUN)
ECO_MODEL_RUN ?= $(ECO_SIGNOFF)
ECO_CHECK_SPEF ?= $(ECO_LAYOUT)/route.spef
ECO_VIEWS = $(HANDOFF_VIEWS)/release_1.1
ECO_CHECK_SETTINGS = CHECKS=$(ECO_CHECKS) CHECK_DEF_ted_top=$(abspath $(ECO_LAYOUT)/route.def) \
	CHECK_SPEF_ted_top=$(ECO_CHECK_SPEF) CHECK_CHAINS_ted_top=$(ECO_LAYOUT)/reports/scan_chains.txt \
	CHECK_SIGNOFF_OUT=$(SIGNOFF_OUT) CHECK_TOP_RUN=$(ECO_SIGNOFF_RUN) \
	TOP_MODEL_VIEWS=$(ECO_VIEWS) TOP_MODEL_RUN=$(ECO_MODEL_RUN) TOP_MODEL_CHECK=$(ECO_CHECKS)/top_model \
	PARTITION_MODEL_CHECK=$(ECO_CHECKS)/partition_model \
	BUDGETS=$(ECO_BUILD)/budgets BUDGET_RUN=$(ECO_RUN) BUDGET_DOC=$(ECO_BUILD)/budgets/budgets_measured.rst

.PHONY: eco-checks eco-handoff eco-handoff-views eco-views eco-handoff-netlist eco-handoff-sdc eco-handoff-extraction \
	eco-handoff-models eco-handoff-tables

eco-checks:
	@$(MAKE) --no-print-directory checks $(ECO_CHECK_SETTINGS)

# Hand-off of release 1.1: the top's views, as make handoff-views writes
# them, from the ECO's routed top and sign-off's extraction of it, with the
# partition's committed views of release 1.0.1; make eco-views copies them
# into views/release_1.1 under the names of views/ted_top*. make eco-handoff
# adds, after sign-off, the GDS, DEF, sign-off's parasitics, the power feed
# table and the manifest. Like make handoff, these targets read the ECO's
# layout and never build it.
ECO_HANDOFF = $(HANDOFF)/release_1.1
ECO_HANDOFF_TOP = $(ECO_HANDOFF)/ted_top
ECO_EXTRACTION = $(HANDOFF_EXTRACTION_OUT)/extraction_ted_top_eco
eco_extracted = $(ECO_EXTRACTION)/parasitics/$(1).spef
ECO_VIEW_INPUTS = $(addprefix $(ECO_LAYOUT)/,route.odb route.def route.spef reports/scan_chains.txt) \
	$(PARTITION)/reports/scan_chains.txt $(PARTITION)/route.v $(PARTITION)/routed/ted_partition_ss.lib \
	$(PARTITION)/routed/ted_partition_ff.lib $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEWS)/ted_partition_$(corner).lib)
ECO_HANDOFF_INPUTS = $(ECO_LAYOUT)/route.gds $(ECO_SIGNOFF)/report.json $(SIGNOFF_OUT)/ted_partition/report.json \
	$(foreach corner,SS FF,$(ECO_SIGNOFF)/parasitics/$(corner).spef) signoff/ted_top.power.toml \
	$(ECO_SIGNOFF)/ir/VDD.log $(ECO_SIGNOFF)/ir/VSS.log

# A layout session on the ECO's top: SCRIPT LOG [SETTINGS]
define eco_handoff_layout
	DESIGN=ted_top BUILD_DIR=$(ECO_LAYOUT) HANDOFF_DIR=$(ECO_HANDOFF_TOP) $(3) \
	$(LAYOUT) -threads $(THREADS) -log $(ECO_HANDOFF)/logs/$(2).log $(1) > /dev/null
endef

eco-handoff-views:
	@missing=""; for file in $(ECO_VIEW_INPUTS); do test -f $$file || missing="$$missing $$file"; done; \
	test -z "$$missing" || { echo "eco-handoff: missing$$missing"; exit 1; }
	rm -rf $(ECO_HANDOFF)
	mkdir -p $(ECO_HANDOFF)/logs $(ECO_HANDOFF_TOP)
	$(MAKE) --no-print-directory eco-handoff-netlist eco-handoff-sdc
	$(MAKE) --no-print-directory eco-handoff-extraction eco-handoff-models
	$(MAKE) --no-print-directory eco-handoff-tables

eco-handoff-netlist:
	@echo "eco-handoff: netlists of the ECO's top"
	@$(call eco_handoff_layout,flow/handoff_netlist.tcl,netlist_ted_top) && \
	  $(STAMP) $(ECO_HANDOFF_TOP)/ted_top.v $(ECO_HANDOFF_TOP)/ted_top_physical.v \
	    --by "flow/handoff_netlist.tcl (make eco-handoff)" --source $(ECO_LAYOUT)/route.odb

eco-handoff-sdc:
	@echo "eco-handoff: constraints of the ECO's top in $(HANDOFF_MODES)"
	@$(foreach mode,$(HANDOFF_MODES), \
	  $(call eco_handoff_layout,flow/handoff_sdc.tcl,sdc_ted_top_$(mode),HANDOFF_MODE=$(mode) \
	    MODE_SDC=constraints/ted_top_$(mode).sdc SPEF_FILE=$(ECO_LAYOUT)/route.spef $(HANDOFF_FAST) \
	    $(HANDOFF_BLOCKS_ted_top)) && \
	  $(STAMP) $(ECO_HANDOFF_TOP)/ted_top_$(mode).sdc --by "flow/handoff_sdc.tcl (make eco-handoff)" \
	    --source "$(ECO_LAYOUT)/route.odb, constraints/ted_top_$(mode).sdc" &&) true

# Sign-off's extraction of the ECO's top, from a run of its parasitics check
# alone, which times the partitions through their committed models
eco-handoff-extraction:
	@echo "eco-handoff: sign-off's extraction of the ECO's top"
	@signoff run signoff/ted_top_eco.toml --only parasitics -j $(THREADS) --out $(ECO_EXTRACTION) \
	  > $(ECO_HANDOFF)/logs/extraction_ted_top.log 2>&1 \
	  || { tail -5 $(ECO_HANDOFF)/logs/extraction_ted_top.log; exit 1; }
	@for corner in SS TT FF; do test -f $(call eco_extracted,$$corner) \
	  || { echo "eco-handoff: no $$corner parasitics of the ECO's top"; exit 1; }; done

# Each corner in a session of its own, on the partition's committed model
eco_model_source = $(ECO_LAYOUT)/route.odb, $(call eco_extracted,$(call handoff_upper,$(1))), $(SDC_ted_top)
eco-handoff-models:
	@echo "eco-handoff: abstract and timing models of the ECO's top at $(HANDOFF_CORNERS)"
	@$(foreach corner,$(HANDOFF_CORNERS), \
	  $(call eco_handoff_layout,flow/handoff_model.tcl,model_ted_top_$(corner),SDC_FILE=$(SDC_ted_top) \
	    SPEF_FILE=$(call eco_extracted,$(call handoff_upper,$(corner))) $(HANDOFF_MODEL_$(corner)) \
	    FAST_LIB_FILES= BLOCK_FAST_LIBS= BLOCK_LIBS=$(HANDOFF_VIEWS)/ted_partition_$(corner).lib) && \
	  $(STAMP) $(ECO_HANDOFF_TOP)/ted_top_$(corner).lib $(if $(filter ss,$(corner)),$(ECO_HANDOFF_TOP)/ted_top.lef) \
	    --by "flow/handoff_model.tcl (make eco-handoff)" --source "$(call eco_model_source,$(corner))" &&) true

eco-handoff-tables:
	python3 scripts/handoff_tables.py pins --def $(ECO_LAYOUT)/route.def --func-sdc $(ECO_HANDOFF_TOP)/ted_top_func.sdc \
	  --shift-sdc $(ECO_HANDOFF_TOP)/ted_top_shift.sdc --out $(ECO_HANDOFF_TOP)/ted_top_pins.txt
	python3 scripts/handoff_tables.py scan --partition-chains $(PARTITION)/reports/scan_chains.txt \
	  --top-chains $(ECO_LAYOUT)/reports/scan_chains.txt --partition-netlist $(PARTITION)/route.v \
	  --out $(ECO_HANDOFF_TOP)/ted_top_scan.txt --order $(ECO_HANDOFF_TOP)/ted_top_scan_order.txt

ECO_COMMITTED = ted_top.lef $(foreach corner,$(HANDOFF_CORNERS),ted_top_$(corner).lib) \
	$(foreach mode,$(HANDOFF_MODES),ted_top_$(mode).sdc) ted_top_pins.txt ted_top_scan.txt
eco-views:
	mkdir -p $(ECO_VIEWS)
	$(foreach view,$(ECO_COMMITTED),cp $(ECO_HANDOFF_TOP)/$(view) $(ECO_VIEWS)/ &&) true

# The release's manifest also holds the partition's sign-off run, whose
# layout and views release 1.1 keeps
eco-handoff: eco-handoff-views
	@missing=""; for file in $(ECO_HANDOFF_INPUTS); do test -f $$file || missing="$$missing $$file"; done; \
	test -z "$$missing" || { echo "eco-handoff: missing$$missing"; exit 1; }
	cp $(ECO_LAYOUT)/route.gds $(ECO_HANDOFF_TOP)/ted_top.gds
	cp $(ECO_LAYOUT)/route.def $(ECO_HANDOFF_TOP)/ted_top.def
	$(foreach corner,SS FF,cp $(ECO_SIGNOFF)/parasitics/$(corner).spef $(ECO_HANDOFF_TOP)/ted_top_$(corner).spef &&) true
	python3 scripts/handoff_tables.py power --power-toml signoff/ted_top.power.toml \
	  --report $(ECO_SIGNOFF)/report.json --ir-dir $(ECO_SIGNOFF)/ir --out $(ECO_HANDOFF_TOP)/ted_top_power.txt
	python3 scripts/handoff_manifest.py --handoff $(ECO_HANDOFF) --levels ted_top --views $(ECO_VIEWS) \
	  --signoff $(SIGNOFF_OUT)/ted_partition/report.json $(ECO_SIGNOFF)/report.json \
	  --run "$(ECO_RUN)" --tools "$(LAYOUT_VERSION)"

# A picture of the top's changed region with the change's cells marked, into
# runs/ under the name of the ECO's layout run: make eco-picture RUN=e19.
# Like the views, it reads the ECO's layout and never builds it.
ECO_PICTURE_AREA ?= 70 0 200 45
.PHONY: eco-picture
eco-picture:
	test -n "$(RUN)"
	test -f $(ECO_LAYOUT)/route.def && test -f $(TOP)/route.def
	sed -n '/^COMPONENTS/,/^END COMPONENTS/s/^ *- \([^ ]*\) .*/\1/p' $(TOP)/route.def > $(ECO_BUILD)/released_cells.txt
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(ECO_LAYOUT)/route.def IMAGE_FILE=$(ECO_BUILD)/region.png \
	RELEASED_CELLS=$(ECO_BUILD)/released_cells.txt IMAGE_AREA="$(ECO_PICTURE_AREA)" \
	LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) $(PARTITION)/ted_partition.lef" \
	openroad -gui -no_init -no_splash -threads 4 flow/eco_image.tcl > $(ECO_BUILD)/logs/image.log 2>&1
	convert $(ECO_BUILD)/region.png -resize 960x -colors 64 runs/$(RUN)_ted_top_eco_region.png
