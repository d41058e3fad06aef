# Band-edge timing-error detector, top
include = ["signoff/ted_top.limits.toml", "signoff/ted_top.power.toml"]
design = "designs/ted_top.json"
patience = 3

# The layout stage that the checks read, the flow's last by default
[vars]
layout = "route"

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

[[macro]]
name = "ted_partition"
lef = "build/ted_partition/routed/ted_partition.lef"
gds = "build/ted_partition/route.gds"
lib = { slow = "build/ted_partition/routed/ted_partition_ss.lib", typical = "build/ted_partition/routed/ted_partition_tt.lib", fast = "build/ted_partition/routed/ted_partition_ff.lib" }

[[inserted]]
hold = { scan_en = 0, "u_partition_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after the floorplan and stitched after placement, and rewire the partitions' scan inputs, which a partition reads only while scan_en is 1"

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
from = ["u_ring_node.reload_holding", "u_ring_node.snapshot_holding"]
reason = "holding registers that stay still while their handshake's synchronized request or acknowledge enables the copy"
