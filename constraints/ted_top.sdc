# Top constraints for synthesis and layout, functional timing with the test inputs free

create_clock -name core_clk -period 677.97 [get_ports core_clk]
create_clock -name ring_clk -period 8000 [get_ports ring_clk]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [get_ports tcorr_*]
set_load 5 [get_ports {ring_out_* scan_out*}]

source constraints/ted_top_common.sdc

# Bins from the equalizer, which abuts the south edge
set_input_delay {*}$core -max 270 [get_ports bin_*]
set_input_delay {*}$core -min 0 [get_ports bin_*]

# Coefficients from the MIMO equalizer
# The specification's minimum is 0 after the mean register arrival. Layout
# holds them 20 ps longer, since in flat timing the mean counts the
# partitions' registers too, which the top's own timing leaves out, and it
# comes about 15 ps earlier there (run r21).
set_input_delay {*}$core -max 300 [get_ports coef_*]
set_input_delay {*}$core -min -20 [get_ports coef_*]

# Timing correction to the interpolator
set_output_delay {*}$core -max 340 [get_ports tcorr_*]
set_output_delay {*}$core -min 0 [get_ports tcorr_*]

# Resets
# Both resets are asserted asynchronously and released through ted_reset_sync,
# so each is bounded to one core period from its pin, with no removal check.
set_max_delay 677.97 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Scan chains
# Timed at the functional period here so that the shift paths get hold repair.
# The partitions' lockup latches launch on the falling edge, so their paths to
# the next stage of a chain keep only their hold check here, and sign-off
# times their setup in shift.
set_false_path -setup -through [get_pins u_partition_*/scan_out*]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 300 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 300 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$ring -max 3200 [get_ports {scan_in[8]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring -max 3200 [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[8]}]

# Test inputs
# scan_en and test_mode change only between shift and capture, which run at
# the 10 ns shift clock. Here they are bounded to 2 ns, which gives them buffer
# trees. scan_en keeps its hold check against core_clk, as in shift, so that
# its paths into ring_clk registers get hold repair.
set_input_delay {*}$core -max 0 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_max_delay 2000 -ignore_clock_latency -from [get_ports {scan_en test_mode}]
set_false_path -hold -from [get_ports test_mode]
