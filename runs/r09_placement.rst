r09: both levels placed, the current state
==========================================

Both levels were built from an empty build folder by
``make place abstract images`` on the RTL of 0d40ab38088c (the SHA-256 of the
RTL files in name order) and the constraints of r07. The run took 2 min 6 s
on 8 threads, and gave the same figures as the run before it.

.. list-table::
   :header-rows: 1

   * - Step
     - Partition
     - Top
   * - synthesis
     - 11 s
     - 9 s
   * - floorplan and scan swap
     - 3 s
     - 3 s
   * - placement, stitching and repair
     - 13 s
     - 61 s
   * - abstract and three timing views
     - 17 s
     -
   * - pictures
     - 3 s
     - 2 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Synthesized cells, registers
     - 30,669, 5,327
     - 16,588, 2,927
   * - Synthesized cell area (um2)
     - 4,711
     - 2,326
   * - SLVT cells after synthesis
     - 12.7%
     - 15.3%
   * - Die (um)
     - 62.208 x 125.820
     - 461.328 x 154.170
   * - Placed cells, without taps
     - 32,391
     - 25,375
   * - Placed cell area (um2)
     - 4,983
     - 3,349
   * - Utilization of the core
     - 71.2%
     - 72.1% (partitions included)
   * - SLVT cells after placement
     - 15.3%
     - 18.4%
   * - WNS, TNS (ps)
     - +15.8, 0
     - -17.7, -35.4
   * - Hold WNS, ideal clocks (ps)
     - -82.8
     - +18.0
   * - Placer's final overflow
     - 0.099
     - 0.098
   * - Routing estimate, most crowded 1%
     - 0.81
     - 1.32
   * - Scan chains
     - 8 of 657 or 658 flops, 1 of 68
     - per core chain 55 or 56 south and 288 or 289 north; ring chain 131 and 40

The partition's floorplan is at 64% of its core by the synthesized netlist.
Scan flops, port buffers and repair bring it to 71.2%. The partition's worst
path is inside a lane, from the upper Jones stage into the conjugate products
(+15.8 ps).

The top misses on two ``core_clk`` ends in the combiner, both from
``u_partition_5``'s ``corr_data``:

::

  u_combiner.pair_sum[2][179]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  628.20  645.90  -17.70 (VIOLATED)
  u_combiner.pair_sum[2][182]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  625.50  643.17  -17.66 (VIOLATED)

The path leaves the partition about 200 ps after the clock (the timing view's
clock to output, within the partition's 300 ps output budget), passes the
28-bit pair adder in about 330 ps and then three repeaters (90 ps) to the
pair-sum register, which sits between its adder and the centre sum that
reads it. The miss is within the 34 ps allowed at this stage. The clock tree
can give it room (the pair sums can be clocked a little after the
partitions' registers), or the register can be held near its adder.

The top's routing estimate shows its strips crowded in the horizontal
direction, 1.32 of capacity in the worst 1%, where the coefficient bus and
the correlation buses run along them. This is the first thing to watch in
the top's global routing.

Both placed DEFs pass the project's floorplan check (18 and 17 items) and
``signoff run --early`` (SIGNOFF PARTIAL, with lock, placement, exceptions,
constrained and sdc passed at both levels).

.. image:: r09_ted_top.png

.. image:: r09_ted_partition.png

The pictures were made by ``make run-pictures RUN=r09`` from the placed DEFs,
with the power grid's wires left out.
