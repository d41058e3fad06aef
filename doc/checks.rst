Own checks
==========

Sign-off judges each level by itself. It times the top against the
partition's Liberty view, counts only a level's own registers in its clock
figures, and traces no scan chain. The scripts in ``scripts/`` cover the
targets of the specification that it leaves out: flat timing across both
levels, the clock table and the clock-latency budgets of every partition
copy, the share of hold buffers and of SLVT cells, the sum of the two levels'
IR drops, a scan shift simulation, a four-state simulation from an unknown
start, and the timing models of both levels against flat timing. Each prints one line
that starts with ``PASS`` or ``FAIL`` and carries its figure. A missing input,
a missing report section, a crash or a time-out is a ``FAIL``.

Running them
------------

``make checks`` runs all nine and fails if any of them fails, and
``make check-NAME`` runs one. ``make signoff`` runs them after both whole
sign-off runs. They read the routed levels, that is each level's ``route.def``, ``route.spef`` and scan chain report under
``build/LEVEL``, and sign-off's whole runs under ``build/signoff``. The
netlists that the timing and the simulations read are written from the routed
DEF by ``scripts/checks_netlist.tcl``, without taps and other cells that have
no signal pins. Results and logs go to ``build/checks``. The two model checks
are the exception: they read sign-off's netlists and parasitics and the
committed models in ``views/``, and write to ``build/handoff/top_model`` and
``build/handoff/partition_model``.

Make variables name other inputs: ``CHECK_STAGE_ted_top=cts`` takes the top
after its clock tree, and ``CHECK_SPEF_ted_partition`` and
``CHECK_SPEF_ted_top`` name other parasitics, with ``CORNER`` standing for
``SS`` or ``FF`` (for example sign-off's own extraction,
``build/signoff/ted_partition/parasitics/CORNER.spef``). ``CHECK_THREADS``
(4 by default) bounds the threads of each run.

``make budget-table`` (the check ``check-budget-table``) times the same
netlists and parasitics to measure what the top takes of each of the
partition's port budgets, and writes *Partition budgets against flat
timing*. It fails when a session or a port group gives no figure, when a
budget's margin lies outside the rule of *Port budgets and constraints*, or
when the budget table of the constraints and the partition's sign-off
configuration differ.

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
   * - Clock latency
     - ``check-clock-latency``
     - Takes the arrivals of the functional flat sessions at SS and FF and
       holds every partition copy to the windows of
       ``constraints/clock_latency.toml``, for each clock and corner: the
       arrival at the copy's clock pin, the copy's own insertion from that
       pin to its flops and SRAM clock pins, and the arrival at the top's
       flops. Passes when every figure lies in its window, the windows
       themselves add up to at most 120 ps of skew and 640 ps of insertion,
       and the clock table's targets hold. The comparison goes to
       ``build/checks/clock_latency.rst``.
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
       flop captured its D input or held its value, the unloaded bits
       equal the captured state, and both enables of all 18 SRAMs stayed low
       through shift and capture.
   * - Four-state start
     - ``check-xprop``
     - Simulates the same netlists from an unknown state: both resets, then
       four blocks of random bins with coefficient writes and two ring
       frames. Passes when ``tcorr_valid``, ``ring_out_frame`` and
       ``scan_out`` are never unknown once each domain has been three of its
       cycles in reset, ``tcorr_valid`` was unknown before, and all four
       corrections came.
   * - Top model
     - ``check-top-model``
     - Times the top's Liberty model in ``views/`` and the flat routed top
       at SS and FF, both from the same ports, and compares every port's
       setup, hold or clock-to-output, group by group (``bin_*``,
       ``tcorr_*``, ``scan_en`` and so on). Passes when no group's model is
       more than 8 ps optimistic or 20 ps pessimistic. The table of groups
       goes to ``build/handoff/top_model/table.rst``.
   * - Budget table
     - ``check-budget-table``
     - Flat timing of both levels, as above, per partition pin group: the
       latest (SS) and earliest (FF) arrival at the pins, or what the pins'
       loads ask of an output, counted from each copy's mean register clock
       arrival, against the budget. Passes when every margin lies within the
       rule (a maximum keeps 30 to 60 ps on functional ``core_clk`` ports
       and at least 30 elsewhere, a minimum 15 to 40 ps, the pair outputs
       exempt) and the two lists of budgets agree. Writes
       ``doc/budgets_measured.rst``.
   * - Partition model
     - ``check-partition-model``
     - The same comparison for the partition's Liberty model in ``views/``
       against its own routed netlist, alone, at SS and FF (groups
       ``bin_*``, ``coef_*``, ``corr_*`` and so on), with the same
       tolerances. The table goes to
       ``build/handoff/partition_model/table.rst``.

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

