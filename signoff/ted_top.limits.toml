# Band-edge timing-error detector, top level: limits from the requirements.
kind = "block"
kit = "asap7"
cells = 60000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.678

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.67797
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.port]]
name = "bin_*"
modes = ["func"]
input_ns = [0.0, 0.270]

[[timing.port]]
name = "coef_*"
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = "tcorr_*"
modes = ["func"]
output_ns = [0.0, 0.340]
load_ff = 10.0

[[timing.port]]
name = "*"
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_loop_latency_cycles"
max = 45

[[goal]]
figure = "bench_correction_interval_cycles"
max = 12

# Outline fixed at RTL freeze: 461.328 x 154.170 um, six partitions at 64% utilization, 12 um channels.
[[goal]]
figure = "die_area_um2"
max = 71123.0
