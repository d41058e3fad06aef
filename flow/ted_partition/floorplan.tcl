# Partition floorplan

set block [ord::get_db_block]

# Outline
# Fixed at RTL freeze from the synthesis of the frozen RTL, 4,770 um2 of cells
# and SRAMs (LEF area): at 64% that is a core of 60.048 x 123.660 um, whose
# height is twice its width plus 2m + 4/3 um (m the core margin), so that six
# partitions with 12 um channels and 14 um side margins, and strips of 8 and
# 20 um, give a top three times as wide as tall.
set utilization 0.64
set margin 1.08
set core_width 60.048
set core_height 123.660
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set srams [instances_of fakeregfile_32x46]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set share [expr {$cell_area / ($core_width * $core_height)}]
puts "floorplan: cells and SRAMs [format %.1f $cell_area] um2, [format %.1f [expr {100 * $share}]]% of the core, die [format %.3f $die_width] x [format %.3f $die_height] um"
if {abs($share - $utilization) > 0.03} {
  puts "floorplan: warning, the netlist fills the fixed outline [format %.1f [expr {100 * ($share - $utilization)}]] points away from its planned utilization"
}
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# SRAMs
# Stacked from the south end of the east edge, pins (west side at R0) facing the logic
set sram_x [expr {$die_width - $margin - [microns [[[lindex $srams 0] getMaster] getWidth]]}]
set sram_y $margin
foreach sram $srams {
  place_macro -macro_name [$sram getName] -location [list $sram_x $sram_y] -orientation R0
  set sram_y [expr {$sram_y + [microns [[$sram getMaster] getHeight]]}]
}

# Pins
# South: bins, coefficients and core_clk in the middle; north: results and
# ring_clk; west: ring input, scan inputs, resets and straps; east: ring and
# scan outputs. Each core scan pin sits at the height of its chain's band of
# flops, and the ring_clk chain's pins beside the ring's own.
proc centred_span {edge ports width} {
  # A quarter wider than the pins need at every second M5 track
  set half [expr {min(0.5 * $width - 2.0, 0.625 * [llength $ports] * 2 * 0.048)}]
  return $edge:[expr {0.5 * $width - $half}]-[expr {0.5 * $width + $half}]
}
set south_ports [ports_matching {bin_* coef_*}]
set north_ports [ports_matching {corr_* ring_clk}]
set_io_pin_constraint -pin_names $south_ports -region [centred_span bottom $south_ports $die_width]
set_io_pin_constraint -pin_names $north_ports -region [centred_span top $north_ports $die_width]
set_io_pin_constraint -pin_names [ports_matching {ring_in_* *_rst_n scan_en test_mode partition_index*}] -region left:*
set_io_pin_constraint -pin_names [ports_matching {ring_out_*}] -region right:*
set_io_pin_constraint -pin_names [ports_matching {bin_data*}] -group -order
set_io_pin_constraint -pin_names [ports_matching {coef_data*}] -group -order
set_io_pin_constraint -pin_names [ports_matching {corr_data*}] -group -order
set_io_pin_constraint -pin_names [ports_matching {ring_in_data*}] -group -order
set_io_pin_constraint -pin_names [ports_matching {ring_out_data*}] -group -order

place_pin -pin_name core_clk -layer M5 -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary
for {set chain 0} {$chain < 8} {incr chain} {
  set y [expr {$margin + ($chain + 0.5) * $core_height / 8}]
  place_pin -pin_name scan_in\[$chain\] -layer M6 -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name scan_out\[$chain\] -layer M6 -location [list $die_width $y] -force_to_die_boundary
}
place_pins -hor_layers M6 -ver_layers M5

proc pin_y {name} {
  set box [lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0]
  return [microns [[$box getBBox] yMin]]
}
place_pin -pin_name scan_in\[8\] -layer M6 -location [list 0 [expr {[pin_y ring_in_frame] - 1.0}]] -force_to_die_boundary
place_pin -pin_name scan_out\[8\] -layer M6 -location [list $die_width [expr {[pin_y ring_out_frame] - 1.0}]] -force_to_die_boundary

# Taps
# Rows keep 2 um from the SRAMs, room for the hold buffers on their inputs.
tapcell -distance 20 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

# Power grid
# M1 and M2 rails, M5 straps every 2.16 um and M6 straps every 16 rows,
# pinned on M6 for the top's M7 straps. The SRAMs' M4 supply pins meet M5
# straps of their own.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# The rows beside the SRAMs end 2 um short of them. The M5 offset puts a
# strap of each net within 0.6 um of those ends, since a rail that runs on
# past its last strap is fed from one side only.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.728
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Each SRAM draws about 10 mW through its M4 rails, which one M5 strap of
# the core's grid crosses, one via a rail. M5 straps every 0.54 um over the
# SRAM, clear of its signal pins at the west edge, feed the rails at short
# lengths.
define_pdn_grid -name sram -macro -cells fakeregfile_32x46 -halo {1 1 1 1}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.15 -pitch 0.54 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
