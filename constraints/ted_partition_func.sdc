# Partition sign-off, functional mode

create_clock -name core_clk -period 677.97 [get_ports core_clk]
create_clock -name ring_clk -period 8000 [get_ports ring_clk]

# Scan is off in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [get_ports corr_*]
set_load 5 [get_ports {ring_out_* scan_out*}]

source constraints/ted_partition_common.sdc
source constraints/ted_partition_budgets.sdc

# Bins from the top's pins. bin_valid and bin_start fan out unregistered to
# all six partitions, 230 um of wire to the farthest; bin_data enters right
# below each partition.
set_input_delay {*}$core -max 380 [get_ports bin_data*]
set_input_delay {*}$core -min -20 [get_ports bin_data*]
set_input_delay {*}$core -max 490 [get_ports {bin_valid bin_start}]
set_input_delay {*}$core -min 0 [get_ports {bin_valid bin_start}]

# Scan chains, with the budgets of the layout's constraints
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 300 $core_scan_in
set_input_delay {*}$core -min 80 $core_scan_in
set_output_delay {*}$core -max 150 $core_scan_out
set_output_delay {*}$core -min -100 $core_scan_out
set_input_delay {*}$ring -max 3200 [get_ports {scan_in[8]}]
set_input_delay {*}$ring -min 80 [get_ports {scan_in[8]}]
set_output_delay {*}$ring -max 3200 [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min -100 [get_ports {scan_out[8]}]

# With scan_en at 0 every scan flop takes its D input, so the scan inputs
# reach only scan data pins that no capture uses.
set_false_path -from [get_ports scan_in*]
# The chains' last stages drive the scan outputs, which carry no function
# while scan_en is 0.
set_false_path -to [get_ports scan_out*]
