# Partition constraints for synthesis: the budgets of the RTL freeze
# Synthesis keeps these, so that the netlist stays the frozen one, whose
# registers sign-off's comparison with the RTL pairs (run r20). Layout and
# sign-off take the rebuilt budgets of ted_partition.sdc and the mode files.

create_clock -name core_clk -period 677.97 [get_ports core_clk]
create_clock -name ring_clk -period 8000 [get_ports ring_clk]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [get_ports corr_*]
set_load 5 [get_ports {ring_out_* scan_out*}]

# Shared with every mode at the freeze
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

# Coefficients from the top's south-strip registers
set_input_delay {*}$core -max 250 [get_ports coef_*]
set_input_delay {*}$core -min -40 [get_ports coef_*]

# Correlations to the top's capture registers
set_output_delay {*}$core -max 300 [get_ports corr_*]
set_output_delay {*}$core -min -60 [get_ports corr_*]

# Resets from the top's reset registers
set_input_delay {*}$core -max 400 [get_ports core_rst_n]
set_input_delay {*}$core -min -40 [get_ports core_rst_n]
set_input_delay {*}$ring -max 3200 [get_ports ring_rst_n]
set_input_delay {*}$ring -min -100 [get_ports ring_rst_n]

# Register ring
set_input_delay {*}$ring -max 3200 [get_ports ring_in_*]
set_input_delay {*}$ring -min -100 [get_ports ring_in_*]
set_output_delay {*}$ring -max 3200 [get_ports ring_out_*]
set_output_delay {*}$ring -min -100 [get_ports ring_out_*]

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

# Bins from the top's pins, 230 um of wire away at the farthest partition
set_input_delay {*}$core -max 460 [get_ports bin_*]
set_input_delay {*}$core -min 0 [get_ports bin_*]

# Scan chains
# Timed at the functional period here so that the shift paths get hold repair.
# The core chains end in a lockup latch that launches on the falling edge.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 300 $core_scan_in
set_input_delay {*}$core -min -40 $core_scan_in
set_output_delay {*}$core -max 150 $core_scan_out
set_output_delay {*}$core -min -100 $core_scan_out
set_input_delay {*}$ring -max 3200 [get_ports {scan_in[8]}]
set_input_delay {*}$ring -min -100 [get_ports {scan_in[8]}]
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
