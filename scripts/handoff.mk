# Hand-off views of both routed levels, included by the Makefile after its
# own variables.
#
#   make handoff-views   the small text views under build/handoff/, from the
#                        flow's outputs and sign-off's extraction, before
#                        the whole sign-off runs; their [[rebuilt]] holds
#                        the committed copies in views/ equal to these
#   make views           copies them into views/, to be committed
#   make handoff         after sign-off: every view, GDS, DEF, netlists,
#                        sign-off's parasitics, the power feed table and the
#                        manifest
#
# Like the own checks, these targets read the routed databases and sign-off's
# outputs and never build them: no prerequisite here is a target of the flow's
# rules, whose keys would otherwise start the layout stages again. A missing
# input stops the target.

HANDOFF = $(BUILD)/handoff
HANDOFF_VIEWS = views
HANDOFF_SIGNOFF_OUT ?= $(BUILD)/signoff
HANDOFF_LEVELS = ted_partition ted_top
HANDOFF_CORNERS = ss tt ff
HANDOFF_MODES = func shift
# The layout run in runs/ that built each level, which the manifest names
# against every view of the level.
LAYOUT_RUN_ted_partition ?= r39
LAYOUT_RUN_ted_top ?= r68

# Sign-off's extracted parasitics of a level at a corner, for the copies
handoff_spef = $(HANDOFF_SIGNOFF_OUT)/$(1)/parasitics/$(2).spef

# Sign-off's extraction of a level ahead of its whole run, for the timing
# models: a run of its parasitics check alone, in a folder of its own
HANDOFF_EXTRACTION_OUT ?= $(BUILD)/signoff
handoff_extraction = $(HANDOFF_EXTRACTION_OUT)/extraction_$(1)
handoff_extracted = $(call handoff_extraction,$(1))/parasitics/$(2).spef

HANDOFF_VIEW_INPUTS = $(foreach level,$(HANDOFF_LEVELS),$(BUILD)/$(level)/route.odb $(BUILD)/$(level)/route.def \
	$(BUILD)/$(level)/route.spef $(BUILD)/$(level)/reports/scan_chains.txt) \
	$(foreach corner,$(HANDOFF_CORNERS),$(PARTITION)/routed/ted_partition_$(corner).lib) $(PARTITION)/routed/ted_partition.lef
HANDOFF_INPUTS = $(HANDOFF_VIEW_INPUTS) $(foreach level,$(HANDOFF_LEVELS),$(BUILD)/$(level)/route.gds \
	$(HANDOFF_SIGNOFF_OUT)/$(level)/report.json $(foreach corner,SS FF,$(call handoff_spef,$(level),$(corner)))) \
	signoff/ted_top.power.toml $(HANDOFF_SIGNOFF_OUT)/ted_top/ir/VDD.log $(HANDOFF_SIGNOFF_OUT)/ted_top/ir/VSS.log

# A layout session of the hand-off: LEVEL SCRIPT LOG [SETTINGS]
define handoff_layout
	DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) HANDOFF_DIR=$(HANDOFF)/$(1) $(4) \
	$(LAYOUT) -threads $(THREADS) -log $(HANDOFF)/logs/$(3).log $(2) > /dev/null
endef

HANDOFF_FAST = FAST_LIB_FILES="$(FAST_LIB_FILES)"
HANDOFF_BLOCKS_ted_partition = BLOCK_LIBS= BLOCK_FAST_LIBS=
HANDOFF_BLOCKS_ted_top = BLOCK_LIBS=$(PARTITION)/routed/ted_partition_ss.lib BLOCK_FAST_LIBS=$(PARTITION)/routed/ted_partition_ff.lib
STAMP = python3 scripts/handoff_stamp.py

.PHONY: handoff handoff-views views handoff-inputs handoff-layouts handoff-extraction handoff-netlists handoff-sdc handoff-models \
	handoff-view-tables handoff-power handoff-manifest

