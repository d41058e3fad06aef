# Band-edge timing-error detector, partition
include = "signoff/ted_partition.limits.toml"
design = "designs/ted_partition.json"

# The layout stage that the checks read, the flow's last by default
[vars]
layout = "route"

[files]
synth = "build/ted_partition/synth.v"
def = "build/ted_partition/$layout.def"
gds = "build/ted_partition/$layout.gds"

[[mode]]
name = "func"
sdc = ["constraints/ted_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ted_partition_shift.sdc"]

# Port budgets, derived in "Port budgets and constraints": the figures of
# constraints/ted_partition_budgets.sdc, which make budget-table holds equal
[[timing.port]]
name = "bin_data*"
modes = ["func"]
input_ns = [-0.025, 0.380]

[[timing.port]]
name = "bin_data*"
modes = ["shift"]
input_ns = [-0.025, 3.310]

[[timing.port]]
name = "bin_valid"
modes = ["func"]
input_ns = [0.030, 0.500]

[[timing.port]]
name = "bin_start"
modes = ["func"]
input_ns = [0.030, 0.500]

[[timing.port]]
name = "bin_valid"
modes = ["shift"]
input_ns = [0.030, 3.440]

[[timing.port]]
name = "bin_start"
modes = ["shift"]
input_ns = [0.030, 3.440]

[[timing.port]]
name = "coef_*"
input_ns = [0.025, 0.378]

[[timing.port]]
name = "core_rst_n"
input_ns = [0.062, 0.310]

[[timing.port]]
name = "corr_*"
output_ns = [-0.055, 0.190]
load_ff = 10.0

[[timing.port]]
name = "ring_rst_n"
input_ns = [0.098, 3.2]

[[timing.port]]
name = "ring_in_*"
input_ns = [0.141, 3.2]

[[timing.port]]
name = "ring_out_*"
output_ns = [-0.100, 3.2]

[[timing.port]]
name = "scan_in[8]"
modes = ["shift"]
input_ns = [0.182, 5.5]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.168, 5.5]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [-0.100, 4.5]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.080, 4.12]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are put in after the floorplan and stitched after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain ends in a lockup latch before its scan output"

# Crossings between ring_clk and core_clk, all inside the ring node
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.reload_request", "u_ring_node.reload_acknowledge", "u_ring_node.reload_wanted",
        "u_ring_node.snapshot_request", "u_ring_node.snapshot_acknowledge"]
reason = "the two four-phase handshakes of the reload and the snapshot, each through a ted_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.reload_holding", "u_ring_node.snapshot_holding"]
reason = "holding registers that stay still while their handshake's synchronized request or acknowledge enables the copy"

[[crossing]]
scheme = "static"
from = ["partition_index"]
reason = "a strap tied to a constant at the top"

# Register names of the Jones stages
[[retimed]]
registers = ["g_lane*.u_lane.u_lower_jones.*", "g_lane*.u_lane.u_upper_jones.*"]
reason = "synthesis names the Jones stages' two-dimensional arrays by their packed dimensions, so their registers find no partner by name; the equivalence checker proves the routed netlist equal to the RTL (make equivalence)"

# Hand-off views, written by make handoff from the routed partition and committed in views/
[[rebuilt]]
committed = "views/ted_partition.lef"
built = "build/handoff/ted_partition/ted_partition.lef"

[[rebuilt]]
committed = "views/ted_partition_*.lib"
built = "build/handoff/ted_partition/ted_partition_*.lib"

[[rebuilt]]
committed = "views/ted_partition_*.sdc"
built = "build/handoff/ted_partition/ted_partition_*.sdc"
