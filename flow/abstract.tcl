# Abstract and timing view of the partition, placed or routed, at one corner
# The timing view is written with the constraints' set_driving_cell ignored,
# since the model would count the clock port's driver into every arc.

source flow/common.tcl

set stage $::env(VIEW_STAGE)
set view_dir $::env(VIEW_DIR)
read_libraries
read_db $build_dir/$stage.odb
rename set_driving_cell {}
proc set_driving_cell {args} {}
if {$stage eq "place"} {
  read_constraints $::env(SDC_FILE)
  estimate_parasitics -placement
} else {
  set ::clock_tree_built 1
  read_constraints $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  read_spef $build_dir/route.spef
}

set corner $::env(VIEW_CORNER)
write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
