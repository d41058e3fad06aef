# Partition constraints for synthesis and layout, functional timing with the test inputs free

create_clock -name core_clk -period 677.97 [get_ports core_clk]
create_clock -name ring_clk -period 8000 [get_ports ring_clk]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [get_ports corr_*]
set_load 5 [get_ports {ring_out_* scan_out*}]

source constraints/ted_partition_common.sdc

# Bins from the top's pins. bin_valid and bin_start fan out unregistered to
# all six partitions, 230 um of wire to the farthest; bin_data enters right
# below each partition.
set_input_delay {*}$core -max 380 [get_ports bin_data*]
set_input_delay {*}$core -min -20 [get_ports bin_data*]
set_input_delay {*}$core -max 460 [get_ports {bin_valid bin_start}]
set_input_delay {*}$core -min 0 [get_ports {bin_valid bin_start}]

# Scan chains
# Timed at the functional period here so that the shift paths get hold repair.
# The core chains end in a lockup latch that launches on the falling edge.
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

# Test inputs
# scan_en and test_mode change only between shift and capture, which run at
# the 10 ns shift clock. Here they are bounded to 2 ns, which gives them buffer
# trees. scan_en keeps its hold check against core_clk, as in shift, so that
# its paths into ring_clk registers get hold repair.
set_input_delay {*}$core -max 0 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_max_delay 2000 -ignore_clock_latency -from [get_ports {scan_en test_mode}]
set_false_path -hold -from [get_ports test_mode]