handoff-views:
	@missing=""; for file in $(HANDOFF_VIEW_INPUTS); do test -f $$file || missing="$$missing $$file"; done; \
	test -z "$$missing" || { echo "handoff: missing$$missing"; exit 1; }
	rm -rf $(HANDOFF)/logs $(HANDOFF)/manifest.* $(addprefix $(HANDOFF)/,$(HANDOFF_LEVELS))
	mkdir -p $(HANDOFF)/logs $(addprefix $(HANDOFF)/,$(HANDOFF_LEVELS))
	$(MAKE) --no-print-directory handoff-netlists handoff-sdc
	$(MAKE) --no-print-directory handoff-extraction-ted_partition handoff-models-ted_partition
	$(MAKE) --no-print-directory handoff-extraction-ted_top handoff-models-ted_top
	$(MAKE) --no-print-directory handoff-view-tables

handoff: handoff-views
	$(MAKE) --no-print-directory handoff-inputs
	$(MAKE) --no-print-directory handoff-layouts handoff-power
	$(MAKE) --no-print-directory handoff-manifest

handoff-inputs:
	@missing=""; for file in $(HANDOFF_INPUTS); do test -f $$file || missing="$$missing $$file"; done; \
	test -z "$$missing" || { echo "handoff: missing$$missing"; exit 1; }

# GDS and DEF as the flow wrote them and sign-off read them, and sign-off's
# parasitics, byte for byte, so that their sums match sign-off's record
handoff-layouts:
	for level in $(HANDOFF_LEVELS); do \
	  cp $(BUILD)/$$level/route.gds $(HANDOFF)/$$level/$$level.gds && \
	  cp $(BUILD)/$$level/route.def $(HANDOFF)/$$level/$$level.def || exit 1; \
	done
	$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,SS FF, \
	  cp $(call handoff_spef,$(level),$(corner)) $(HANDOFF)/$(level)/$(level)_$(corner).spef &&)) true

handoff-netlists:
	@echo "handoff: netlists of $(HANDOFF_LEVELS)"
	@$(foreach level,$(HANDOFF_LEVELS), \
	  $(call handoff_layout,$(level),flow/handoff_netlist.tcl,netlist_$(level)) && \
	  $(STAMP) $(HANDOFF)/$(level)/$(level).v $(HANDOFF)/$(level)/$(level)_physical.v \
	    --by "flow/handoff_netlist.tcl (make handoff)" --source $(BUILD)/$(level)/route.odb &&) true

# Each mode's constraints as the layout resolves them, from the extracted
# layout at both corners
handoff-sdc:
	@echo "handoff: constraints of $(HANDOFF_LEVELS) in $(HANDOFF_MODES)"
	@$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES), \
	  $(call handoff_layout,$(level),flow/handoff_sdc.tcl,sdc_$(level)_$(mode),HANDOFF_MODE=$(mode) \
	    MODE_SDC=constraints/$(level)_$(mode).sdc SPEF_FILE=$(BUILD)/$(level)/route.spef $(HANDOFF_FAST) \
	    $(HANDOFF_BLOCKS_$(level))) && \
	  $(STAMP) $(HANDOFF)/$(level)/$(level)_$(mode).sdc --by "flow/handoff_sdc.tcl (make handoff)" \
	    --source "$(BUILD)/$(level)/route.odb, constraints/$(level)_$(mode).sdc" &&)) true

# Sign-off's parasitics of each level, from a run of sign-off's parasitics
# check alone. Its timing sessions at every corner and mode make up most of
# its few minutes. The top's run times the partitions through the
# partition's hand-off models of this build, which the partition's sign-off
# then holds equal to the committed ones.
HANDOFF_EXTRACTION_VARS_ted_partition =
HANDOFF_EXTRACTION_VARS_ted_top = -D partition_views=$(HANDOFF)/ted_partition
define handoff_extraction_rule
.PHONY: handoff-extraction-$(1)
handoff-extraction-$(1):
	@echo "handoff: sign-off's extraction of $(1)"
	@signoff run signoff/$(1).toml --only parasitics $$(HANDOFF_EXTRACTION_VARS_$(1)) -j $$(THREADS) \
	  --out $$(call handoff_extraction,$(1)) > $$(HANDOFF)/logs/extraction_$(1).log 2>&1 \
	  || { tail -5 $$(HANDOFF)/logs/extraction_$(1).log; exit 1; }
	@for corner in SS TT FF; do test -f $$(call handoff_extracted,$(1),$$$$corner) \
	  || { echo "handoff: no $$$$corner parasitics of $(1)"; exit 1; }; done
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_extraction_rule,$(level))))
handoff-extraction: $(addprefix handoff-extraction-,$(HANDOFF_LEVELS))

