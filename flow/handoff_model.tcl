# Abstract and timing model of a routed level for hand-off, at one corner
# As the flow writes the partition's views (flow/abstract.tcl), each corner in
# a session of its own and with the constraints' set_driving_cell ignored,
# since the model would count the clock port's driver into every arc. The
# parasitics are sign-off's own extraction (SPEF_FILE), which flat timing of
# the routed levels reads too. At the top the partitions are timed through
# the hand-off models of the partition (BLOCK_LIBS).

source flow/common.tcl

read_libraries
read_db $build_dir/route.odb
rename set_driving_cell {}
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

set corner $::env(VIEW_CORNER)
set out_dir $::env(HANDOFF_DIR)
write_timing_model -library_name ${design}_$corner $out_dir/${design}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
}