*Clock latency.* The windows are derived in *Port budgets and constraints*,
section "Clock latency", as late arrivals from the top's clock ports. A copy's
own insertion is the arrival at each of its flops and SRAM clock pins less the
arrival at its clock pin, with the same sinks as the clock table. The windows'
sum takes the latest end of pin plus partition or of the top's window, and
the earliest start, so a design whose every copy lies in its windows meets
the skew and insertion targets. The check runs the clock table's script with
the windows added, so its line starts with ``clock_table``.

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
that race. The SRAM enables are read at the falling edge of each SRAM clock,
where the next rising edge samples them.

*Models.* Both checks run ``scripts/check_model.py``, with ``--level top`` or
``--level partition``. Both views are timed with every port at zero delay
from its clock's edge and no uncertainty, with the 5% derates, so that a
port's slack reads as its own setup, hold or clock-to-output. The flat side
reads sign-off's netlists and parasitics, at the top with the partition's in
all six copies, and keeps its results until one of those inputs changes. An
optimistic model hides a miss at the chip, so it may err by no more than the
8 ps of hold uncertainty that every path carries. A pessimistic one only
costs margin, and may err by the 20 ps of setup uncertainty. Hold is not
compared on ``test_mode``, nor at the top on the resets, whose hold the
layout does not time either. The partition's strap ``partition_index`` is
left untimed, since the top ties it.

The models are written by ``make handoff-views`` from sign-off's own
extraction of each level, which it gets first from a run of sign-off's
parasitics check alone (``signoff run --only parasitics``, into
``build/signoff/extraction_LEVEL``). The layout tool's extraction
(``route.spef``) gives 8% more wire capacitance than sign-off's at the top and
11% more in the partition, with the same rules and via resistances. Models
written from it were up to 34.8 ps pessimistic and 20.9 ps optimistic at the
top on run r22, where flat timing reads sign-off's parasitics.

Floorplan check
---------------

