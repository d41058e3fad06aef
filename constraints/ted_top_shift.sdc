# Top sign-off, scan shift mode

# Both clocks come from the tester at the 100 MHz shift rate
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Scan test holds test_mode high
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [get_ports tcorr_*]
set_load 5 [get_ports {ring_out_* scan_out*}]

source constraints/ted_top_common.sdc

# Functional ports, at the tester's budget
set_input_delay {*}$core -max 3200 [get_ports {bin_* coef_*}]
set_input_delay {*}$core -min 0 [get_ports {bin_* coef_*}]
set_output_delay {*}$core -max 3200 [get_ports tcorr_*]
set_output_delay {*}$core -min 0 [get_ports tcorr_*]

# Resets
# The tester holds both resets steady through shift, and test_mode takes them
# past their synchronizers. As in functional mode each is bounded to one core
# period from its pin, with no removal check.
set_max_delay 677.97 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Shift enable
set_input_delay {*}$core -max 3200 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# Scan chains
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 3200 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 3200 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$ring -max 3200 [get_ports {scan_in[8]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring -max 3200 [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[8]}]
