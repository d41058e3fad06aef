# Partition sign-off, scan shift mode

# Both clocks come from the tester at the 100 MHz shift rate
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Scan test holds test_mode high
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [get_ports corr_*]
set_load 5 [get_ports {ring_out_* scan_out*}]

source constraints/ted_partition_common.sdc
source constraints/ted_partition_budgets.sdc

# Bins from the top's pins, at the top's shift budget
set_input_delay {*}$core -max 3310 [get_ports bin_data*]
set_input_delay {*}$core -min -20 [get_ports bin_data*]
set_input_delay {*}$core -max 3420 [get_ports {bin_valid bin_start}]
set_input_delay {*}$core -min 0 [get_ports {bin_valid bin_start}]

# Shift enable from the top's west pin, across the top
set_input_delay {*}$core -max 4120 [get_ports scan_en]
set_input_delay {*}$core -min 80 [get_ports scan_en]

# Scan chains
# A chain enters from the previous partition's lockup latch, which launches on
# the falling edge, half a period after the rising edge that the budget counts from.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 5500 $core_scan_in
set_input_delay {*}$core -min 85 $core_scan_in
set_output_delay {*}$core -max 4500 $core_scan_out
set_output_delay {*}$core -min -100 $core_scan_out
set_input_delay {*}$ring -max 5500 [get_ports {scan_in[8]}]
set_input_delay {*}$ring -min 85 [get_ports {scan_in[8]}]
set_output_delay {*}$ring -max 4500 [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min -100 [get_ports {scan_out[8]}]
