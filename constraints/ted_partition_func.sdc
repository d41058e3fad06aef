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

# Port budgets at the functional period, as in layout
partition_port_budgets func

# With scan_en at 0 every scan flop takes its D input, so the scan inputs
# reach only scan data pins that no capture uses.
set_false_path -from [get_ports scan_in*]
# The chains' last stages drive the scan outputs, which carry no function
# while scan_en is 0.
set_false_path -to [get_ports scan_out*]
