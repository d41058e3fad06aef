Port budgets and constraints
============================

The partition is hardened once and placed six times, so its port budgets must
hold for the worst of the six copies. Every budget counts from the mean clock
arrival at the registers of its own level (``at_mean_arrival`` in the
constraints), and the clock plan puts every register and SRAM clock pin of both
levels at about the same time. A budget at a partition pin is therefore the
time that the top spends on the path, measured from the same instant as the
partition's own registers.

The top's budgets are the specification's. The partition's are ours, and are
written into the partition's sign-off configuration as well, so that sign-off
holds its constraints to them.

Constraint files
----------------

.. list-table::
   :header-rows: 1

   * - File
     - Read by
     - Contents
   * - ``ted_partition.sdc``, ``ted_top.sdc``
     - synthesis and layout
     - functional clocks, ``scan_en`` and ``test_mode`` free
   * - ``ted_partition_func.sdc``, ``ted_top_func.sdc``
     - sign-off, mode ``func``
     - functional clocks, ``scan_en`` and ``test_mode`` held at 0
   * - ``ted_partition_shift.sdc``, ``ted_top_shift.sdc``
     - sign-off, mode ``shift``
     - every clock at 10 ns, ``test_mode`` held at 1, ``scan_en`` timed
   * - ``ted_partition_common.sdc``, ``ted_top_common.sdc``
     - all of the above
     - uncertainty, derates, budgets that no mode changes, crossings

The functional sign-off constraints are the layout's constraints with the test
inputs held and the scan ports cut. In the layout's constraints the test
inputs are left free, so that shift paths get hold repair, and they are bounded
to 2 ns, which gives ``scan_en`` and ``test_mode`` buffer trees. ``scan_en``
keeps its hold check against ``core_clk`` there, as in ``shift``, so that its
paths into ``ring_clk`` registers are repaired too. One core
period would be too short for the route across the top and the partition's
own ``scan_en`` tree, and shift allows far more. The
scan ports there are timed at the functional period, with 300 ps at the inputs
and, at the partition, 150 ps at the outputs after the lockup latch.

Timing in every mode has 20 ps of setup and 8 ps of hold uncertainty and 5%
derates, early and late, on cells and nets. The SRAM's Liberty has only a
typical view, so its cells take 10% each way.

Top
---

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func`` max / min (ps)
     - ``shift`` max / min (ps)
     - Load
   * - ``bin_*``
     - ``core_clk``
     - 270 / 0
     - 3200 / 0
     -
   * - ``coef_*``
     - ``core_clk``
     - 300 / 0
     - 3200 / 0
     -
   * - ``tcorr_*``
     - ``core_clk``
     - 340 / 0
     - 3200 / 0
     - 10 fF
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 3200 / 0
     - 3200 / 0
     - 5 fF
   * - ``scan_in``, ``scan_out``, chains 0 to 7
     - ``core_clk``
     - cut
     - 3200 / 0
     - 5 fF
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``ring_clk``
     - cut
     - 3200 / 0
     - 5 fF
   * - ``scan_en``
     - ``core_clk``
     - held at 0
     - 3200 / 0
     -
   * - ``test_mode``
     -
     - held at 0
     - held at 1
     -
   * - ``core_rst_n``, ``ring_rst_n``
     -
     - asynchronous, bounded to 677.97
     - asynchronous, bounded to 677.97
     -

Every input is driven by a BUFx4_ASAP7_75t_L. The resets are bounded as
asynchronous inputs in both modes. In scan test the tester holds them steady
through shift, and ``test_mode`` takes them past their synchronizers, whose
removal checks then serve nothing.

Partition
---------

