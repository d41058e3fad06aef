Clock table of the flat design
==============================

An excerpt of the clock table that ``make check-clock-table`` writes to
``build/checks/clock_table.csv``, from the flat timing session at SS on the
routed layouts of the rebuild that ended at 09:30 on 21 December 2026
(commit 21c1376 with the flow's uncommitted changes, partition ``route.def``
sha256 ``50eaa747``, top ``bf80d5d6``). Times are the late arrival of the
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
     - 100.4
     - 111.2
   * - ``core_clk``
     - partition SRAM clock pins
     - 36
     - 248.9
     - 261.2
   * - ``core_clk``
     - partition port registers
     - 2,646
     - 236.8
     - 252.8
   * - ``core_clk``
     - other partition registers
     - 28,926
     - 233.1
     - 261.2
   * - ``core_clk``
     - top port registers
     - 1,585
     - 224.9
     - 244.0
   * - ``core_clk``
     - other top registers
     - 2,429
     - 226.9
     - 252.5
   * - ``ring_clk``
     - partition clock pins
     - 6
     - 174.7
     - 198.9
   * - ``ring_clk``
     - registers of both levels
     - 581
     - 258.4
     - 292.8

Against the specification's 640 ps of insertion and 120 ps of skew, both
levels together show 261.2 ps and 36.3 ps on ``core_clk``, and 292.8 ps and
34.4 ps on ``ring_clk``. The partitions' clock pins are read at the first
buffer behind them.
