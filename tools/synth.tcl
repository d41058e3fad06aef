# Synthesis of one level of the timing-error detector

set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)

set_thread_count $::env(THREADS)

# Libraries, LVT first since it names the units
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Sources
read_rtl -top $design $::env(RTL_FILES)
foreach box $::env(BLACKBOXES) {
  read_rtl -blackbox $box
}

# Every register of the text stays, with its own polarity, so that
# equivalence and sign-off find each one by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# SLVT cells count as 15% larger than their LVT twins (4% by default), which
# kept SLVT to 13% of the partition's cells against 39%, at the same period.
set_layout_estimate -figures {leak_price 0.15}

synthesize -stages $out_dir/stages

write_netlist $out_dir/synth.v
report_results > $out_dir/reports/synth_results.txt
report_cell_usage > $out_dir/reports/synth_cells.txt
report_design_area > $out_dir/reports/synth_area.txt
report_checks -path_count 20 > $out_dir/reports/synth_paths.txt
report_estimate -path_count 4 > $out_dir/reports/synth_estimate.txt