.. list-table::
   :header-rows: 1

   * - Pins
     - Clock
     - Max (ps)
     - Min (ps)
     - Source or destination at the top
   * - ``bin_*``
     - ``core_clk``
     - 460 (``shift`` 3390)
     - 0
     - the top's pins, unregistered
   * - ``coef_*``
     - ``core_clk``
     - 250
     - -40
     - the south strip's second coefficient register
   * - ``core_rst_n``
     - ``core_clk``
     - 400
     - -40
     - the top's core reset register
   * - ``corr_*`` (out, 10 fF)
     - ``core_clk``
     - 300
     - -60
     - the pair adders in the north strip
   * - ``ring_in_*``, ``ring_rst_n``
     - ``ring_clk``
     - 3200
     - -100
     - the previous ring node, the top's ring reset register
   * - ``ring_out_*`` (out, 5 fF)
     - ``ring_clk``
     - 3200
     - -100
     - the next ring node
   * - ``scan_in``
     - chain's clock
     - 5500 (``shift``)
     - -40, chain 8 -100
     - the previous partition's lockup latch, or the top's south strip
   * - ``scan_out`` (out, 5 fF)
     - chain's clock
     - 4500 (``shift``)
     - -100
     - the next partition, or the top's north strip
   * - ``scan_en``
     - ``core_clk``
     - 3600 (``shift``)
     - 0
     - the top's west pin
   * - ``partition_index``
     -
     - bounded to 677.97
     -
     - tied at the top

A negative minimum means that the data may change that long before the mean
clock arrival, so the partition holds it.

How the figures are derived
^^^^^^^^^^^^^^^^^^^^^^^^^^^

*Bins.* ``bin_valid`` and ``bin_start`` fan out unregistered from the centre of
the south edge to all six partitions, about 230 um to the outer ones. We
estimated a repeated route of that length on M4 and M5 at 150 to 210 ps at SS,
by timing chains of BUFx8 or BUFx12f cells from the SS Liberty with the
platform's layer resistance and capacitance (no layout, so the top's flat
timing replaces the figure). We allow 190 ps, so the budget is the top's 270 ps
plus 190 ps, or 460 ps. That leaves 198 ps for the input buffer, the route to
the input registers and their setup, where about 100 ps is needed. ``bin_data``
of each partition enters right below it and has far more room, but shares the
budget. In ``shift`` the top's pin budget is 3200 ps, which gives 3390 ps.

*Coefficients.* They leave the second register of their half of the south
strip, which the clock plan clocks at the partitions' register arrival. We
allow 60 ps of clock-to-output, 150 ps of wire to the farthest of the three
partitions of the half and 40 ps for the port register window, 250 ps in all.
For hold, the two clock branches split near the pin, and 5% OCV on about
550 ps of uncommon latency costs up to 55 ps at SS. With about 20 ps of the
fastest clock-to-output, data can change 35 ps before the mean, and the
partition's minimum of -40 ps keeps those hold buffers inside the partition.
Each partition's core reset leaves a top register of its own, which may
stand anywhere between the synchronizer at the west edge and the partition,
so we allow for up to 460 um of wire and a maximum of 400 ps.

*Correlations.* ``corr_*`` feed the pair adders just north of the partitions.
About 50 ps of wire, a 26-bit adder (about 200 ps at SS) and the register's
setup leave the partition 300 ps at its pins. For hold, the top's register
needs the data held for the 55 ps of OCV and its own hold time, less its
shortest wire, about 60 ps after the mean. The minimum of -60 ps puts the
hold buffers of all 1,260 correlation bits inside the partitions.

*Ring and resets on ``ring_clk``.* The ring clock at 8 ns has room to spare,
so its ports keep the specification's 3.2 ns. The ring clock has its own tree
along the north strip, which is not balanced against neighbouring partitions,
so every ring pin is held 100 ps either side.

*Scan.* Every chain ends in a lockup latch, which passes its bit on the
falling edge. At the 10 ns shift clock the next partition therefore sees the
bit about 5 ns after the rising edge, plus the latch and the 12 um channel,
which we round up to 5500 ps. The outgoing budget is the rest of the period,
4500 ps. The first partition's chains start at a top register on the rising
edge, which sets the -40 ps minimum as for the coefficients. ``scan_en``
crosses up to 460 um of the top from the west pin, which we allow 400 ps on
top of the tester's 3200 ps.

Clock latency
-------------

