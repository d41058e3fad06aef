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

# Port budgets at the shift period. The shift enable comes from the top's
# west pin, across the top. A chain enters from the previous partition's
# lockup latch, which launches on the falling edge, half a period after the
# rising edge that the budget counts from.
partition_port_budgets shift
