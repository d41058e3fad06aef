# Placement stage: global placement, scan chains, port buffers, repair and legal placement

source flow/common.tcl
source flow/scan.tcl

load_stage floorplan
source flow/$design/setup.tcl
hook place

global_placement -timing_driven -density $place_density

source flow/$design/scan.tcl

estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup
buffer_bare_inputs BUFx4_ASAP7_75t_L
detailed_placement
check_placement

estimate_parasitics -placement
save_stage place
report_stage place
