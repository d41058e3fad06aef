# Clock tree stage: trees, constraints against the built tree, timing repair

source flow/common.tcl
source flow/scan.tcl
source flow/clock_leaves.tcl

load_stage place
source flow/$design/setup.tcl

# Options of the tree builder beyond OpenROAD's own, from the tool's hook
set ::tree_limits {}
set ::hold_repair_options {}
hook cts

source flow/$design/clock.tcl

# Port budgets count from the mean arrival at the registers once the tree is built
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 10 {*}$::hold_repair_options
detailed_placement
check_placement

estimate_parasitics -placement
save_stage cts
report_stage cts
report_clocks cts
