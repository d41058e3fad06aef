# Band-edge timing-error detector, top of release 1.1: the integrator preset
# put into the routed top of release 1.0.1 by a functional ECO
include = ["signoff/ted_top.limits.toml", "signoff/ted_top.power.toml"]
design = "designs/ted_top_eco.json"
patience = 3

[vars]
layout = "route"
eco = "build/eco/integrator_preset"
partition_views = "views"

[files]
synth = "$eco/synth.v"
def = "$eco/layout/$layout.def"
gds = "$eco/layout/$layout.gds"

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
lef = "$partition_views/ted_partition.lef"
gds = "build/ted_partition/route.gds"
lib = { slow = "$partition_views/ted_partition_ss.lib", typical = "$partition_views/ted_partition_tt.lib", fast = "$partition_views/ted_partition_ff.lib" }

[[inserted]]
hold = { scan_en = 0, "u_partition_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after the floorplan and stitched after placement, and rewire the partitions' scan inputs, which a partition reads only while scan_en is 1"

# The released top, which the change must leave as it was but for its own cells
[frozen]
start = "build/ted_top/route.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.1 is a functional ECO on the routed top of release 1.0.1: ports, pin shapes and order, the outline and every released cell's place stay"

# The change's own goals: no released cell moves, at most 2% of the top's
# 30,093 nets of release 1.0.1 are routed again, the cells added stay within
# the estimate of the plan's section on the preset, and the bench keeps the
# loop latency and correction interval of release 1.0.1
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# Sign-off's nets_rerouted counts each net whose wires differ from the start
# database, the change's new nets among them: one a cell added, since each
# new cell drives one new net (317 of each in run e19). The goal bounds the
# released nets that were routed again, that figure less the cells added.
[[goal]]
figure = "released_nets_rerouted"
value = "nets_rerouted - cells_added"
max = 601

[[goal]]
figure = "cells_added"
max = 320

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

# Hand-off views of release 1.1, written by make eco-handoff-views from the
# ECO's routed top and sign-off's extraction of it, and committed by make
# eco-views
[[rebuilt]]
committed = "views/release_1.1/ted_top.lef"
built = "build/handoff/release_1.1/ted_top/ted_top.lef"

[[rebuilt]]
committed = "views/release_1.1/ted_top_*.lib"
built = "build/handoff/release_1.1/ted_top/ted_top_*.lib"

[[rebuilt]]
committed = "views/release_1.1/ted_top_*.sdc"
built = "build/handoff/release_1.1/ted_top/ted_top_*.sdc"

[[rebuilt]]
committed = "views/release_1.1/ted_top_pins.txt"
built = "build/handoff/release_1.1/ted_top/ted_top_pins.txt"

[[rebuilt]]
committed = "views/release_1.1/ted_top_scan.txt"
built = "build/handoff/release_1.1/ted_top/ted_top_scan.txt"