The clock-latency budgets split the specification's 120 ps of skew and 640 ps
of insertion between the levels. Each is a window for the late arrival of the
rising edge, 5% OCV included, counted from the top's clock pin, at SS and at
FF. The top must deliver the clock to each of the six partition clock pins
inside the pin window, the partition's own tree must reach its flops and SRAM
clock pins inside the partition window after its pin, and the top's own flops
must lie inside the top window.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Partition clock pin (top)
     - Partition's own insertion
     - Top's flops
     - Skew and insertion the windows allow
   * - ``core_clk``
     - SS
     - 85 to 130
     - 120 to 170
     - 245 to 300
     - 95 and 300
   * - ``core_clk``
     - FF
     - 55 to 90
     - 75 to 110
     - 150 to 195
     - 70 and 200
   * - ``ring_clk``
     - SS
     - 175 to 225
     - 75 to 105
     - 285 to 325
     - 80 and 330
   * - ``ring_clk``
     - FF
     - 120 to 160
     - 50 to 72
     - 195 to 230
     - 62 and 232

All figures are in ps. The last column is the worst case of the windows put
together: the latest of pin plus partition and top against the earliest of
the same. It stays at least 25 ps inside the 120 ps skew at every corner,
which is room for the tree to move by a few buffers between runs.

The windows were set around run r20, where the six partition clock pins saw
``core_clk`` at 96 to 115 ps at SS and the partition's tree added 133 to
152 ps, so that partition registers clocked at 229 to 267 ps and the top's own
at 262 to 282 ps. The plan had allowed 300 ps to the pins and 250 ps inside,
but a tree of BUFx12 cells on M5 needs far less, and a shorter tree costs
less OCV on the paths between the levels. Each window is about 20 ps wider
than r20's spread on each side. ``ring_clk`` arrives later because its
tree runs along the north strip from the south-centre pin, and its paths to
and from the partitions are timed at 8 ns.

The budgets live in ``constraints/clock_latency.toml``. The clock-latency
check (``make check-clock-latency``) reads the flat timing's clock arrivals
at SS and FF and checks every copy against its windows, and checks that the
windows themselves add up to the targets. It is shown failing on arrivals with
one partition's clock pin delivered 40 ps late
(``make check-clock-latency-bad``).

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - Exception
     - Modes
     - Reason
   * - Crossings between ``core_clk`` and ``ring_clk``: ``set_max_delay``
       677.97 ps with ``-ignore_clock_latency`` from the launching clock's
       registers, macros aside, and no hold check
     - all
     - the clocks are asynchronous, and every crossing passes a ``ted_sync``
       or is held data qualified by one
   * - ``core_rst_n``, ``ring_rst_n`` at the top: bounded to 677.97 ps from
       the pin, no removal check
     - all
     - asserted asynchronously, released through ``ted_reset_sync``, and held
       steady by the tester through shift
   * - ``partition_index``: bounded to 677.97 ps, no hold check
     - all
     - a strap tied to a constant at the top
   * - ``scan_en``, ``test_mode``: bounded to 2 ns, and ``test_mode`` with
       no hold check
     - layout
     - they change only between shift and capture
   * - False paths from ``scan_in`` and to ``scan_out``, and at the top
       through the partitions' ``scan_out`` pins
     - ``func``
     - with ``scan_en`` at 0 every scan flop takes its D input
   * - No setup check through the partitions' ``scan_out`` pins at the top
     - layout
     - the lockup latches launch on the falling edge, and ``shift`` times
       these half-cycle paths at 10 ns
   * - ``scan_en`` = 0, ``test_mode`` = 0
     - ``func``
     - functional operation
   * - ``test_mode`` = 1
     - ``shift``
     - scan test

The false paths from ``scan_in`` to the chains' first flops lie inside one
clock. They rest on the scan flop's own function: with its scan enable held at
0 by case analysis, the flop's next state is its D input, and the scan data pin
is never captured. The ``shift`` mode times the same paths.

The crossing bounds start at registers alone. A port that reaches both
domains, such as ``scan_en`` in ``shift``, is timed against ``core_clk``, and
its paths into ``ring_clk`` registers are timed as ordinary paths, since both
shift clocks come from the tester. Macros are left out of the launching
registers because the partition's timing model carries the pins of both
clocks on one cell, and a bound from it would also cut the hold check of its
``ring_clk`` outputs and bound its ``corr_*`` paths.
