# Continuous integration, included by the Makefile

CI_LEVELS = ted_partition ted_top
CI_OUT = build/signoff
CI_CORES = 4

# Mutants joined the function checks once the bench passed, and coverage at
# the RTL freeze
CI_MUTANTS ?= 1
CI_FUNCTION = lock,design,bench,coverage$(if $(filter 1,$(CI_MUTANTS)),$(comma)mutants)
comma = ,

# The furthest stage that the flow reaches at each level, whose DEF the later
# steps read, and the targets that build them with the partition's routed
# views for the top. Move them on as the flow reaches further.
CI_STAGE_ted_partition ?= route
CI_STAGE_ted_top ?= route
CI_FLOW_TARGETS ?= route routed-views

# The function checks read only the RTL and the bench, so they run beside
# the flow and the steps that read its layout: the flow at THREADS (8) and
# the function checks at CI_CORES (4) on the 15 cores. Each step's output is
# kept apart and printed whole once both lines have ended.
CI_STEPS = function flow slack early layout floorplan floorplan-bad scan-clocks-bad pins-moved clock-pin-crowded \
	regions-moved equivalence
CI_LAYOUT_STEPS = $(filter-out function,$(CI_STEPS))
CI_LOGS = build/ci

# A miss that signoff/pending lists under the project's own key passes, and its row is printed
listed = grep -E '^$(1)[[:space:]]' signoff/pending

.PHONY: ci ci-layout-steps $(addprefix ci-,$(CI_STEPS))