# Abstracts and timing models, each corner in a session of its own, from the
# layout's constraints without set_driving_cell and from sign-off's
# extraction, which flat timing reads too. The layout tool's own extraction
# (route.spef) gives 8 to 11% more capacitance, which left the models of run
# r22 up to 35 ps off flat timing. The top's model is written on the
# partition's.
HANDOFF_MODEL_ss = VIEW_CORNER=ss LIB_FILES="$(LIB_FILES)"
HANDOFF_MODEL_tt = $(TT_LIBS)
HANDOFF_MODEL_ff = $(FF_LIBS)
HANDOFF_MODEL_BLOCKS_ted_partition = BLOCK_LIBS=
HANDOFF_MODEL_BLOCKS_ted_top = BLOCK_LIBS=$(HANDOFF)/ted_partition/ted_partition_$(1).lib
handoff_upper = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))
handoff_model_source = $(BUILD)/$(1)/route.odb, $(call handoff_extracted,$(1),$(call handoff_upper,$(2))), $(SDC_$(1))
define handoff_models_rule
.PHONY: handoff-models-$(1)
handoff-models-$(1):
	@echo "handoff: abstract and timing models of $(1) at $$(HANDOFF_CORNERS)"
	@$$(foreach corner,$$(HANDOFF_CORNERS), \
	  $$(call handoff_layout,$(1),flow/handoff_model.tcl,model_$(1)_$$(corner),SDC_FILE=$$(SDC_$(1)) \
	    SPEF_FILE=$$(call handoff_extracted,$(1),$$(call handoff_upper,$$(corner))) $$(HANDOFF_MODEL_$$(corner)) \
	    FAST_LIB_FILES= BLOCK_FAST_LIBS= $$(call HANDOFF_MODEL_BLOCKS_$(1),$$(corner))) && \
	  $$(STAMP) $$(HANDOFF)/$(1)/$(1)_$$(corner).lib $$(if $$(filter ss,$$(corner)),$$(HANDOFF)/$(1)/$(1).lef) \
	    --by "flow/handoff_model.tcl (make handoff)" --source "$$(call handoff_model_source,$(1),$$(corner))" &&) true
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_models_rule,$(level))))
handoff-models: $(addprefix handoff-models-,$(HANDOFF_LEVELS))

handoff-view-tables:
	python3 scripts/handoff_tables.py pins --def $(TOP)/route.def --func-sdc $(HANDOFF)/ted_top/ted_top_func.sdc \
	  --shift-sdc $(HANDOFF)/ted_top/ted_top_shift.sdc --out $(HANDOFF)/ted_top/ted_top_pins.txt
	python3 scripts/handoff_tables.py scan --partition-chains $(PARTITION)/reports/scan_chains.txt \
	  --top-chains $(TOP)/reports/scan_chains.txt --partition-netlist $(HANDOFF)/ted_partition/ted_partition.v \
	  --out $(HANDOFF)/ted_top/ted_top_scan.txt --order $(HANDOFF)/ted_top/ted_top_scan_order.txt

handoff-power:
	python3 scripts/handoff_tables.py power --power-toml signoff/ted_top.power.toml \
	  --report $(HANDOFF_SIGNOFF_OUT)/ted_top/report.json --ir-dir $(HANDOFF_SIGNOFF_OUT)/ted_top/ir \
	  --out $(HANDOFF)/ted_top/ted_top_power.txt

# The small text views that are committed
HANDOFF_COMMITTED = $(foreach level,$(HANDOFF_LEVELS),$(level)/$(level).lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(level)/$(level)_$(corner).lib)) \
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(level)/$(level)_$(mode).sdc)) \
	ted_top/ted_top_pins.txt ted_top/ted_top_scan.txt
views:
	mkdir -p $(HANDOFF_VIEWS)
	$(foreach view,$(HANDOFF_COMMITTED),cp $(HANDOFF)/$(view) $(HANDOFF_VIEWS)/ &&) true

handoff-manifest:
	python3 scripts/handoff_manifest.py --handoff $(HANDOFF) --levels $(HANDOFF_LEVELS) --views $(HANDOFF_VIEWS) \
	  --signoff $(HANDOFF_SIGNOFF_OUT)/ted_partition/report.json $(HANDOFF_SIGNOFF_OUT)/ted_top/report.json \
	  --layout-run $(foreach level,$(HANDOFF_LEVELS),"$(level)=$(LAYOUT_RUN_$(level))") --tools "$(LAYOUT_VERSION)"

