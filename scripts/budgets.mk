# Partition port budgets against flat timing, with hold between the levels,
# written to doc/budgets_measured.rst. Included by the Makefile after
# scripts/checks.mk, whose netlists, parasitics and thread count it reads.
# BUDGET_RUN names the layout run that the build holds, for the document.
# The table fails where a margin lies outside the rule of "Port budgets and
# constraints", or where the constraints' budget table and the partition's
# sign-off configuration differ. It is one of the own checks (check-budget-table).

BUDGETS = $(BUILD)/budgets
BUDGET_RUN ?= r68
BUDGET_LEFS = $(foreach lef,$(CELL_LEFS) $(SRAM_LEF),--lef $(lef))
BUDGET_INPUTS = --partition-netlist $(CHECKS)/ted_partition.v --top-netlist $(CHECKS)/ted_top.v \
	--partition-spef $(CHECK_SPEF_ted_partition) --top-spef $(CHECK_SPEF_ted_top) $(BUDGET_LEFS)

.PHONY: budget-table budget-table-bad budget-table-rule-bad check-budget-table check-budget-table-bad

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

# A coefficient minimum that asks the top for more than it gives, in both the
# configuration and the budget table, fails the rule; the same configuration
# beside the committed table fails their comparison. Both read the sessions
# of make budget-table again.
BUDGET_BAD = tests/cases/budget_table
budget-table-rule-bad: $(CHECK_NETLISTS)
	@mkdir -p $(BUDGETS)/bad
	test -f $(BUDGETS)/flat/func_SS.tsv
	! python3 scripts/budget_table.py $(BUDGET_INPUTS) --run $(BUDGET_RUN) --reuse --out $(BUDGETS)/flat \
	  --config $(BUDGET_BAD)/rule_bad.toml --budgets $(BUDGET_BAD)/rule_bad_budgets.sdc \
	  --doc $(BUDGETS)/bad/rule.rst > $(BUDGETS)/bad/rule.log 2>&1
	grep -E '^budget_table rule: coef_\* func min: budget \+80.0 ps keeps' $(BUDGETS)/bad/rule.log
	grep -E '^FAIL budget_table: [0-9]+ of [0-9]+ budgets outside the rule' $(BUDGETS)/bad/rule.log
	! python3 scripts/budget_table.py $(BUDGET_INPUTS) --run $(BUDGET_RUN) --reuse --out $(BUDGETS)/flat \
	  --config $(BUDGET_BAD)/rule_bad.toml --doc $(BUDGETS)/bad/differ.rst > $(BUDGETS)/bad/differ.log 2>&1
	grep -E "^budget_table: coef_\* func: the constraints' table gives \[25, 378\] ps, the sign-off configuration \[80, 378\]" \
	  $(BUDGETS)/bad/differ.log

check-budget-table: budget-table
check-budget-table-bad: budget-table-bad budget-table-rule-bad
