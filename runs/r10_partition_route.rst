r10: the partition through clock tree and routing
=================================================

A trial of the next two stages on the partition's placement of r09, by
``make route``: the clock tree as in r06, then global routing, repair on its
parasitics (setup, and hold with a 10 ps margin), detailed routing on M2 to
M6, and timing with extracted parasitics. Both stages took 35 s together.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement (r09)
     - Clock tree
     - Routed, extracted
   * - WNS, TNS (ps)
     - +15.8, 0
     - +11.7, 0
     - +9.8, 0
   * - Hold WNS (ps)
     - -82.8 (ideal)
     - +10.0
     - +13.8
   * - Cell area (um2)
     - 4,983
     - 5,091
     - 5,103
   * - Utilization of the core
     - 71.2%
     - 72.7%
     - 72.9%
   * - Router violations
     -
     -
     - 0
   * - Antenna violations
     -
     -
     - 0

The router left no violation, and check_antennas found none (ASAP7 has no
antenna rules). The wire was 153,544 um, most of it on M3 (54,026 um) and M5
(37,152 um), none above M6.

The clock tree reached the flops in 121 to 161 ps and the SRAMs' ``rclk`` in
181 ps, so the skew with the SRAMs is 59 ps against the partition's 50 ps,
as in r06. Hold repair added 212 buffers before routing. These figures rest on
the SRAM's typical-only Liberty (with 10% derates) and are estimates.

Not done: the GDS, the timing views from the routed partition, FF timing,
and the top's clock tree, which needs those views.
