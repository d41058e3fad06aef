# The project's own checks beside sign-off, included by the Makefile after its
# own variables. Each prints a PASS or FAIL line with its figure and fails
# when an input is missing. Each check-NAME-bad target feeds its check the bad
# input kept in tests/cases and fails unless the check fails on it.
#
# The checks read the flow's outputs and never build them: no prerequisite
# here is a target of the flow's rules, whose keys would otherwise start the
# layout stages again.

CHECKS = $(BUILD)/checks
CHECK_THREADS ?= 4
CHECK_LEFS = $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) $(PARTITION)/routed/ted_partition.lef
CHECK_CELL_LEFS = $(foreach lef,$(CELL_LEFS) $(SRAM_LEF) $(PARTITION)/routed/ted_partition.lef,--lef $(lef))

# The layouts that the checks read: the routed levels and their extracted
# parasitics by default. CORNER in a SPEF path stands for SS or FF, so
# sign-off's own extraction can be named, as in
# CHECK_SPEF_ted_partition=build/signoff/ted_partition/parasitics/CORNER.spef
CHECK_STAGE_ted_partition ?= route
CHECK_STAGE_ted_top ?= route
CHECK_DEF_ted_partition ?= $(PARTITION)/$(CHECK_STAGE_ted_partition).def
CHECK_DEF_ted_top ?= $(TOP)/$(CHECK_STAGE_ted_top).def
CHECK_SPEF_ted_partition ?= $(PARTITION)/route.spef
CHECK_SPEF_ted_top ?= $(TOP)/route.spef
CHECK_SIGNOFF_OUT ?= $(BUILD)/signoff

CHECK_NETLISTS = $(CHECKS)/ted_partition.v $(CHECKS)/ted_top.v
CHECK_NAMES = flat-timing clock-table clock-latency hold-buffers slvt-cells ir-drop-sum scan-shift xprop top-model partition-model budget-table

.PHONY: checks checks-bad $(addprefix check-,$(CHECK_NAMES)) $(addsuffix -bad,$(addprefix check-,$(CHECK_NAMES)))

# Every check runs, and the target fails at the end if any failed
checks checks-bad:
	@failed=""; \
	for name in $(CHECK_NAMES); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-$$name$(if $(filter checks-bad,$@),-bad) \
	    || failed="$$failed $$name"; \
	done; \
	test -z "$$failed" || { echo "$@ failed:$$failed"; exit 1; }

# Netlists of the laid-out levels
define check_netlist
$(CHECKS)/$(1).v: $(CHECK_DEF_$(1)) scripts/checks_netlist.tcl
	@mkdir -p $$(@D)
	LEF_FILES="$(CHECK_LEFS)" DEF_FILE=$(CHECK_DEF_$(1)) NETLIST_FILE=$$@ \
	openroad -no_init -no_splash -exit -threads $(CHECK_THREADS) scripts/checks_netlist.tcl > $(CHECKS)/netlist_$(1).log 2>&1
endef
$(eval $(call check_netlist,ted_partition))
$(eval $(call check_netlist,ted_top))

# Flat timing, four sessions of one corner each. Its log is kept, and the
# clock table reads the arrivals of its functional session at SS. The
# parasitics are no prerequisites, since the flow's own rules would then
# rebuild the layouts; the flow writes them with the DEF.
CHECK_FLAT_INPUTS = $(CHECK_NETLISTS) $(SDCS_ted_top) constraints/ted_top_func.sdc constraints/ted_top_shift.sdc \
	scripts/check_flat_timing.py scripts/flat_timing.tcl scripts/flat_design.tcl scripts/unannotated_drivers.tcl
$(CHECKS)/flat_timing.log: $(CHECK_FLAT_INPUTS)
	-python3 scripts/check_flat_timing.py --partition-netlist $(CHECKS)/ted_partition.v --top-netlist $(CHECKS)/ted_top.v \
	  --partition-spef $(CHECK_SPEF_ted_partition) --top-spef $(CHECK_SPEF_ted_top) \
	  --out $(CHECKS)/flat --jobs $(CHECK_THREADS) --table $(CHECKS)/flat_timing.rst > $@ 2>&1

check-flat-timing: $(CHECKS)/flat_timing.log
	@grep -E '^(PASS|FAIL) flat_timing' $< || echo "FAIL flat_timing: no verdict in $<"
	@grep -q '^PASS flat_timing' $<

