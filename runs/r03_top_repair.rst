r03: repair settings of the top's placement
===========================================

Following r02, the top's placement repair was allowed to spend area on period
(a percent of the period priced at 20% of area, against 1% by default) and to
close the ends within reach while others still miss. Both are settings of the
layout tool, kept in the tools folder. We also tried its high effort on top of
them, which took 47 s of repair against 6 s and gained 8 ps on ``core_clk``.
We kept normal effort.

.. list-table::
   :header-rows: 1

   * - Top, same netlist
     - WNS all groups (ps)
     - WNS ``core_clk`` (ps)
     - TNS (ps)
     - Cell area (um2)
   * - r02, default repair
     - -158.2
     - -106.2
     - -16,105
     - 3,168
   * - r03
     - -162.3
     - +8.3
     - -397
     - 3,287
   * - r03 with high effort (trial)
     - -156.3
     - +16.0
     - -460
     - 3,312

Every ``core_clk`` path now meets. The phase stage is the closest (+8.3 ps at
``u_phase.x[4][15]``), so two CORDIC iterations a cycle fit, but with little
to spare once the clock tree and wires come in. What still fails is the
``scan_en`` budget of r02, on four partition pins.
