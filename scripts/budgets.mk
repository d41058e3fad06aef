# Partition port budgets against flat timing, with hold between the levels,
# written to doc/budgets_measured.rst. Included by the Makefile after
# scripts/checks.mk, whose netlists, parasitics and thread count it reads.
# BUDGET_RUN names the layout run that the build holds, for the document.

BUDGETS = $(BUILD)/budgets
BUDGET_RUN ?= r20
BUDGET_LEFS = $(foreach lef,$(CELL_LEFS) $(SRAM_LEF),--lef $(lef))
BUDGET_INPUTS = --partition-netlist $(CHECKS)/ted_partition.v --top-netlist $(CHECKS)/ted_top.v \
	--partition-spef $(CHECK_SPEF_ted_partition) --top-spef $(CHECK_SPEF_ted_top) $(BUDGET_LEFS)

.PHONY: budget-table budget-table-bad

budget-table: $(CHECK_NETLISTS)
	@mkdir -p $(BUDGETS)
	set -o pipefail; python3 scripts/budget_table.py $(BUDGET_INPUTS) --run $(BUDGET_RUN) \
	  --out $(BUDGETS)/flat --jobs $(CHECK_THREADS) --doc doc/budgets_measured.rst | tee $(BUDGETS)/budget_table.log

# The functional sessions with the cells that drive the correlation outputs
# switched off, which leaves the corr_* group without a measured pin
budget-table-bad: $(CHECK_NETLISTS)
	@mkdir -p $(BUDGETS)/bad
	! python3 scripts/budget_table.py $(BUDGET_INPUTS) --run $(BUDGET_RUN) --modes func \
	  --sdc tests/cases/budget_table/ted_top_MODE.sdc \
	  --out $(BUDGETS)/bad/flat --jobs $(CHECK_THREADS) --doc $(BUDGETS)/bad/budgets_measured.rst \
	  > $(BUDGETS)/bad/budget_table.log 2>&1
	grep -E '^budget_table: corr_\* func (max|min): no measured pin' $(BUDGETS)/bad/budget_table.log
	grep -E '^FAIL budget_table' $(BUDGETS)/bad/budget_table.log
