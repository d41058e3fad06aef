r06: first clock tree of the partition
======================================

A trial of the clock tree stage on the partition's placement of r04, with the
constraints read again after the tree so that port budgets count from the
mean arrival, followed by setup repair and hold repair with a 10 ps margin.
The SRAMs' clock pins were taken off the net while the tree was built and
then hung on the nearest leaf of the register tree, 6 to 9 um from its
driver.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement (r04)
     - Clock tree (r06)
     - Budget
   * - WNS (ps)
     - +20.8
     - +11.9
     -
   * - Hold WNS (ps)
     - -80.7 (ideal)
     - +10.1
     -
   * - ``core_clk`` insertion (ps)
     -
     - 128 to 184
     - 250
   * - ``core_clk`` skew, SRAMs included (ps)
     -
     - 56
     - 50
   * - ``core_clk`` skew between flops (ps)
     -
     - 36
     -
   * - Cell area (um2)
     - 4,993
     - 5,108
     -

The latest pins are the SRAMs' ``rclk`` (184 ps), so the skew with them is
6 ps over the partition's 50 ps. The next step is to hang them on earlier
leaves, or on a leaf of their own, and to bound the tree's skew more tightly.
The top's clock tree has not been tried. It needs the partition's timing view
from after its tree, which gives the internal latency that the top's
branches must match.
