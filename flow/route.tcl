# Routing stage: global routing, repair on its parasitics, detailed routing

source flow/common.tcl

# Port budgets count from the mean arrival at the registers of the built tree
set ::clock_tree_built 1
load_stage cts
set_propagated_clock [all_clocks]
source flow/$design/setup.tcl
hook route

global_route -congestion_report_file $report_dir/route_congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental

detailed_route -output_drc $report_dir/route_drc.rpt -verbose 0
check_antennas -report_file $report_dir/route_antennas.rpt
save_stage route

# Saved before extraction, which drops the router's patches
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route.spef
read_spef $build_dir/route.spef
report_stage route
