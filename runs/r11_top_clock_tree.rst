r11: first clock tree of the top
================================

A trial of the top's clock tree stage on its placement of r09, by
``make cts``. The partition was taken through its clock tree and routing
(r10), and its timing views written again from the routed partition with
extracted parasitics, so that they carry its internal clock latency (about
150 ps from its ``core_clk`` pin). The tree builder balanced the partitions'
clock pins against the top's own registers with that latency. Setup repair
and hold repair with a 10 ps margin followed, on the constraints read again
against the built tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement (r09)
     - Clock tree (r11)
   * - WNS, TNS (ps)
     - -17.7, -35.4
     - -25.4, -102.9
   * - Hold WNS (ps)
     - +18.0 (ideal)
     - +12.4
   * - Hold buffers
     -
     - 163
   * - Cell area (um2)
     - 3,349
     - 3,397
   * - ``core_clk`` at the partitions' pins (ps)
     -
     - from 205
   * - ``core_clk`` at the top's registers (ps)
     -
     - up to 293
   * - Registers of both levels, by the timer with derates (ps)
     -
     - 88 apart (``core_clk``), 75 (``ring_clk``)

The worst ends are still the combiner's pair sums from the partitions'
``corr_data`` (12 ends, worst -25.4 ps, five of them under -8 ps). The first
try of this stage took the routed partition's parasitics by the layout tool's
own extraction mode, and its views gave -11.8 ps on the same ends. The flow
now writes the routed partition's parasitics as SPEF and reads them back,
as sign-off does, and those views are 14 ps slower on these paths. We take
the SPEF figures. The spread of 88 ps between the
registers of both levels is within the specification's 120 ps, but over the
50 ps that the plan gives each level. With about 205 ps to a partition's pin
and 150 ps inside it, the partitions' registers are clocked at about 355 ps,
well under the 640 ps bound.

This rests on timing views and not on flat timing, and the routed partition's
SRAM model is typical only, so every figure here is an estimate. The top has
not been routed.