check-flat-timing-bad: $(CHECK_NETLISTS)
	@mkdir -p $(CHECKS)/bad
	! python3 scripts/check_flat_timing.py --partition-netlist $(CHECKS)/ted_partition.v --top-netlist $(CHECKS)/ted_top.v \
	  --partition-spef $(CHECK_SPEF_ted_partition) --top-spef $(CHECK_SPEF_ted_top) \
	  --sdc tests/cases/flat_timing/ted_top_MODE.sdc --modes func --corners SS \
	  --out $(CHECKS)/bad/flat_timing > $(CHECKS)/bad/flat_timing.log 2>&1
	grep -E '^FAIL flat_timing: worst slack between levels (setup|hold) -' $(CHECKS)/bad/flat_timing.log

# Clock table at SS from the flat timing session
check-clock-table: $(CHECKS)/flat_timing.log $(CHECKS)/port_registers.txt
	python3 scripts/check_clock_table.py --arrivals $(CHECKS)/flat/clocks_SS.tsv \
	  --port-registers $(CHECKS)/port_registers.txt --csv $(CHECKS)/clock_table.csv --summary $(CHECKS)/clock_table.rst

$(CHECKS)/port_registers.txt: $(CHECK_NETLISTS) scripts/port_registers.py
	python3 scripts/port_registers.py --partition-netlist $(CHECKS)/ted_partition.v --top-netlist $(CHECKS)/ted_top.v \
	  $(CHECK_CELL_LEFS) --out $@

# Every copy against the clock-latency budgets, at SS and FF
check-clock-latency: $(CHECKS)/flat_timing.log $(CHECKS)/port_registers.txt
	python3 scripts/check_clock_table.py --arrivals $(CHECKS)/flat/clocks_SS.tsv --fast-arrivals $(CHECKS)/flat/clocks_FF.tsv \
	  --budgets constraints/clock_latency.toml --port-registers $(CHECKS)/port_registers.txt \
	  --csv $(CHECKS)/clock_latency.csv --summary $(CHECKS)/clock_latency.rst

# One copy's clock pin delivered 40 ps past its window
check-clock-latency-bad:
	@mkdir -p $(CHECKS)/bad
	! python3 scripts/check_clock_table.py --arrivals tests/cases/clock_latency/clocks_SS.tsv \
	  --fast-arrivals tests/cases/clock_latency/clocks_FF.tsv --budgets constraints/clock_latency.toml \
	  --port-registers tests/cases/clock_latency/port_registers.txt \
	  --csv $(CHECKS)/bad/clock_latency.csv --summary $(CHECKS)/bad/clock_latency.rst > $(CHECKS)/bad/clock_latency.log 2>&1
	grep -E '^clock_table budget missed: SS core_clk u_partition_3 clock pin' $(CHECKS)/bad/clock_latency.log
	grep -E '^FAIL clock_table: .*clock-latency budgets 1 of [0-9]+ missed' $(CHECKS)/bad/clock_latency.log

check-clock-table-bad:
	@mkdir -p $(CHECKS)/bad
	! python3 scripts/check_clock_table.py --arrivals tests/cases/clock_table/clocks_SS.tsv \
	  --port-registers tests/cases/clock_table/port_registers.txt \
	  --csv $(CHECKS)/bad/clock_table.csv --summary $(CHECKS)/bad/clock_table.rst > $(CHECKS)/bad/clock_table.log 2>&1
	grep -E '^FAIL clock_table: insertion at most [0-9.]+ ps' $(CHECKS)/bad/clock_table.log

# Cell mix of both levels
check-hold-buffers:
	python3 scripts/check_hold_buffers.py --level ted_partition $(CHECK_DEF_ted_partition) \
	  --level ted_top $(CHECK_DEF_ted_top) $(CHECK_CELL_LEFS)

check-hold-buffers-bad:
	@mkdir -p $(CHECKS)/bad
	! python3 scripts/check_hold_buffers.py --level ted_partition tests/cases/hold_buffers/ted_partition.def $(CHECK_CELL_LEFS) > $(CHECKS)/bad/hold_buffers.log 2>&1
	grep -E '^FAIL hold_buffers: worst level [0-9.]+%' $(CHECKS)/bad/hold_buffers.log

check-slvt-cells:
	python3 scripts/check_slvt.py --level ted_partition $(CHECK_DEF_ted_partition) \
	  --level ted_top $(CHECK_DEF_ted_top) $(CHECK_CELL_LEFS)

