# Integrator preset ECO settings

# Chains that the new flops may join, by clock: the ring_clk chain, and the
# core_clk chains of the south strip, where the loop filter and ring node lie
set eco_chains {
  ring_clk {8_south 8_north}
  core_clk {0_south 1_south 2_south 3_south 4_south 5_south 6_south 7_south}
}

# Legalization keeps new cells within this distance of their logic (um)
set eco_max_displacement {100 40}

# Least drive of a new scan flop. The change lies in the strip south of the
# partitions and its nets run over them, where repair wants sharper edges:
# with the synthesized drive of 1, repair put a buffer behind nearly every
# new flop (run e17)
set eco_flop_drive 3

# Repair margins, as in the top's own routing ECO
set eco_setup_margin 20
set eco_hold_margin 10

# Free sites kept each side of a new cell in legalization. Without them the
# change packed into the south strip and left 1,863 router violations (run
# e01); four sites spread it further than two and moved fewer released
# nets (runs e10, e12)
set eco_padding 4

# Boxes (um) for the cells of register groups, by name pattern; none is
# needed. A box in the free channel between partitions 0 and 1 for the ring
# side of the register drew 168 repair buffers onto the long wires back to
# the ring node (run e05).
set eco_regions {}

# Rounds of the global router's own overflow cure after the change. Each
# round reroutes released nets around the change; with the patch of run e10
# on, the detailed router clears the overflow alone (run e12). With the
# larger patch of run e06 it could not.
set eco_congestion_iterations 0