CI runs one more script on the placed levels, ``scripts/check_floorplan.py``,
which holds each level to the floorplan and scan targets (utilization,
keep-outs, pin sides, macro places, routing layers, and every chain
stitched and on one clock). At both levels it also fails on any pin on a
clock pin's layer and edge whose centre stands less than two routing tracks
(the DEF's pitch) from ``core_clk`` or ``ring_clk``. CI also gives it
floorplans with planted faults, each of which it must reject by name.

At the top four more items hold the layout to the released pins (release
1.3's table) and to the plan's section "Top placement". The units' cells are
found from the synthesized netlist (``--synth``) and the channels from the
partitions' placed boxes, and a cell counts where its centre stands. On the
routed top of run r68 (release 1.3, whose placement is r54's) all 23 items
pass: all 16,826 unit cells in their regions, 292 cells in the channels (253
buffers and 39 inverters), and ``core_clk`` 96 nm from its nearest
neighbour, ``coef_data[14]``. On the routed top of run r66 (release 1.2.1)
``pins/clock_spacing`` fails, with ``coef_data[14]`` and ``coef_data[15]``
48 nm from ``core_clk``. The partition of run r39 passes it (``ring_clk``
96 nm from ``corr_valid``).

.. list-table::
   :header-rows: 1
   :widths: 16 30 22 32

   * - Item
     - Rule
     - Run r68
     - Seen failing on
   * - ``pins/clock_spacing`` (both levels)
     - no pin on a clock pin's layer and edge within two tracks of it
     - nearest to ``core_clk`` 96 nm, to ``ring_clk`` 4,320 nm
     - run r66, and ``ci-clock-pin-crowded``: the CI build's top with
       ``coef_data[14]`` moved one track east, 48 nm from ``core_clk``
       (``tests/cases/pins_moved/make_bad.py``)
   * - ``pins/release``
     - every signal pin on the layer and at the centre of the released pin
       table, within 1 nm, and no pin missing or added
     - all 932 pins
     - ``ci-pins-moved``: the CI build's top with ``tcorr_valid``
       moved one track along the south edge
       (``tests/cases/pins_moved/make_bad.py``)
   * - ``regions/plan``
     - the north-strip units' regions above the partitions' north edge, and
       the loop filter's region across the centre channel
     - pass
     - ``ci-regions-moved``: a copy of the top's flow folder whose loop
       filter region stands 60 um west of the centre channel
   * - ``regions/units``
     - every cell of a unit that has a region inside one of its boxes
     - all 16,826 unit cells
     - release 1.0.1's placed top, 13,335 of 16,393 unit cells outside, and
       ``ci-regions-moved``: the CI build's top with every unit cell
       moved into its region, which must pass, and then one loop filter
       register moved into the south strip
       (``tests/cases/regions_moved/make_bad.py``)
   * - ``regions/channels``
     - only buffers, inverters, clock cells and hold buffers in the channels
       between partitions, judged by the cell's Liberty function
     - 292 cells in the routed channels, 253 buffers and 39 inverters
     - release 1.0.1's placed top, where 6,134 of the 9,724 cells in the
       channels are of other kinds

The region tables of both placed tops, which the check writes with
``--table``, are in ``runs/regions_release_1.0.1.rst`` and
``runs/regions_release_1.2.rst``, with pictures in
``runs/r39_ted_top_regions.png`` and ``runs/r54_ted_top_regions.png``.

Latest figures
--------------

The figures below belong to release 1.0.1. They come from the own checks
that ``make signoff`` ran on the routed layouts of run r39, in a fresh clone of commit 7c26806 with an empty
build folder, with both whole sign-off runs of that build under
``build/signoff``. Timing reads the flow's own extraction (``route.spef``),
but for the two model checks, which read sign-off's.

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
       hold is +35.7 ps (FF, partition 1's correlation outputs into the top)
       and the worst setup +80.7 ps (``func``, SS, from the top's ring node
       to a flop's scan input inside partition 0). Anywhere, the worst setup is +8.2 ps
       (``func``, SS, inside the top's combiner) and the worst hold +10.3 ps
       (FF, inside the top's combiner).
   * - Clock table
     - PASS
     - ``core_clk``: 231.5 to 275.8 ps of insertion, skew 44.3 ps over
       35,622 flops and SRAM clock pins. ``ring_clk``: 264.7 to 301.2 ps,
       skew 36.4 ps over 581 flops.
   * - Clock latency
     - PASS
     - All 52 windows met at SS and FF.
   * - Hold buffers
     - PASS
     - Partition 4.51% (3,144 buffers, 239.3 of 5,310.7 um2), top 1.82%
       (922 buffers, 69.8 of 3,830.7 um2).
   * - SLVT share
     - PASS
     - Partition 15.97% (5,759 of 36,062 cells), top 27.62% (7,316 of
       26,490).
   * - IR drop sum
     - PASS
     - 0.598% in the partition and 1.679% at the top, 2.277% together.
   * - Scan shift
     - PASS
     - Nine chains: eight on ``core_clk`` of 4,443 to 4,450 flops and one
       on ``ring_clk`` of 579. 4,490 shifted and 39,858 unloaded bits
       checked, none wrong. 14,785 flops took new data at the capture edge,
       and 768 took an unknown value from the SRAMs, whose enables stayed
       low at all 18 macros through shift and capture.
   * - Four-state start
     - PASS
     - No unknown control output in 389 core and 33 ring cycles after the
       resets, four corrections for four blocks.
   * - Top model
     - PASS
     - No group of 38 beyond the tolerance: at most 6.1 ps pessimistic
       (``core_rst_n`` setup at SS) and 2.1 ps optimistic (``ring_in_*``
       hold at SS), over 3,714 port checks.
   * - Partition model
     - PASS
     - No group of 42 beyond the tolerance: at most 11.9 ps pessimistic
       (``ring_in_data[4]`` setup at SS) and 1.5 ps optimistic
       (``scan_out`` earliest clock-to-output at FF), over 1,930 port checks.
   * - Budget table
     - PASS
     - All 42 budgets within the rule, the least margin 17.4 ps
       (``ring_in_*`` minimum, partition 2); the table and the sign-off
       configuration agree.

On r22 the top's model had failed, with 9 of 38 groups out, up to 34.8 ps
pessimistic (``ring_in_frame`` setup at SS) and 20.9 ps optimistic
(``ring_in_*`` hold); it had been written from the layout tool's extraction.
Both model checks were then run on r22 outside ``make signoff``, on a build
that is gone, on models written as ``make handoff-views`` now writes them, from sign-off's extraction
of the same layouts. The top's model passed, 6.7 ps pessimistic at worst
(``core_rst_n`` setup at SS) and 3.1 ps optimistic (``scan_in`` hold at SS),
with no group of 38 out. The partition's passed, 10.5 ps pessimistic
(``ring_in_data[4]`` setup at SS) and 1.6 ps optimistic, with no group of 42
out. The partition's routed views of r22, which are written from the layout
tool's extraction, passed too, at 15.8 ps pessimistic and 6.9 ps optimistic
(``corr_*`` earliest clock-to-output at SS).

Rebuilds ahead of r20 showed what the checks find. On one, flat timing
failed in shift mode on hold from the ``scan_en`` pin to the SE pins of the
top's own registers (-21.5 ps at FF), and on another the top's SLVT share was
36.2%. On a third, the scan check failed with 1,772 wrong bits, because a new
placement of the top had rewritten its chain report after that routing. The
check now refuses a chain report newer than its routed layout. On r21, flat
timing missed hold by 0.29 ps at the top's coefficient pin register, and the
clock-latency check missed 22 of its first 52 windows.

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
   * - Clock latency
     - ``check-clock-latency-bad``, ``tests/cases/clock_latency/``
     - Arrivals of flat sessions at SS and FF cut down, with partition 3's
       ``core_clk`` pin and all its sinks 40 ps late at SS. The pin misses
       its window.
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
   * - Scan shift
     - ``check-scan-shift-bad``, ``tests/cases/scan_shift/tie_sram_enables.py``
     - A copy of the partition's netlist, written at run time, with both
       enables of every SRAM tied high past ``test_mode``. The enable check
       counts errors.
   * - Four-state start
     - ``check-xprop-bad``, ``tests/cases/xprop/``
     - A top written by hand whose ``tcorr_valid`` comes from a flop that no
       reset reaches, so that ``tcorr_valid`` stays unknown.
   * - Top model
     - ``check-top-model-bad``, ``tests/cases/make_bad_model.py``
     - The committed model at SS with every ``tcorr_*`` clock-to-output
       moved 60 ps early, written at run time. The ``tcorr_*`` group is
       beyond the optimistic tolerance.
   * - Partition model
     - ``check-partition-model-bad``,
       ``tests/cases/make_bad_model.py``
     - The committed model at SS with every ``coef_*`` hold requirement
       60 ps shorter, written at run time. The ``coef_*`` hold group is
       beyond the optimistic tolerance.
   * - Budget table
     - ``check-budget-table-bad``, ``tests/cases/budget_table/``
     - Three faults, each with the flat sessions of ``make budget-table``:
       the functional sessions with the cells that drive the correlation
       outputs switched off, so that ``corr_*`` has no measured pin; a
       configuration and a budget table whose coefficient minimum asks
       80 ps, more than the top gives, so that its margin falls under the
       rule; and that configuration beside the committed table, which it
       contradicts.

Sign-off's release run (``make release``, after ``make signoff``) plants five
of these bad inputs as faults of the top's configuration: flat timing, clock
latency, hold buffers, SLVT share and IR sum. Each is planted in a copy of the
project and its build, and the run shows the check passing on a clean copy
and failing, with its message, on the copy with the fault.