# Every step runs, and the run fails at the end if any step failed
ci:
	@mkdir -p $(CI_LOGS); rm -f $(CI_LOGS)/*.failed; \
	start=$$(date +%s); \
	$(if $(filter function,$(CI_STEPS)),{ $(MAKE) --no-print-directory ci-function > $(CI_LOGS)/function.log 2>&1 \
	  || touch $(CI_LOGS)/function.failed; } & function_job=$$!;) \
	$(MAKE) --no-print-directory ci-layout-steps; \
	$(if $(filter function,$(CI_STEPS)),wait $$function_job; echo "== ci-function"; cat $(CI_LOGS)/function.log;) \
	failed=""; \
	for step in $(CI_STEPS); do test ! -f $(CI_LOGS)/$$step.failed || failed="$$failed $$step"; done; \
	total=$(words $(CI_STEPS)); misses=$$(echo $$failed | wc -w); \
	echo "ci: $$((total - misses)) passed, $$misses failed, $$(( $$(date +%s) - start )) s"; \
	test -z "$$failed" || { echo "failed steps:$$failed"; exit 1; }

# The steps on the layout, one after the other, each marked when it fails
ci-layout-steps:
	@for step in $(CI_LAYOUT_STEPS); do \
	  echo "== ci-$$step"; \
	  $(MAKE) --no-print-directory ci-$$step || touch $(CI_LOGS)/$$step.failed; \
	done

# Sign-off's function checks on the RTL
ci-function:
	@status=0; \
	for level in $(CI_LEVELS); do \
	  signoff run signoff/$$level.toml --only $(CI_FUNCTION) -j $(CI_CORES) --out $(CI_OUT)/ci_$${level}_function || status=1; \
	done; \
	exit $$status

# The flow at full size, both levels
ci-flow:
	$(MAKE) $(CI_FLOW_TARGETS)

ci-slack:
	@status=0; \
	$(foreach level,$(CI_LEVELS),python3 scripts/check_flow_slack.py $(level) $(CI_STAGE_$(level)) || status=1;) \
	exit $$status

# Constraints and taps on the laid-out levels
ci-early:
	@status=0; \
	$(foreach level,$(CI_LEVELS),signoff run signoff/$(level).toml --early build/$(level)/$(CI_STAGE_$(level)).def \
	  -j $(CI_CORES) --out $(CI_OUT)/ci_$(level)_early || status=1;) \
	exit $$status

# Illegal macros and unconnected supplies, and unrouted nets and router
# violations once a level is routed
layout_checks = macros,grid$(if $(filter route final,$(CI_STAGE_$(1))),$(comma)routing)
ci-layout:
	@status=0; \
	$(foreach level,$(CI_LEVELS),signoff run signoff/$(level).toml -D layout=$(CI_STAGE_$(level)) --only $(call layout_checks,$(level)) \
	  -j $(CI_CORES) --out $(CI_OUT)/ci_$(level)_layout || status=1;) \
	exit $$status

ci-floorplan:
	python3 scripts/check_floorplan.py ted_partition build/ted_partition/$(CI_STAGE_ted_partition).def
	python3 scripts/check_floorplan.py ted_top build/ted_top/$(CI_STAGE_ted_top).def --synth build/ted_top/synth.v \
	  --lef build/ted_partition/routed/ted_partition.lef

# The floorplan check must reject a floorplan with planted faults, each by name
CI_PLANTED = layers/setting layers/pins orientation/fakeregfile_32x46 keepout/cells utilization/setting \
	utilization/floorplan macros/stack pins/sides pins/core_clk scan/chains scan/flops
ci-floorplan-bad:
	@mkdir -p build
	@! python3 scripts/check_floorplan.py ted_partition tests/cases/floorplan_bad/ted_partition.def \
	  --settings tests/cases/floorplan_bad --synth tests/cases/floorplan_bad/synth.v > build/floorplan_bad.log
	@for item in $(CI_PLANTED); do \
	  grep -q "^FAIL $$item:" build/floorplan_bad.log || { echo "planted fault not caught: $$item"; exit 1; }; \
	done
	@echo "floorplan check caught all $(words $(CI_PLANTED)) planted faults"

# The scan check must reject a chain that mixes clocks: the routed top with a
# ring_clk flop moved into core_clk chain 0
SCAN_CLOCKS_BAD = build/scan_clocks_bad
ci-scan-clocks-bad:
	@python3 tests/cases/scan_clocks_bad/make_bad.py build/ted_top/$(CI_STAGE_ted_top).def $(SCAN_CLOCKS_BAD)
	@! python3 scripts/check_floorplan.py ted_top $(SCAN_CLOCKS_BAD)/ted_top.def \
	  --lef build/ted_partition/routed/ted_partition.lef > $(SCAN_CLOCKS_BAD)/check.log
	@grep "^FAIL scan/clocks:" $(SCAN_CLOCKS_BAD)/check.log | grep -qF -f $(SCAN_CLOCKS_BAD)/expected.txt \
	  || { cat $(SCAN_CLOCKS_BAD)/check.log; echo "mixed chain not caught"; exit 1; }
	@grep "^FAIL scan/clocks:" $(SCAN_CLOCKS_BAD)/check.log

# The released pin check must reject the routed top with one pin moved by one track
PINS_MOVED = build/pins_moved
ci-pins-moved:
	@python3 tests/cases/pins_moved/make_bad.py build/ted_top/$(CI_STAGE_ted_top).def $(PINS_MOVED)
	@! python3 scripts/check_floorplan.py ted_top $(PINS_MOVED)/ted_top.def --synth build/ted_top/synth.v \
	  --lef build/ted_partition/routed/ted_partition.lef > $(PINS_MOVED)/check.log
	@grep "^FAIL pins/release:" $(PINS_MOVED)/check.log | grep -qF -f $(PINS_MOVED)/expected.txt \
	  || { cat $(PINS_MOVED)/check.log; echo "moved pin not caught"; exit 1; }
	@grep "^FAIL pins/release:" $(PINS_MOVED)/check.log

# The clock pin check must reject the routed top with coef_data[14] moved one
# track east, onto the M5 track beside core_clk
CLOCK_PIN_CROWDED = build/clock_pin_crowded
ci-clock-pin-crowded:
	@python3 tests/cases/pins_moved/make_bad.py build/ted_top/$(CI_STAGE_ted_top).def $(CLOCK_PIN_CROWDED) --pin 'coef_data[14]'
	@! python3 scripts/check_floorplan.py ted_top $(CLOCK_PIN_CROWDED)/ted_top.def --synth build/ted_top/synth.v \
	  --lef build/ted_partition/routed/ted_partition.lef > $(CLOCK_PIN_CROWDED)/check.log
	@grep -F "FAIL pins/clock_spacing: within 2 tracks of a clock pin: coef_data[14] 48 nm from core_clk on M5" \
	  $(CLOCK_PIN_CROWDED)/check.log || { cat $(CLOCK_PIN_CROWDED)/check.log; echo "crowded clock pin not caught"; exit 1; }
	@grep "^FAIL pins/clock_spacing:" $(CLOCK_PIN_CROWDED)/check.log

# The region check must pass the routed top with every unit's cells moved into
# its region, reject the same top with one loop filter register moved out, and
# reject a plan whose loop filter region has left the centre channel
REGIONS_MOVED = build/regions_moved
regions_check = python3 scripts/check_floorplan.py ted_top $(1) --synth build/ted_top/synth.v \
	--lef build/ted_partition/routed/ted_partition.lef
ci-regions-moved:
	@python3 tests/cases/regions_moved/make_bad.py build/ted_top/$(CI_STAGE_ted_top).def build/ted_top/synth.v \
	  $(REGIONS_MOVED) --lef build/ted_partition/routed/ted_partition.lef
	@$(call regions_check,$(REGIONS_MOVED)/in_place.def) > $(REGIONS_MOVED)/in_place.log || true
	@grep "^PASS regions/units:" $(REGIONS_MOVED)/in_place.log \
	  || { cat $(REGIONS_MOVED)/in_place.log; echo "units in their regions not passed"; exit 1; }
	@! $(call regions_check,$(REGIONS_MOVED)/ted_top.def) > $(REGIONS_MOVED)/check.log
	@grep "^FAIL regions/units: 1 of " $(REGIONS_MOVED)/check.log | grep -qF -f $(REGIONS_MOVED)/expected.txt \
	  || { cat $(REGIONS_MOVED)/check.log; echo "moved register not caught"; exit 1; }
	@grep "^FAIL regions/units:" $(REGIONS_MOVED)/check.log
	@! $(call regions_check,build/ted_top/$(CI_STAGE_ted_top).def) --settings $(REGIONS_MOVED)/settings > $(REGIONS_MOVED)/plan.log
	@grep "^FAIL regions/plan:" $(REGIONS_MOVED)/plan.log | grep -q "loop_filter" \
	  || { cat $(REGIONS_MOVED)/plan.log; echo "loop filter region off the centre channel not caught"; exit 1; }
	@grep "^FAIL regions/plan:" $(REGIONS_MOVED)/plan.log

# Equivalence of the last netlist with the RTL
ci-equivalence:
	$(MAKE) equivalence || $(call listed,equivalence)
