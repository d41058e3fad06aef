# Partition constraints for synthesis and layout, functional timing with the test inputs free

create_clock -name core_clk -period 677.97 [get_ports core_clk]
create_clock -name ring_clk -period 8000 [get_ports ring_clk]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [get_ports corr_*]
set_load 5 [get_ports {ring_out_* scan_out*}]

source constraints/ted_partition_common.sdc

# Port budgets at the functional period. The scan ports are timed at it
# here too, so that the shift paths get hold repair.
partition_port_budgets func

# Test inputs
# scan_en and test_mode change only between shift and capture, which run at
# the 10 ns shift clock. Here they are bounded to 2 ns, which gives them buffer
# trees. scan_en keeps its hold check against core_clk, as in shift, so that
# its paths into ring_clk registers get hold repair.
set_input_delay {*}$core -max 0 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_max_delay 2000 -ignore_clock_latency -from [get_ports {scan_en test_mode}]
set_false_path -hold -from [get_ports test_mode]
