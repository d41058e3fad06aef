# Band-edge timing-error detector, partition: limits from the requirements.
kind = "block"
kit = "asap7"
cells = 90000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_32x46 = 1.5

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

# Outline fixed at RTL freeze: 62.208 x 125.820 um, from 64% utilization of the frozen RTL.
[[goal]]
figure = "die_area_um2"
max = 7827.1
