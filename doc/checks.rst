Own checks
==========

Sign-off judges each level by itself. It times the top against the
partition's Liberty view, counts only a level's own registers in its clock
figures, and traces no scan chain. The scripts in ``scripts/`` cover the
targets of the specification that it leaves out: flat timing across both
levels, the clock table, the share of hold buffers and of SLVT cells, the sum
of the two levels' IR drops, a scan shift simulation and a four-state
simulation from an unknown start. Each prints one line that starts with
``PASS`` or ``FAIL`` and carries its figure. A missing input, a missing report
section, a crash or a time-out is a ``FAIL``.

Running them
------------

``make checks`` runs all seven and fails if any of them fails, and
``make check-NAME`` runs one. They read the routed levels, that is each
level's ``route.def``, ``route.spef`` and scan chain report under
``build/LEVEL``, and sign-off's whole runs under ``build/signoff``. The
netlists that the timing and the simulations read are written from the routed
DEF by ``scripts/checks_netlist.tcl``, without taps and other cells that have
no signal pins. Results and logs go to ``build/checks``.

Make variables name other inputs: ``CHECK_STAGE_ted_top=cts`` takes the top
after its clock tree, and ``CHECK_SPEF_ted_partition`` and
``CHECK_SPEF_ted_top`` name other parasitics, with ``CORNER`` standing for
``SS`` or ``FF`` (for example sign-off's own extraction,
``build/signoff/ted_partition/parasitics/CORNER.spef``). ``CHECK_THREADS``
(4 by default) bounds the threads of each run.

``make checks-bad`` gives each check its bad input from ``tests/cases`` and
passes only if every check fails on it, for the reason that the input plants.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Check
     - Target
     - What it does
   * - Flat timing
     - ``check-flat-timing``
     - Reads both levels' netlists, links the top, and reads the top's SPEF
       and the partition's SPEF once for each of the six copies
       (``read_spef -path u_partition_N``), in OpenSTA. Four sessions of one
       corner each: modes ``func`` and ``shift`` with the top's sign-off
       constraints, at SS and FF, with their 5% derates. It reports the worst
       setup and hold slack of every group of paths from one partition to
       another, from a partition to the top and from the top (its registers
       and input ports) to a partition, and the worst path anywhere. Passes
       when no slack is negative. The table of groups is written to
       ``build/checks/flat_timing.rst``.
   * - Clock table
     - ``check-clock-table``
     - Takes the clock arrival at SS from the functional flat session at
       every register, SRAM and partition clock pin, and marks the port
       registers of both levels (``scripts/port_registers.py``). The whole
       table goes to ``build/checks/clock_table.csv`` and its summary to
       ``build/checks/clock_table.rst``. Passes when every flop and SRAM
       clock pin of a clock is reached within 640 ps, and the spread of
       their arrivals over both levels is at most 120 ps.
   * - Hold buffers
     - ``check-hold-buffers``
     - The area of hold repair's buffers (instances ``holdN``) against the
       standard-cell area of each level, by the LEF sizes. Passes under 7%.
   * - SLVT share
     - ``check-slvt-cells``
     - SLVT cells against all standard cells of each level. Passes at 35%
       or less.
   * - IR drop sum
     - ``check-ir-drop-sum``
     - Adds the figure ``ir_drop_pct`` of both levels' sign-off reports
       (``report.json``). Passes at 3% or less, and fails if either report
       or figure is missing.
   * - Scan shift
     - ``check-scan-shift``
     - Simulates the routed top with the partition's netlist, the kit's cell
       models and the SRAM model, in four states. With ``test_mode`` high
       and ``scan_en`` high it shifts random bits through all nine chains at
       once, then lowers ``scan_en`` in mid-cycle for one capture edge,
       raises it again and shifts the captured state out. Passes when every
       chain shows its bits at ``scan_out`` after exactly its length, every
       flop captured its D input or held its value, and the unloaded bits
       equal the captured state.
   * - Four-state start
     - ``check-xprop``
     - Simulates the same netlists from an unknown state: both resets, then
       four blocks of random bins with coefficient writes and two ring
       frames. Passes when ``tcorr_valid``, ``ring_out_frame`` and
       ``scan_out`` are never unknown once each domain has been three of its
       cycles in reset, ``tcorr_valid`` was unknown before, and all four
       corrections came.

Details
-------

*Flat timing.* A session fails when OpenSTA warns about a parasitics file,
which happens when it does not fit the netlist, or when a driver with loads
has no parasitics. The kit's clock gate carries a condition on its rising arc
under which OpenSTA passes no clock edge while ``ENA`` or ``SE`` is held at 1.
The sessions read run-time copies of the sequential libraries without that
condition, so that the gated registers are timed. The SRAM's single typical
view is derated by 10% each way, as in the partition's constraints. The port
budgets of the top's constraints count from the mean clock arrival over all
registers of the flat design.

*Clock table.* Insertion delay is the late arrival of the rising edge at SS
from the ``core_clk`` or ``ring_clk`` pin of the top, and skew is the spread
of those arrivals over the flops and SRAM clock pins of both levels. Lockup
latches and clock gates are left out of the sinks. A partition's clock pin is
read at the first cell behind it. A port register is a register that a port
of its level reaches through buffers and inverters alone, at the top also the
registers that face the partitions' pins.

