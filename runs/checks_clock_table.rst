Clock table of the flat design
==============================

An excerpt of the clock table that ``make check-clock-table`` writes to
``build/checks/clock_table.csv``, from the flat timing session at SS on the
routed layouts of run r20 (tree of commit a618d97, partition ``route.def``
sha256 ``50eaa747``, top ``beea4f65``). Times are the late arrival of the
rising edge from the clock pin of the top, with the 5% derates, in ps.

.. list-table::
   :header-rows: 1

   * - Clock
     - Pins
     - Count
     - Earliest
     - Latest
   * - ``core_clk``
     - partition clock pins
     - 6
     - 96.1
     - 114.5
   * - ``core_clk``
     - partition SRAM clock pins
     - 36
     - 244.5
     - 266.9
   * - ``core_clk``
     - partition port registers
     - 2,646
     - 232.4
     - 258.4
   * - ``core_clk``
     - other partition registers
     - 28,926
     - 228.7
     - 266.9
   * - ``core_clk``
     - top port registers
     - 1,584
     - 261.5
     - 281.9
   * - ``core_clk``
     - other top registers
     - 2,430
     - 263.5
     - 282.1
   * - ``ring_clk``
     - partition clock pins
     - 6
     - 189.5
     - 208.2
   * - ``ring_clk``
     - registers of both levels
     - 581
     - 275.3
     - 306.2

Against the specification's 640 ps of insertion and 120 ps of skew, both
levels together show 282.1 ps and 53.4 ps on ``core_clk``, and 306.2 ps and
30.9 ps on ``ring_clk``. The partitions' clock pins are read at the first
buffer behind them. The top's own registers are clocked up to 15 ps after
the latest of the partitions' registers, which sets the skew.
