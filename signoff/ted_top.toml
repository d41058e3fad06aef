# Band-edge timing-error detector, top
include = ["signoff/ted_top.limits.toml", "signoff/ted_top.power.toml"]
design = "designs/ted_top.json"
patience = 3

# The layout stage that the checks read, the flow's last by default
[vars]
layout = "route"
# The partition's hand-off views: the committed ones, or the build of make
# handoff-views while it writes them (-D partition_views=build/handoff/ted_partition)
partition_views = "views"

[files]
synth = "build/ted_top/synth.v"
def = "build/ted_top/$layout.def"
gds = "build/ted_top/$layout.gds"

[[mode]]
name = "func"
sdc = ["constraints/ted_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ted_top_shift.sdc"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.sv"]

# The partition's hand-off abstract and timing models, written by make
# handoff-views from the routed partition and sign-off's extraction of it;
# the partition's sign-off holds them equal to that build ([[rebuilt]])
[[macro]]
name = "ted_partition"
lef = "$partition_views/ted_partition.lef"
gds = "build/ted_partition/route.gds"
lib = { slow = "$partition_views/ted_partition_ss.lib", typical = "$partition_views/ted_partition_tt.lib", fast = "$partition_views/ted_partition_ff.lib" }

[[inserted]]
hold = { scan_en = 0, "u_partition_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after the floorplan and stitched after placement, and rewire the partitions' scan inputs, which a partition reads only while scan_en is 1"

# Loop latency and correction interval measured by the bench
[[goal]]
figure = "bench_loop_latency_cycles"
min = 37
max = 37

[[goal]]
figure = "bench_correction_interval_cycles"
min = 12
max = 12

# Resets and crossings between ring_clk and core_clk
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asserted asynchronously at the west edge and released through ted_reset_sync"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode takes the resets past their synchronizers, and the tester holds them steady through shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.reload_request", "u_ring_node.reload_acknowledge", "u_ring_node.reload_wanted",
        "u_ring_node.snapshot_request", "u_ring_node.snapshot_acknowledge"]
reason = "the two four-phase handshakes of the reload and the snapshot, each through a ted_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.reload_holding", "u_ring_node.g_open.open_holding", "u_ring_node.snapshot_holding"]
reason = "holding registers that stay still while their handshake's synchronized request or acknowledge enables the copy; the open bit is read with the copy it travels with"

# Hand-off views, written by make handoff from the routed top and committed in views/
[[rebuilt]]
committed = "views/ted_top.lef"
built = "build/handoff/ted_top/ted_top.lef"

[[rebuilt]]
committed = "views/ted_top_*.lib"
built = "build/handoff/ted_top/ted_top_*.lib"

[[rebuilt]]
committed = "views/ted_top_*.sdc"
built = "build/handoff/ted_top/ted_top_*.sdc"

[[rebuilt]]
committed = "views/ted_top_pins.txt"
built = "build/handoff/ted_top/ted_top_pins.txt"

[[rebuilt]]
committed = "views/ted_top_scan.txt"
built = "build/handoff/ted_top/ted_top_scan.txt"

# The project's own checks, each shown failing on its bad input in the
# release run. They read the whole runs and checks of make signoff.
[[fault]]
name = "flat_timing_uncertainty"
build = "cat tests/cases/flat_timing/uncertainty.sdc >> constraints/ted_top_func.sdc"
command = "python3 scripts/check_flat_timing.py --partition-netlist build/checks/ted_partition.v --top-netlist build/checks/ted_top.v --partition-spef build/ted_partition/route.spef --top-spef build/ted_top/route.spef --modes func --corners SS --out build/checks/fault_flat_timing"
says = "FAIL flat_timing"
release = true
needs = ["build/checks/ted_partition.v", "build/checks/ted_top.v", "build/ted_partition/route.spef", "build/ted_top/route.spef"]

[[fault]]
name = "clock_latency_window"
build = "cp tests/cases/clock_latency/clocks_SS.tsv tests/cases/clock_latency/clocks_FF.tsv build/checks/flat/ && cp tests/cases/clock_latency/port_registers.txt build/checks/"
command = "python3 scripts/check_clock_table.py --arrivals build/checks/flat/clocks_SS.tsv --fast-arrivals build/checks/flat/clocks_FF.tsv --budgets constraints/clock_latency.toml --port-registers build/checks/port_registers.txt --csv build/checks/fault_clock_latency.csv --summary build/checks/fault_clock_latency.rst"
says = "clock_table budget missed: SS core_clk u_partition_3 clock pin"
release = true
needs = ["build/checks/flat/clocks_SS.tsv", "build/checks/flat/clocks_FF.tsv", "build/checks/port_registers.txt"]

[[fault]]
name = "hold_buffer_share"
build = "cp tests/cases/hold_buffers/ted_partition.def build/ted_partition/route.def"
command = "make --no-print-directory check-hold-buffers"
says = "FAIL hold_buffers"
release = true
needs = ["build/ted_partition/route.def", "build/ted_top/route.def", "build/ted_partition/routed/ted_partition.lef"]

[[fault]]
name = "slvt_share"
build = "cp tests/cases/slvt_cells/ted_partition.def build/ted_partition/route.def"
command = "make --no-print-directory check-slvt-cells"
says = "FAIL slvt_cells"
release = true
needs = ["build/ted_partition/route.def", "build/ted_top/route.def", "build/ted_partition/routed/ted_partition.lef"]

[[fault]]
name = "ir_drop_sum"
build = "cp tests/cases/ir_drop_sum/ted_partition.json build/signoff/ted_partition/report.json && cp tests/cases/ir_drop_sum/ted_top.json build/signoff/ted_top/report.json"
command = "make --no-print-directory check-ir-drop-sum"
says = "FAIL ir_drop_sum"
release = true
