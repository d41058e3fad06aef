r01: threshold voltage mix of the partition's synthesis
========================================================

The first synthesis of ``ted_partition`` with LVT and SLVT cells (RVT only for
the clock gates that the RTL instantiates) gave 39% SLVT cells, over the
specification's bound of 35%. The synthesis tool prices a leakier twin of a
cell as larger by a fixed share, 4% by default. We ran the partition three
times with that share raised, on the same RTL and constraints.

.. list-table::
   :header-rows: 1

   * - SLVT price
     - Cells
     - Registers
     - Area (um2)
     - SLVT cells
     - Estimated slack (ps)
   * - 4% (default)
     - 27,702
     - 3,930
     - 4,115
     - 39%
     - +10
   * - 15%
     - 30,745
     - 5,322
     - 4,710
     - 13%
     - +14
   * - 40%
     - 31,109
     - 5,322
     - 4,721
     - 6%
     - +8

The RTL grew between the first run and the other two (3,930 to 5,322
registers), so only the last two compare directly. At 15% the estimate still
meets the clock, and SLVT stays well under the bound with room for the Vt
swaps of timing repair. The synthesis script now sets the price to 15%.

After placement of r07, with repair's swaps, SLVT cells were 14.5% of the
partition's cells and 26.1% of the top's.
