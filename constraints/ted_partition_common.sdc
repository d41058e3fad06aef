# Partition constraints shared by every mode

# Uncertainty and on-chip variation
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM's Liberty is a single typical view, so its delays take 10% each way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_32x46]

# Port budgets count from the mean clock arrival at the registers. Until
# ::clock_tree_built is set they count from the ideal clock. The flow sets it
# after clock tree synthesis and reads the constraints again, and sign-off
# reads them with the tree built.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# The port budgets, in one table that layout, sign-off and the top's
# layout read; each level's constraints apply the rows of their mode
source constraints/ted_partition_budgets.sdc

# Clock-domain crossings
# A macro's timing model puts the pins of both clocks on one cell, so macros
# are left out of the launching registers. Ports are left out too, since
# scan_en reaches both domains in shift and is timed against the shift clock.
set core_registers [get_cells -filter "is_macro == 0" [all_registers -clock core_clk]]
set ring_registers [get_cells -filter "is_macro == 0" [all_registers -clock ring_clk]]

# core_clk and ring_clk are asynchronous. Every crossing passes a ted_sync
# synchronizer or is held data qualified by one, so each is bounded to one
# core period from its launching register, with no hold check.
set_max_delay 677.97 -ignore_clock_latency -from $core_registers -to [get_clocks ring_clk]
set_false_path -hold -from $core_registers -to [get_clocks ring_clk]
set_max_delay 677.97 -ignore_clock_latency -from $ring_registers -to [get_clocks core_clk]
set_false_path -hold -from $ring_registers -to [get_clocks core_clk]

# Strap
# partition_index is tied to a constant at the top, so it is timed as a
# static input, bounded to one core period with no hold check.
set_max_delay 677.97 -ignore_clock_latency -from [get_ports partition_index*]
set_false_path -hold -from [get_ports partition_index*]
