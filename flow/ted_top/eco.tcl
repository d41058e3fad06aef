# Top ECO on the routed database, with extracted parasitics
# Repairs the setup and hold misses that extraction still shows. Cells that it
# adds, sizes or moves are placed legally and their nets routed again.

remove_fillers
set eco_before [layout_signature]
global_route -start_incremental
# Ends within 20 ps of a miss on the extracted layout are repaired too, since
# extraction moves the combiner, determinant and phase paths by a few ps
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 10 {*}$::hold_repair_options
detailed_placement
global_route -end_incremental
if {[layout_signature] ne $eco_before} {
  detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 0
}

filler_placement $fill_cells