check-slvt-cells-bad:
	@mkdir -p $(CHECKS)/bad
	! python3 scripts/check_slvt.py --level ted_partition tests/cases/slvt_cells/ted_partition.def $(CHECK_CELL_LEFS) > $(CHECKS)/bad/slvt_cells.log 2>&1
	grep -E '^FAIL slvt_cells: worst level [0-9.]+%' $(CHECKS)/bad/slvt_cells.log

# Static IR drop of both levels together, from sign-off's whole runs
check-ir-drop-sum:
	python3 scripts/check_ir_sum.py $(CHECK_SIGNOFF_OUT)/ted_partition/report.json $(CHECK_SIGNOFF_OUT)/ted_top/report.json

check-ir-drop-sum-bad:
	@mkdir -p $(CHECKS)/bad
	! python3 scripts/check_ir_sum.py tests/cases/ir_drop_sum/ted_partition.json tests/cases/ir_drop_sum/ted_top.json \
	  > $(CHECKS)/bad/ir_drop_sum.log 2>&1
	grep -E '^FAIL ir_drop_sum: [0-9.]+%' $(CHECKS)/bad/ir_drop_sum.log

# Scan shift and capture through every chain
CHECK_CHAINS_ted_partition ?= $(PARTITION)/reports/scan_chains.txt
CHECK_CHAINS_ted_top ?= $(TOP)/reports/scan_chains.txt
check-scan-shift: $(CHECK_NETLISTS)
	python3 scripts/check_scan.py --partition-netlist $(CHECKS)/ted_partition.v --top-netlist $(CHECKS)/ted_top.v \
	  --partition-chains $(CHECK_CHAINS_ted_partition) --top-chains $(CHECK_CHAINS_ted_top) \
	  --partition-layout $(CHECK_DEF_ted_partition) --top-layout $(CHECK_DEF_ted_top) \
	  --out $(CHECKS)/scan --threads $(CHECK_THREADS)

# The partition's chain report with flops exchanged, so that the chains
# are not in the order that the bench expects, and a partition netlist whose
# SRAM enables are tied high, past test_mode
check-scan-shift-bad: $(CHECK_NETLISTS)
	@mkdir -p $(CHECKS)/bad
	python3 scripts/exchange_chain_flops.py $(CHECK_CHAINS_ted_partition) tests/cases/scan_shift/exchange.txt \
	  $(CHECKS)/bad/scan_chains.txt
	! python3 scripts/check_scan.py --partition-netlist $(CHECKS)/ted_partition.v --top-netlist $(CHECKS)/ted_top.v \
	  --partition-chains $(CHECKS)/bad/scan_chains.txt --top-chains $(CHECK_CHAINS_ted_top) \
	  --out $(CHECKS)/bad/scan --threads $(CHECK_THREADS) > $(CHECKS)/bad/scan.log 2>&1
	cat $(CHECKS)/bad/scan.log
	grep -E '^scan_shift: scan_unload_errors [1-9]' $(CHECKS)/bad/scan.log
	python3 tests/cases/scan_shift/tie_sram_enables.py $(CHECKS)/ted_partition.v $(CHECKS)/bad/ted_partition_enables.v
	! python3 scripts/check_scan.py --partition-netlist $(CHECKS)/bad/ted_partition_enables.v --top-netlist $(CHECKS)/ted_top.v \
	  --partition-chains $(CHECK_CHAINS_ted_partition) --top-chains $(CHECK_CHAINS_ted_top) \
	  --out $(CHECKS)/bad/scan_enables --threads $(CHECK_THREADS) > $(CHECKS)/bad/scan_enables.log 2>&1
	cat $(CHECKS)/bad/scan_enables.log
	grep -E '^scan_shift: scan_sram_enable_errors [1-9]' $(CHECKS)/bad/scan_enables.log

# Control outputs after reset, from an unknown start
check-xprop: $(CHECK_NETLISTS)
	python3 scripts/check_xprop.py --partition-netlist $(CHECKS)/ted_partition.v --top-netlist $(CHECKS)/ted_top.v \
	  --out $(CHECKS)/xprop --threads $(CHECK_THREADS)

check-xprop-bad:
	@mkdir -p $(CHECKS)/bad
	! python3 scripts/check_xprop.py --partition-netlist tests/cases/xprop/ted_partition.v \
	  --top-netlist tests/cases/xprop/ted_top.v --out $(CHECKS)/bad/xprop > $(CHECKS)/bad/xprop.log 2>&1
	grep -E '^FAIL xprop' $(CHECKS)/bad/xprop.log
	grep -q 'UNKNOWN .*tcorr_valid' $(CHECKS)/bad/xprop.log
