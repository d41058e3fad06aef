# Routing stage: global routing, repair on its parasitics, detailed routing, the level's ECO

source flow/common.tcl

# Port budgets count from the mean arrival at the registers of the built tree
set ::clock_tree_built 1
load_stage cts
set_propagated_clock [all_clocks]
source flow/$design/setup.tcl
set ::route_repair_options {}
set ::hold_repair_options {}
hook route

global_route -congestion_report_file $report_dir/route_congestion.rpt -verbose
estimate_parasitics -global_routing
repair_timing -setup {*}$::route_repair_options
repair_timing -hold -hold_margin 10 {*}$::hold_repair_options
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental

detailed_route -output_drc $report_dir/route_drc.rpt -verbose 0
check_antennas -report_file $report_dir/route_antennas.rpt

# Fill closes the rows, so that every cell's n-well reaches a tap. Decap
# cells are left out, since placed after routing they can break spacing.
filler_placement $fill_cells
save_stage route

# Via resistance in ohms, the platform's values for timing estimates. The
# technology LEF gives the cut layers none, and extraction reads them from
# the database, so without this every via would be a short. V9 takes V8's.
set via_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

# Saved before extraction, which drops the router's patches
proc extract_stage {} {
  dict for {layer ohms} $::via_ohms {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::build_dir/route.spef
  read_parasitics $::build_dir/route.spef
}
extract_stage

# The level's ECO on the routed database, which routes again what it changes
set layout_before [layout_signature]
source flow/$design/eco.tcl
if {[layout_signature] ne $layout_before} {
  check_antennas -report_file $report_dir/route_antennas.rpt
  save_stage route
  extract_stage
}
write_verilog $build_dir/route.v
report_stage route
report_clocks route