# Each level's timing model against flat timing of its routed netlist, port by
# port, at SS and FF: the committed model, and a model that is wrong on
# purpose, on which the check must fail. Flat timing reads sign-off's
# netlists and parasitics, the top's with the partition's in all six copies,
# and its results are kept until one of them changes.
TOP_MODEL_CHECK = $(HANDOFF)/top_model
TOP_MODEL_FLAT = --level top --partition-netlist $(HANDOFF_SIGNOFF_OUT)/ted_partition/layout/final.v \
	--top-netlist $(HANDOFF_SIGNOFF_OUT)/ted_top/layout/final.v \
	--partition-spef $(HANDOFF_SIGNOFF_OUT)/ted_partition/parasitics/CORNER.spef \
	--top-spef $(HANDOFF_SIGNOFF_OUT)/ted_top/parasitics/CORNER.spef --flat-out $(TOP_MODEL_CHECK)/flat --jobs $(CHECK_THREADS)
PARTITION_MODEL_CHECK = $(HANDOFF)/partition_model
PARTITION_MODEL_FLAT = --level partition --partition-netlist $(HANDOFF_SIGNOFF_OUT)/ted_partition/layout/final.v \
	--partition-spef $(HANDOFF_SIGNOFF_OUT)/ted_partition/parasitics/CORNER.spef \
	--flat-out $(PARTITION_MODEL_CHECK)/flat --jobs $(CHECK_THREADS)

.PHONY: check-top-model check-top-model-bad check-partition-model check-partition-model-bad
check-top-model:
	@mkdir -p $(TOP_MODEL_CHECK)
	python3 scripts/check_model.py --model $(HANDOFF_VIEWS)/ted_top_CORNER.lib $(TOP_MODEL_FLAT) \
	  --out $(TOP_MODEL_CHECK)/good --table $(TOP_MODEL_CHECK)/table.rst

# The committed model with tcorr_* clock-to-output 60 ps early at SS
check-top-model-bad:
	@mkdir -p $(TOP_MODEL_CHECK)/bad_model
	python3 tests/cases/make_bad_model.py $(HANDOFF_VIEWS)/ted_top_ss.lib $(TOP_MODEL_CHECK)/bad_model/ted_top_ss.lib \
	  --pins tcorr_ --tables delay
	! python3 scripts/check_model.py --model $(TOP_MODEL_CHECK)/bad_model/ted_top_CORNER.lib --corners SS $(TOP_MODEL_FLAT) \
	  --out $(TOP_MODEL_CHECK)/bad > $(TOP_MODEL_CHECK)/bad.log 2>&1
	cat $(TOP_MODEL_CHECK)/bad.log
	grep -E '^FAIL top_model: worst difference [-+][0-9.]+ ps at tcorr_' $(TOP_MODEL_CHECK)/bad.log

check-partition-model:
	@mkdir -p $(PARTITION_MODEL_CHECK)
	python3 scripts/check_model.py --model $(HANDOFF_VIEWS)/ted_partition_CORNER.lib $(PARTITION_MODEL_FLAT) \
	  --out $(PARTITION_MODEL_CHECK)/good --table $(PARTITION_MODEL_CHECK)/table.rst

# The committed model with the coef_* hold requirements 60 ps short at SS
check-partition-model-bad:
	@mkdir -p $(PARTITION_MODEL_CHECK)/bad_model
	python3 tests/cases/make_bad_model.py $(HANDOFF_VIEWS)/ted_partition_ss.lib \
	  $(PARTITION_MODEL_CHECK)/bad_model/ted_partition_ss.lib --pins coef_ --tables hold
	! python3 scripts/check_model.py --model $(PARTITION_MODEL_CHECK)/bad_model/ted_partition_CORNER.lib --corners SS \
	  $(PARTITION_MODEL_FLAT) --out $(PARTITION_MODEL_CHECK)/bad > $(PARTITION_MODEL_CHECK)/bad.log 2>&1
	cat $(PARTITION_MODEL_CHECK)/bad.log
	grep -E '^FAIL partition_model: worst difference -[0-9.]+ ps at coef_' $(PARTITION_MODEL_CHECK)/bad.log
