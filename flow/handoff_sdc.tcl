# Constraints of one mode of a routed level, written out whole for hand-off
# The port budgets name the register that at_mean_arrival picks on the
# extracted layout at both corners, so they are read after the parasitics.

source flow/common.tcl

set mode $::env(HANDOFF_MODE)
read_libraries
read_db $build_dir/route.odb
read_parasitics $::env(SPEF_FILE)

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -digits 4 $::env(HANDOFF_DIR)/${design}_$mode.sdc
