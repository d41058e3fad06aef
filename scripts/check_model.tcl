# Port timing of a level at one corner, flat or through its timing model

set level $::env(LEVEL)
set flat [expr {$::env(VIEW) eq "flat"}]
if {$flat && $level eq "top"} {
  source scripts/flat_design.tcl
} elseif {$flat} {
  sta::suppress_msg_id 1212
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  read_verilog $::env(PARTITION_NETLIST)
  link_design ted_partition
  read_spef $::env(PARTITION_SPEF)

  source scripts/unannotated_drivers.tcl
} else {
  sta::suppress_msg_id 1212
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  read_liberty $::env(MODEL_LIB)
  read_verilog $::env(WRAPPER_NETLIST)
  link_design $::env(MODEL_TOP)
}

# Clocks, drivers and loads as in the layout's constraints, from which the
# model was written
set results [expr {$level eq "top" ? "tcorr_*" : "corr_*"}]
create_clock -name core_clk -period 677.97 [get_ports core_clk]
create_clock -name ring_clk -period 8000 [get_ports ring_clk]
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [get_ports $results]
set_load 5 [get_ports {ring_out_* scan_out*}]

# Every port at its clock's edge at the clock pin, with no uncertainty, so
# that a slack reads as the port's own setup, hold or clock-to-output. The
# partition's strap is left untimed, since the top ties it.
set core_inputs [get_ports {bin_* coef_* scan_en test_mode core_rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set ring_inputs [get_ports {ring_in_* ring_rst_n scan_in[8]}]
set core_outputs [get_ports [concat $results {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]]
set ring_outputs [get_ports {ring_out_* scan_out[8]}]
set_input_delay 0 -clock core_clk $core_inputs
set_input_delay 0 -clock ring_clk $ring_inputs
set_output_delay 0 -clock core_clk $core_outputs
set_output_delay 0 -clock ring_clk $ring_outputs

# The layout's constraints bound scan_en and test_mode, and at the top the
# resets, by set_max_delay -ignore_clock_latency, which a Liberty model
# cannot hold: it gives their setup against its clock pin, as for any input.
# Both views time them so, without the bounds. Hold checks are cut where the
# layout cuts them.
if {$level eq "top"} {
  set_false_path -hold -from [get_ports {core_rst_n ring_rst_n test_mode}]
} else {
  set_false_path -hold -from [get_ports test_mode]
}

# Both views take the constraints' 5% derates. The model's setup and hold
# already hold them, and as timing checks no cell derate touches them; its
# clock-to-output arcs are cell delays and are derated like any cell's, as
# at the chip. The flat design also takes the SRAM's 10%, as in the
# partition's constraints, and at the top the partitions' lockup latches
# keep only their hold check, as in the layout's constraints.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
if {$flat} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_32x46]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_32x46]
}
if {$flat && $level eq "top"} {
  set_false_path -setup -through [get_pins u_partition_*/scan_out*]
}

set out [open $::env(OUT_FILE) w]
if {$flat} {
  puts $out [join [list unannotated - - - [unannotated_drivers] - -] \t]
}

# Each port's worst slack, setup and hold, read at the port, so that one
# timing update serves every port. Unconstrained ports give no number.
proc port_slack {port check} {
  set slack [get_property $port slack_$check]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    return none
  }
  return [format %.3f $slack]
}

set ports {}
foreach port [concat [all_inputs] [all_outputs]] {
  if {[get_full_name $port] ni {core_clk ring_clk}} {
    lappend ports $port
  }
}
foreach port $ports {
  foreach check {max min} {
    puts $out [join [list port [get_full_name $port] [get_property $port direction] $check [port_slack $port $check] - -] \t]
  }
}

close $out
