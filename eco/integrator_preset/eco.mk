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
