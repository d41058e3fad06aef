# Implementation of the timing-error detector, partition and top

include tools/tools.mk

SHELL = /bin/bash
BUILD = build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# ASAP7 views by corner, LVT first since the first library names the units
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
VT_TAGS = LVT SLVT RVT
corner_libs = $(foreach vt,$(VT_TAGS), \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SS_LIBS = $(call corner_libs,SS)
SRAM_LIB = $(LIB_DIR)/fakeregfile_32x46.lib
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
SRAM_LEF = $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef

# RTL and flow constraints of a level, from its design description, else
# every RTL file (the package ahead of its users) and the level's own SDC
RTL_FILES = $(filter rtl/ted_pkg.sv,$(wildcard rtl/*.sv)) \
	$(filter-out rtl/ted_pkg.sv,$(sort $(wildcard rtl/*.sv)))
describe = $(shell python3 flow/design_files.py designs/$(1).json $(2))
design_files = $(if $(wildcard designs/$(1).json),$(call describe,$(1),files),$(RTL_FILES))
design_sdcs = $(if $(wildcard designs/$(1).json),$(call describe,$(1),sdc),constraints/$(1).sdc)
SDC_ted_partition = $(firstword $(call design_sdcs,ted_partition))
SDC_ted_top = $(firstword $(call design_sdcs,ted_top))
SDCS_ted_partition = $(call design_sdcs,ted_partition) constraints/ted_partition_budgets.sdc
SDCS_ted_top = $(call design_sdcs,ted_top)

# Cells barred from synthesis and layout: the platform's congested sizes,
# DFFHQx4 (no scan twin), and scan flops, which come in by the swap
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF*

PARTITION = $(BUILD)/ted_partition
TOP = $(BUILD)/ted_top

.PHONY: all synth floorplan place cts route routed-views abstract gds ir images run-pictures region-picture clock-pin-picture early equivalence signoff release clean FORCE
.SECONDARY:

all: place

synth: $(PARTITION)/synth.v $(TOP)/synth.v
floorplan: $(PARTITION)/floorplan.odb $(TOP)/floorplan.odb
place: $(PARTITION)/place.odb $(TOP)/place.odb abstract
cts: $(PARTITION)/cts.odb $(TOP)/cts.odb
route: $(PARTITION)/route.odb $(TOP)/route.odb
routed-views: $(PARTITION)/routed/ted_partition.lef $(PARTITION)/routed/ted_partition_tt.lib $(PARTITION)/routed/ted_partition_ff.lib
abstract: $(PARTITION)/ted_partition.lef $(PARTITION)/ted_partition_tt.lib $(PARTITION)/ted_partition_ff.lib
gds: $(PARTITION)/route.gds $(TOP)/route.gds
images: $(PARTITION)/place.png $(TOP)/place.png $(PARTITION)/route.png $(TOP)/route.png

# A stage reruns when the content of its inputs changes: each key holds
# the sums of its input files and settings, and is rewritten only if they differ.
define key_rule
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

export PLATFORM_DIR TECH_LEF THREADS
export LIB_FILES = $(SS_LIBS) $(SRAM_LIB)
export FAST_LIB_FILES = $(call corner_libs,FF) $(SRAM_LIB)
export DONT_USE_CELLS = $(DONT_USE)
export HOOK_DIR = $(LAYOUT_HOOKS)

# Synthesis
# LVT by default and SLVT where paths need it; RVT is left to hold repair in
# layout, but for the clock gates that the RTL instantiates.
SYNTH_DONT_USE = $(DONT_USE) *_ASAP7_75t_R
SYNTH_SETTINGS = $(SYNTH_VERSION) $(SYNTH_DONT_USE) $(LIB_FILES)

# The partition is synthesized to the budgets of the RTL freeze (its own
# synthesis constraints), so that its netlist stays the frozen one
SYNTH_SDC_ted_partition = constraints/ted_partition_synth.sdc
$(eval $(call key_rule,$(PARTITION)/synth.key,$(call design_files,ted_partition) $(SYNTH_SDC_ted_partition) tools/synth.tcl,$(SYNTH_SETTINGS)))
$(eval $(call key_rule,$(TOP)/synth.key,$(call design_files,ted_top) $(SDCS_ted_top) tools/synth.tcl,$(SYNTH_SETTINGS)))

$(PARTITION)/synth.v: $(PARTITION)/synth.key
	@mkdir -p $(@D)/logs $(@D)/reports
	DESIGN=ted_partition RTL_FILES="$(call design_files,ted_partition)" SDC_FILE=$(SYNTH_SDC_ted_partition) \
	LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF)" OUT_DIR=$(@D) BLACKBOXES= DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	$(SYNTH) > $(@D)/logs/synth.log 2>&1

$(TOP)/synth.v: $(TOP)/synth.key
	@mkdir -p $(@D)/logs $(@D)/reports
	DESIGN=ted_top RTL_FILES="$(call design_files,ted_top)" SDC_FILE=$(SDC_ted_top) \
	LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF)" OUT_DIR=$(@D) BLACKBOXES=ted_partition DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	$(SYNTH) > $(@D)/logs/synth.log 2>&1

# Layout stages
LAYOUT_SETTINGS = $(LAYOUT_VERSION) $(DONT_USE) $(LIB_FILES) $(FAST_LIB_FILES) $(CELL_LEFS)
FLOW_COMMON = flow/common.tcl flow/scan.tcl

# run_layout LEVEL STAGE [SETTINGS]: the stage script with the level's settings
define run_layout
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	DESIGN=$(1) STAGE=$(2) BUILD_DIR=$(BUILD)/$(1) SDC_FILE=$(SDC_$(1)) \
	LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) $(BLOCK_LEFS_$(1))" \
	BLOCK_LIBS="$(BLOCK_LIBS_$(1))" BLOCK_FAST_LIBS="$(BLOCK_FAST_LIBS_$(1))" $(3) \
	$(LAYOUT) -threads $(THREADS) -log $(BUILD)/$(1)/logs/$(2)$(4).log flow/$(2).tcl > /dev/null
endef

BLOCK_LEFS_ted_top = $(PARTITION)/ted_partition.lef
# The top's layout holds its share of the partition budgets (after its
# constraints), from each copy's mean insertion, once the tree is built
BOUND_ted_top = BUDGET_BOUND=flow/ted_top/budget_bound.tcl
PARTITION_CLOCKS = $(PARTITION)/routed/ted_partition_ss_clock.tcl $(PARTITION)/routed/ted_partition_ff_clock.tcl
BOUND_INPUTS = constraints/ted_partition_budgets.sdc flow/ted_top/budget_bound.tcl
BLOCK_LIBS_ted_top = $(PARTITION)/ted_partition_ss.lib
BLOCK_FAST_LIBS_ted_top = $(PARTITION)/ted_partition_ff.lib
ROUTED_BLOCK_LIBS = BLOCK_LIBS=$(PARTITION)/routed/ted_partition_ss.lib BLOCK_FAST_LIBS=$(PARTITION)/routed/ted_partition_ff.lib \
	PARTITION_CLOCK_FILES="$(PARTITION_CLOCKS)"

$(eval $(call key_rule,$(PARTITION)/floorplan.key,$(PARTITION)/synth.v $(SDCS_ted_partition) flow/floorplan.tcl $(FLOW_COMMON) $(wildcard flow/ted_partition/setup.tcl flow/ted_partition/floorplan.tcl),$(LAYOUT_SETTINGS)))
$(eval $(call key_rule,$(PARTITION)/place.key,$(PARTITION)/floorplan.odb $(SDCS_ted_partition) flow/place.tcl $(FLOW_COMMON) flow/ted_partition/setup.tcl $(wildcard $(LAYOUT_HOOKS)/ted_partition/place.tcl),$(LAYOUT_SETTINGS)))
$(eval $(call key_rule,$(PARTITION)/cts.key,$(PARTITION)/place.odb $(SDCS_ted_partition) flow/cts.tcl flow/clock_leaves.tcl $(FLOW_COMMON) flow/ted_partition/setup.tcl flow/ted_partition/clock.tcl $(wildcard $(LAYOUT_HOOKS)/ted_partition/cts.tcl),$(LAYOUT_SETTINGS)))
$(eval $(call key_rule,$(PARTITION)/route.key,$(PARTITION)/cts.odb $(SDCS_ted_partition) flow/route.tcl $(FLOW_COMMON) flow/ted_partition/setup.tcl flow/ted_partition/eco.tcl,$(LAYOUT_SETTINGS)))
$(eval $(call key_rule,$(PARTITION)/abstract.key,$(PARTITION)/place.odb $(SDCS_ted_partition) flow/abstract.tcl $(FLOW_COMMON) flow/ted_partition/setup.tcl,$(LAYOUT_SETTINGS)))
$(eval $(call key_rule,$(PARTITION)/routed_views.key,$(PARTITION)/route.odb $(PARTITION)/route.spef $(SDCS_ted_partition) flow/abstract.tcl $(FLOW_COMMON) flow/ted_partition/setup.tcl,$(LAYOUT_SETTINGS)))
$(eval $(call key_rule,$(TOP)/cts.key,$(TOP)/place.odb $(SDCS_ted_top) $(BOUND_INPUTS) $(PARTITION_CLOCKS) $(PARTITION)/routed/ted_partition_ss.lib $(PARTITION)/routed/ted_partition_ff.lib flow/cts.tcl flow/clock_leaves.tcl $(FLOW_COMMON) flow/ted_top/setup.tcl flow/ted_top/clock.tcl $(wildcard $(LAYOUT_HOOKS)/ted_top/cts.tcl),$(LAYOUT_SETTINGS)))
$(eval $(call key_rule,$(TOP)/route.key,$(TOP)/cts.odb $(SDCS_ted_top) $(BOUND_INPUTS) $(PARTITION_CLOCKS) $(PARTITION)/routed/ted_partition_ss.lib $(PARTITION)/routed/ted_partition_ff.lib flow/route.tcl $(FLOW_COMMON) flow/ted_top/setup.tcl flow/ted_top/eco.tcl flow/ted_top/pin_eco.tcl flow/ted_top/pins_release_1.3.txt $(wildcard $(LAYOUT_HOOKS)/ted_top/route.tcl),$(LAYOUT_SETTINGS)))
$(eval $(call key_rule,$(TOP)/floorplan.key,$(TOP)/synth.v $(TOP)/units.txt flow/ted_top/regions.txt flow/ted_top/pins_release_1.1.txt $(SDCS_ted_top) $(BLOCK_LEFS_ted_top) $(BLOCK_LIBS_ted_top) $(BLOCK_FAST_LIBS_ted_top) flow/floorplan.tcl $(FLOW_COMMON) $(wildcard flow/ted_top/setup.tcl flow/ted_top/floorplan.tcl),$(LAYOUT_SETTINGS)))
$(eval $(call key_rule,$(TOP)/place.key,$(TOP)/floorplan.odb $(SDCS_ted_top) $(BLOCK_LIBS_ted_top) $(BLOCK_FAST_LIBS_ted_top) flow/place.tcl $(FLOW_COMMON) flow/ted_top/setup.tcl $(wildcard $(LAYOUT_HOOKS)/ted_top/place.tcl),$(LAYOUT_SETTINGS)))

$(PARTITION)/floorplan.odb: $(PARTITION)/floorplan.key
	$(call run_layout,ted_partition,floorplan)
$(PARTITION)/place.odb: $(PARTITION)/place.key
	$(call run_layout,ted_partition,place)
$(PARTITION)/cts.odb: $(PARTITION)/cts.key
	$(call run_layout,ted_partition,cts)
$(PARTITION)/route.odb $(PARTITION)/route.spef $(PARTITION)/route.v &: $(PARTITION)/route.key
	$(call run_layout,ted_partition,route)
# The partition's abstract, and a timing view for each corner, each written
# in a session of its own, since several corners loaded together mix their
# clock-to-output delays. The views of the placed partition serve the top's
# placement; those of the routed partition carry its clock tree's latency,
# which the top's tree is balanced against.
TT_LIBS = VIEW_CORNER=tt LIB_FILES="$(call corner_libs,TT) $(SRAM_LIB)"
FF_LIBS = VIEW_CORNER=ff LIB_FILES="$(call corner_libs,FF) $(SRAM_LIB)"
PLACED_VIEWS = VIEW_STAGE=place VIEW_DIR=$(PARTITION) FAST_LIB_FILES=
ROUTED_VIEWS = VIEW_STAGE=route VIEW_DIR=$(PARTITION)/routed FAST_LIB_FILES=

$(PARTITION)/ted_partition.lef $(PARTITION)/ted_partition_ss.lib &: $(PARTITION)/abstract.key
	$(call run_layout,ted_partition,abstract,$(PLACED_VIEWS) VIEW_CORNER=ss)
$(PARTITION)/ted_partition_tt.lib: $(PARTITION)/abstract.key
	$(call run_layout,ted_partition,abstract,$(PLACED_VIEWS) $(TT_LIBS),_tt)
$(PARTITION)/ted_partition_ff.lib: $(PARTITION)/abstract.key
	$(call run_layout,ted_partition,abstract,$(PLACED_VIEWS) $(FF_LIBS),_ff)

$(PARTITION)/routed/ted_partition.lef $(PARTITION)/routed/ted_partition_ss.lib $(PARTITION)/routed/ted_partition_ss_clock.tcl &: $(PARTITION)/routed_views.key
	@mkdir -p $(@D)
	$(call run_layout,ted_partition,abstract,$(ROUTED_VIEWS) VIEW_CORNER=ss,_routed)
$(PARTITION)/routed/ted_partition_tt.lib: $(PARTITION)/routed_views.key
	@mkdir -p $(@D)
	$(call run_layout,ted_partition,abstract,$(ROUTED_VIEWS) $(TT_LIBS),_routed_tt)
$(PARTITION)/routed/ted_partition_ff.lib $(PARTITION)/routed/ted_partition_ff_clock.tcl &: $(PARTITION)/routed_views.key
	@mkdir -p $(@D)
	$(call run_layout,ted_partition,abstract,$(ROUTED_VIEWS) $(FF_LIBS),_routed_ff)

# The top's units, found from its netlist, for the floorplan's regions
$(TOP)/units.txt: $(TOP)/synth.v scripts/top_units.py $(BLOCK_LEFS_ted_top)
	@mkdir -p $(@D)/reports
	python3 scripts/top_units.py $< --lef $(CELL_LEFS) $(SRAM_LEF) $(BLOCK_LEFS_ted_top) --out $@ > $(@D)/reports/units.txt

$(TOP)/floorplan.odb: $(TOP)/floorplan.key
	$(call run_layout,ted_top,floorplan)
$(TOP)/place.odb: $(TOP)/place.key
	$(call run_layout,ted_top,place)
$(TOP)/cts.odb: $(TOP)/cts.key
	$(call run_layout,ted_top,cts,$(ROUTED_BLOCK_LIBS) $(BOUND_ted_top))
$(TOP)/route.odb $(TOP)/route.spef $(TOP)/route.v &: $(TOP)/route.key
	$(call run_layout,ted_top,route,$(ROUTED_BLOCK_LIBS) $(BOUND_ted_top))

# GDS of the routed levels: the DEF with the cells' layouts merged in by
# KLayout through the platform's layer map, and at the top the partition's
# GDS. The SRAM model has no layout.
PYTHON_EXE ?= python3
KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS = $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY = fakeregfile_32x46

$(PARTITION)/route.gds: $(PARTITION)/route.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(PARTITION)/route.def --top ted_partition --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) --gds $(CELL_GDS) --allow-empty '$(GDS_ALLOW_EMPTY)' \
	  --out $@ > $(PARTITION)/logs/gds.log 2>&1

$(TOP)/route.gds: $(TOP)/route.odb $(PARTITION)/route.gds $(PARTITION)/routed/ted_partition.lef flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(TOP)/route.def --top ted_top --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) $(PARTITION)/routed/ted_partition.lef \
	  --gds $(CELL_GDS) $(PARTITION)/route.gds --allow-empty '$(GDS_ALLOW_EMPTY)' \
	  --out $@ > $(TOP)/logs/gds.log 2>&1

# Static IR drop of each routed level by the flow's own analysis, at the
# typical corner (0.7 V) as in sign-off. The partition is fed at its M6 pins
# and the top at its bumps.
TT_POWER = $(TT_LIBS) FAST_LIB_FILES= SUPPLY_VOLTS=0.7
ir: $(PARTITION)/route.odb $(TOP)/route.odb $(PARTITION)/routed/ted_partition_tt.lib
	$(call run_layout,ted_partition,power,$(TT_POWER))
	$(call run_layout,ted_top,power,$(TT_POWER) BLOCK_LIBS=$(PARTITION)/routed/ted_partition_tt.lib BLOCK_FAST_LIBS=)

# Equivalence of each level's routed netlist with its RTL, the top with the
# partition as a black box
equivalence: $(PARTITION)/route.v $(TOP)/route.v
	OUT_DIR=$(PARTITION)/equivalence LIB_FILES="$(SS_LIBS)" BLACKBOXES=fakeregfile_32x46 BOX_LIB_FILES=$(SRAM_LIB) \
	  $(EQUIVALENCE) ted_partition $(PARTITION)/route.v $(PARTITION)/stages $(call design_files,ted_partition)
	OUT_DIR=$(TOP)/equivalence LIB_FILES="$(SS_LIBS)" BLACKBOXES=ted_partition SCAN_ENTRY=u_partition_0 \
	  $(EQUIVALENCE) ted_top $(TOP)/route.v $(TOP)/stages $(call design_files,ted_top)

# The whole sign-off: the hand-off views that sign-off holds the committed
# ones equal to, the partition first since the top's check of the levels
# reads its run, then the project's own checks, which read both runs. Each
# step runs even when an earlier one fails.
# SIGNOFF_FLAGS=--record writes the runs' figures to runs/signoff.csv.
SIGNOFF_OUT = $(BUILD)/signoff
SIGNOFF_FLAGS ?=
signoff: gds routed-views
	@status=0; \
	$(MAKE) --no-print-directory handoff-views || status=1; \
	signoff run signoff/ted_partition.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/ted_partition || status=1; \
	signoff run signoff/ted_top.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/ted_top || status=1; \
	$(MAKE) --no-print-directory checks CHECK_SIGNOFF_OUT=$(SIGNOFF_OUT) || status=1; \
	exit $$status

# The release runs, after make signoff: the release bars, with nothing open,
# and the faults that only a release plants, among them the own checks' bad
# inputs, which read the whole runs and the checks of make signoff.
release:
	@status=0; \
	signoff run signoff/ted_partition.toml -j $(THREADS) --release --out $(SIGNOFF_OUT)/release_ted_partition || status=1; \
	signoff run signoff/ted_top.toml -j $(THREADS) --release --out $(SIGNOFF_OUT)/release_ted_top || status=1; \
	exit $$status

# Pictures of the placed and routed levels
$(BUILD)/%/place.png: $(BUILD)/%/place.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(BUILD)/$*/place.def IMAGE_FILE=$@ \
	LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) $(BLOCK_LEFS_$*)" \
	openroad -no_init -no_splash -exit -threads 4 flow/image.tcl > $(BUILD)/$*/logs/image.log 2>&1
$(BUILD)/%/route.png: $(BUILD)/%/route.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(BUILD)/$*/route.def IMAGE_FILE=$@ \
	LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) $(BLOCK_LEFS_$*)" \
	openroad -no_init -no_splash -exit -threads 4 flow/image.tcl > $(BUILD)/$*/logs/image_route.log 2>&1

# The placed top with its units' regions, for a run's record: make region-picture RUN=r54
region-picture: $(TOP)/place.def $(TOP)/synth.v
	python3 scripts/region_picture.py $(TOP)/place.def --synth $(TOP)/synth.v \
	  --lef $(CELL_LEFS) $(PARTITION)/routed/ted_partition.lef --out runs/$(RUN)_ted_top_regions.png

# The routed top's south edge around core_clk, with the wires of the clock
# and its neighbours, for a run's record: make clock-pin-picture RUN=r68
CLOCK_PIN_DEF ?= $(TOP)/route.def
clock-pin-picture: $(CLOCK_PIN_DEF) flow/image.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(CLOCK_PIN_DEF) IMAGE_FILE=runs/$(RUN)_ted_top_core_clk.png \
	IMAGE_AREA="229.9 0 231.5 0.6" IMAGE_NETS='core_clk coef_data[13] coef_data[14] coef_data[15] coef_data[16]' LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) $(BLOCK_LEFS_ted_top)" \
	openroad -no_init -no_splash -exit -threads 4 flow/image.tcl > $(TOP)/logs/image_core_clk.log 2>&1

# Small copies for a run's record: make run-pictures RUN=r07 [PICTURE_STAGE=route]
PICTURE_STAGE ?= place
run-pictures: $(PARTITION)/$(PICTURE_STAGE).png $(TOP)/$(PICTURE_STAGE).png
	test -n "$(RUN)"
	convert $(PARTITION)/$(PICTURE_STAGE).png -resize 240x -colors 32 runs/$(RUN)_ted_partition.png
	convert $(TOP)/$(PICTURE_STAGE).png -resize 640x -colors 32 runs/$(RUN)_ted_top.png

# Constraints and taps of the placed levels, before routing
early: $(PARTITION)/place.odb $(TOP)/place.odb abstract
	signoff run signoff/ted_partition.toml --early $(PARTITION)/place.def
	signoff run signoff/ted_top.toml --early $(TOP)/place.def

clean:
	rm -rf $(PARTITION) $(TOP)

include scripts/checks.mk
include scripts/budgets.mk
-include .ci/ci.mk
include scripts/handoff.mk
