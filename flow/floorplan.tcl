# Floorplan stage: netlist, outline, macros, pins, taps, power grid and scan flops

source flow/common.tcl
source flow/scan.tcl

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_libraries
read_verilog $build_dir/synth.v
link_design $design

source flow/$design/floorplan.tcl

# The constraints are read after the swap, since exceptions that name a
# register do not pass to the new scan flop of the same name.
swap_scan_flops
read_constraints $::env(SDC_FILE)
source flow/$design/setup.tcl

save_stage floorplan
report_stage floorplan