*Scan shift.* The chain lengths come from the chain reports of the layout,
the top's south and north parts with the partition's chain between them six
times. Lockup latches add no cycle. ASAP7's scan flop has only QN, so every
stage inverts, and a bit leaves a chain of odd length inverted. The bench reads
each flop's state and D input by its instance name, so the check fails when a
chain report is newer than its level's routed DEF. A placement that has run
again since the routing writes a report that no longer fits the netlist. The kit ships RVT models
only, so the LVT and SLVT cells get copies under their own names, written to
``build/checks``. With every delay zero, a flop on a short branch of a clock
tree would change its output before a flop on a deeper branch samples the same
edge. The copies give the flops' and latches' outputs 10 ps of delay to avoid
that race.

Latest figures
--------------

The figures below come from one run of every target (``make checks``) on the
routed layouts of run r20, built from the tree of commit a618d97
(``route.def`` sha256 ``50eaa747`` for the partition and ``beea4f65`` for the
top), with both whole sign-off runs of that build under ``build/signoff``.
Timing reads the flow's own extraction (``route.spef``), not sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Check
     - Verdict
     - Figure
   * - Flat timing
     - PASS
     - Every group between the levels, and every path anywhere, meets setup
       and hold in both modes at both corners. Between the levels the worst
       hold is +12.0 ps (``func`` and ``shift``, FF, ``bin_data`` into
       partition 0) and the worst setup +91.0 ps (``func``, SS, from the
       top's ring node into partition 0's scan input). Anywhere, the worst
       setup is +12.2 ps (``func``, SS, inside partition 1's upper Jones
       stage) and the worst hold +10.1 ps (FF, inside partition 1's
       coefficient table).
   * - Clock table
     - PASS
     - ``core_clk``: 228.7 to 282.1 ps of insertion, skew 53.4 ps over
       35,622 flops and SRAM clock pins. ``ring_clk``: 275.3 to 306.2 ps,
       skew 30.9 ps over 581 flops. The run record *Clock table of the flat
       design* gives an excerpt.
   * - Hold buffers
     - PASS
     - Partition 5.08% (3,499 buffers, 271.1 of 5,332.0 um2), top 2.89%
       (1,395 buffers, 115.3 of 3,993.9 um2).
   * - SLVT share
     - PASS
     - Partition 14.90% (5,428 of 36,418 cells), top 27.19% (7,504 of
       27,602).
   * - IR drop sum
     - PASS
     - 0.598% in the partition and 1.784% at the top, 2.382% together.
   * - Scan shift
     - PASS
     - Nine chains: eight on ``core_clk`` of 4,443 to 4,450 flops and one
       on ``ring_clk`` of 579. 4,490 shifted and 39,858 unloaded bits checked, none
       wrong. 16,431 flops took new data at the capture edge, and 768 took
       an unknown value from the SRAMs, whose enables ``test_mode`` holds
       low.
   * - Four-state start
     - PASS
     - No unknown control output in 389 core and 33 ring cycles after the
       resets, four corrections for four blocks.

Earlier layouts of the same morning showed what the checks find. On the
rebuild that ended at 08:49, flat timing failed in shift mode on hold from
the ``scan_en`` pin to the SE pins of the top's own registers (-21.5 ps at
FF), and on the rebuild that ended at 09:06 the top's SLVT share was 36.2%.
On the rebuild that ended at 09:18, the scan check failed with 1,772 wrong
bits, because a new placement of the top had rewritten its chain report
after that routing. The check now refuses a chain report newer than its routed
layout.

Bad inputs
----------

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Check
     - Target and input
     - Failure that it shows
   * - Flat timing
     - ``check-flat-timing-bad``, ``tests/cases/flat_timing/ted_top_func.sdc``
     - The top's functional constraints with 300 ps of uncertainty, timed at
       SS. Setup slack between the levels is negative.
   * - Clock table
     - ``check-clock-table-bad``, ``tests/cases/clock_table/``
     - Arrivals of a flat session cut down, with one SRAM clock pin of
       partition 5 at 700 ps. Insertion and skew are over their limits.
   * - Hold buffers
     - ``check-hold-buffers-bad``, ``tests/cases/hold_buffers/ted_partition.def``
     - Ten cells, three of them hold buffers with 28% of the area.
   * - SLVT share
     - ``check-slvt-cells-bad``, ``tests/cases/slvt_cells/ted_partition.def``
     - Four SLVT cells of ten, 40%.
   * - IR drop sum
     - ``check-ir-drop-sum-bad``, ``tests/cases/ir_drop_sum/``
     - Reports with 1.2% and 2.1%, 3.3% together.
   * - Scan shift
     - ``check-scan-shift-bad``, ``tests/cases/scan_shift/exchange.txt``
     - The partition's chain report with two pairs of neighbouring flops
       exchanged (chains 3 and 8), as if the chains had been stitched out of
       their reported order. The unloaded bits differ from the captured state.
   * - Four-state start
     - ``check-xprop-bad``, ``tests/cases/xprop/``
     - A top written by hand whose ``tcorr_valid`` comes from a flop that no
       reset reaches, so that ``tcorr_valid`` stays unknown.
