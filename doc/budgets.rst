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

The measured figures in this document belong to release 1.0.1 (layout run
r39). Release 1.1 kept these budgets, and its budget table found every budget
within the rule, the least margin again +17.4 ps, in the fresh-clone run of
its run record (``runs/release_1.1.rst``). Release 1.2 keeps them too, with
the partition's layout of release 1.0.1; its top (run r54) left six budgets
outside the rule. Release 1.2.1 keeps the budgets and the partition and
brings the top back inside them (run r66), with the bound described in
"The bound of release 1.2.1" below.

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

The partition's budgets are one table, ``constraints/ted_partition_budgets.sdc``,
which the partition's layout constraints, both of its sign-off modes and the
top's layout read. The partition's sign-off configuration lists the same
figures under ``[[timing.port]]``, and ``make budget-table`` fails where the
two differ. Synthesis alone keeps the budgets of the RTL freeze
(``ted_partition_synth.sdc``), so that the netlist stays the frozen one.

.. list-table::
   :header-rows: 1

   * - Pins
     - Clock
     - Max (ps)
     - Min (ps)
     - Source or destination at the top
   * - ``bin_data``
     - ``core_clk``
     - 380 (``shift`` 3310)
     - -25
     - the top's pins, unregistered, right below the partition
   * - ``bin_valid``, ``bin_start``
     - ``core_clk``
     - 500 (``shift`` 3440)
     - 30
     - the top's pins, unregistered, fanned out to all six partitions
   * - ``coef_*``
     - ``core_clk``
     - 378
     - 25
     - the south strip's second coefficient register
   * - ``core_rst_n``
     - ``core_clk``
     - 310
     - 62
     - the top's core reset register
   * - ``corr_*`` (out, 10 fF)
     - ``core_clk``
     - 190
     - -55
     - the pair adders in the north strip
   * - ``ring_in_*``
     - ``ring_clk``
     - 3200
     - 141
     - the previous ring node
   * - ``ring_rst_n``
     - ``ring_clk``
     - 3200
     - 98
     - the top's ring reset register
   * - ``ring_out_*`` (out, 5 fF)
     - ``ring_clk``
     - 3200
     - -100
     - the next ring node
   * - ``scan_in``, chains 0 to 7
     - ``core_clk``
     - 5500 (``shift``)
     - 168
     - the previous partition's lockup latch, or the top's south strip
   * - ``scan_in[8]``
     - ``ring_clk``
     - 5500 (``shift``)
     - 182 (``shift``)
     - the previous partition's ring chain, or the top's ring node
   * - ``scan_out`` (out, 5 fF)
     - chain's clock
     - 4500 (``shift``)
     - -100
     - the next partition, or the top's north strip
   * - ``scan_en``
     - ``core_clk``
     - 4120 (``shift``)
     - 80
     - the top's west pin
   * - ``partition_index``
     -
     - bounded to 677.97
     -
     - tied at the top

Layout times every mode at the functional period, so the table also gives
the scan ports a functional row, which sign-off's functional mode cuts:
300 / 168 ps at the first eight scan inputs, 3200 / 186 ps at
``scan_in[8]`` and 150 / -100 ps at the scan outputs. ``scan_in[8]``'s
functional minimum, which the partition's hold repair works to, is 4 ps
later than its shift minimum: the shift row was moved last, from 186 to
182 ps, on the top's side alone (run r38), and the partition's hold repair
keeps 10 ps beyond its check. Layout leaves ``scan_en`` free, bounded to
2 ns, so that shift paths get hold repair.

A negative minimum means that the data may change that long before the mean
clock arrival, so the partition holds it. A positive one means that the top
holds it at least that long, and the partition need not.

First estimates
^^^^^^^^^^^^^^^

The first budgets were estimated before any layout, and flat timing of the
routed design has since replaced them (next section). We estimated a repeated
route of 230 um on M4 and M5 at 150 to 210 ps at SS, by timing chains of
BUFx8 or BUFx12f cells from the SS Liberty with the platform's layer
resistance and capacitance, and gave every bin input the top's 270 ps plus
190 ps. The coefficients got 60 ps of clock-to-output, 150 ps of wire and
40 ps of register window (250 ps), the correlations what a 26-bit pair adder
and 50 ps of wire leave of the period (300 ps), and the core reset 400 ps for
up to 460 um of wire. The minimums were set from 5% OCV on about 550 ps of
clock latency that the two levels do not share, which the clock plan then
expected, so that the hold buffers for paths between the levels would sit
inside the partition: -40 ps on coefficients, resets and the first scan
inputs, -60 ps on correlations and -100 ps on every ring and scan pin between
copies. The ring clock at 8 ns has room to spare, so its ports keep the
specification's 3.2 ns. Every chain ends in a lockup latch, which passes its
bit on the falling edge, so at the 10 ns shift clock the next partition sees
it about 5 ns after the rising edge, rounded up to 5500 ps, and the outgoing
budget is the rest of the period, 4500 ps.

Rebuilt from flat timing
^^^^^^^^^^^^^^^^^^^^^^^^

*Partition budgets against flat timing* (``doc/budgets_measured.rst``,
written by ``make budget-table``) measures, at the worst of the six copies,
what the top actually takes of each budget, counted from the same mean
register clock arrival. The margin is the budget less that figure for a
maximum and the figure less the budget for a minimum, and equals the change
in slack between the partition's own timing against the budget and flat
timing. We rebuild a budget when its margin falls outside this rule:

* A maximum keeps at least 30 ps for the top, and a minimum at least 15 ps.
  30 ps covers the 19 ps spread of the six copies' mean ``core_clk`` arrival
  at SS, should the top's tree be balanced again, and the 7 ps of OCV on the
  top's clock to each copy that counting from the mean leaves out. 15 ps
  covers the 13 ps spread at FF and a few ps of OCV.
* On functional ``core_clk`` ports a maximum keeps at most 60 ps, about 10%
  of the period, since beyond that the budget takes setup time from the
  partition for nothing. A minimum anywhere keeps at most 40 ps, since hold
  does not scale with the period and every extra ps costs the partition hold
  buffers.
* The maximums on ``ring_clk`` (8 ns) and in ``shift`` (10 ns) have only the
  lower bound. The partition's own paths behind them keep nanoseconds of
  slack, so a wide budget costs it nothing.
* A pair between copies (``ring_out`` to ``ring_in``, ``scan_out`` to
  ``scan_in``) is moved one side at a time, since each input's figure holds
  the previous copy's output hold buffers. We relax the inputs and keep the
  outputs' -100 ps.

Run r20 found three budgets that the flat design misses: ``coef_*`` by 70 ps
(the south-strip register is clocked about 37 ps after copy 0's mean, and the
route takes three repeaters, about 170 ps), ``scan_en`` in ``shift`` by 90 ps
(the route from the west pin is about 490 ps, not 400) and the ``bin_data``
minimum by 2 ps. The sign-off budgets were then rebuilt from flat timing of
r20, r21 and r22, each time in the sign-off constraints alone, while layout
kept the first rebuilt figures and the top was laid out against the
partition's model, so that its share moved by up to 134 ps from one layout to
the next. Release 1.0 (r22) left the ``coef_*`` minimum at 10.2 ps and the
``scan_in[8]`` minimum at 51.5 ps, outside the rule.

One table, bounded in the top's layout
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Since r24 the partition's layout and both of its sign-off modes read the one
table, and the top's layout holds each partition pin to it
(``flow/ted_top/budget_bound.tcl``). Each pin gets the budget less the rule's
margin as an output delay at an input pin, or an input delay at an output
pin. The delay is referenced to the copy's clock pin and counts, like the
budget, from the partition's own mean insertion behind that pin, which the
routed partition's views give at SS and FF. It takes the place of the
model's check at the pin, which asks no more, since the partition meets its
budgets at its own sign-off. A maximum asks 15 ps beyond the budget and
leaves the rest of the rule's 30 ps to the top's repair after routing, which
keeps 20 ps of setup margin of its own. A minimum asks the rule's 15 ps, and
every hold repair keeps 10 ps more, which covers the few ps by which flat
timing reads these pins earlier than the layout does (up to 7 ps at
``ring_in_*``, run r31). ``scan_in[8]``'s minimum asks 2 ps instead of 15,
because flat timing in shift mode reads its hold about 16 ps later than the
top's functional layout constraints do, and with 15 ps it came out at 41.0
to 47.3 ps in four runs (r32 to r38).

Maximums hold from the clock tree on, for the repairs that follow it.
Placement and the tree builder see only the partition's own model, because
the tree builder spends skew on data paths. Against a bound counted from the
copy's clock pin it clocked two copies 25 ps earlier than their clock-latency
windows allow, to give the correlation paths room (run r23). Minimums hold
from routing on, where the wires are known (see the list below). Between the
tree and routing a minimum is set but asks nothing, in place of the model's
hold check.

One delay serves both corners, while the partition's insertion is about
40 ps longer at SS than at FF. An input's maximum therefore counts from the
SS insertion and its minimum from the FF one, so that each is exact at the
corner that binds it and looser at the other. An output's maximum, also from
the SS insertion, is 40 ps harder at FF, where the top's paths keep far more.
An output's minimum has no good choice. From the FF insertion it would ask
the top's paths at SS to hold data that changes 40 ps before the partition
can change it, which cost 4,000 hold buffers in run r23b, and from the SS
insertion it would not bound anything at FF. The correlation outputs'
minimum is therefore left to the partition's model, and flat timing measures
it.

The bound also leaves out the maximums of the scan inputs and of
``scan_en``, which layout cuts or bounds to 2 ns and sign-off times at the
shift period, and the pair outputs between copies (``ring_out_*`` and
``scan_out``), whose -100 ps the rule keeps as they are and whose inputs carry
the bound. The minimums of the scan inputs and of ``scan_en`` are the shift
rows, because hold does not follow the period and layout times the enable's
hold from its pin as the shift mode does.

Sixteen layouts of both levels, r24 to r39, went into the table
(``runs/r39_budget_bound.rst``). What they taught:

* Without the bound the top took what the partition's model left. On the
  same partition, a top laid out against the model alone took 476 ps of the
  coefficient budget (465 ps) and 351 ps of the core reset's (335 ps).
* The layout's hold repair by default also pads ends that meet its margin
  narrowly. Against the bound that put 1,500 to 3,500 hold buffers into the
  top and pushed the minimums 60 to 120 ps past their bound, far outside the
  rule's 40 ps. Mending only the ends that miss (a setting of the layout
  tool's, in ``tools/hooks/ted_top``) took the top from 2,538 to 668 hold
  buffers on the same partition (r30, r31).
* Hold repaired on placement's wire estimates came out 50 to 100 ps late
  once the wires were routed (r26), so the minimums hold from routing on.
* The top's share of a maximum also follows the partition's own layout: the
  coefficient routes, timed at placement against the partition's model,
  came out between 312 and 436 ps from one partition layout to the next, so
  that the budget was moved and the levels laid out again until one layout
  measured inside the rule (r39).

The bound of release 1.2.1
^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.2's top (r54) passed the bound above and missed six budgets in
flat timing (``runs/budget_causes_r39_r54.rst``). The bound counted each
copy from its clock pin's late arrival at FF and early arrival at SS, about
5 and 8 ps from the copy's mean, took the timer's common-path credit into
its minimums (17.5 ps on ``ring_in_*``), and held ``scan_en`` only to 2 ns.
In release 1.2.1 (``flow/ted_top/budget_bound.tcl``, run r66):

* Each copy is counted as flat timing counts it: the midpoint of the early
  and late arrival at its clock pin, read in the layout session, plus the
  partition's mean insertion from that pin. The bound is read again before
  every timing repair, with the parasitics of the moment.
* Minimums and the inputs' maximums are checked against the ideal clock, so
  that no common-path credit enters them. The outputs' maximums count from
  the copy's clock pin less half its spread, so that the FF check launches
  at FF's time.
* Maximums hold 31 ps inside the budget (the rule's 30, and 1 ps for the
  difference to flat timing). Minimums hold so that a repaired pin lands
  18 ps inside (the rule's 15, and 3 ps): a repair's own hold margin comes
  off the bound, and a repair's setup margin off the maximums, so that the
  ECO's 20 ps setup margin does not push the top's share past 60 ps.
* The pins fed straight from input ports (the bins and ``scan_en``) keep
  9 ps more at both ends, since this layout counts their input delay from
  the top's register nearest the top's mean and flat timing from the
  register nearest the mean over both levels (9.5 ps apart on ``bin_start``,
  run r65).
* ``scan_en`` reaches the partitions on a repeater chain of its own, built
  after the tree (``flow/ted_top/clock.tcl``), is bounded at SS to each
  copy's mean plus 360 ps, and its minimum is padded to the shift budget's
  window. The timing views' own ``scan_en`` checks, which count the
  partition's inner tree, are left to sign-off.
* Where the rule wants a latest arrival within 60 ps of a budget and the
  top's paths have over 100 ps of slack, the ECO gives the buffers in front
  of the pins RVT: ``bin_data`` and ``core_rst_n``. The coefficients, in
  RVT, came 12.9 ps inside their budget (r63), and keep their buffers.

The budget table runs on every layout of the release (``make
budget-table``), and its result stands with each run in
``runs/release_1.2.1_layout.rst``: twelve layouts and three stopped runs,
r55 to r66, of which r64 and r66 have all 42 budgets within the rule.

The budgets that r39 was laid out to and signed off with, against r22's:

.. list-table::
   :header-rows: 1

   * - Pins
     - Check
     - r22 budget
     - r22 flat
     - r22 margin
     - Budget now
     - r39 flat
     - r39 margin
   * - ``bin_data``
     - max
     - 380
     - 321.7
     - +58.3
     - 380
     - 331.8
     - +48.2
   * - ``bin_data``
     - min
     - -20
     - -3.2
     - +16.8
     - -25
     - -0.3
     - +24.7
   * - ``bin_valid``, ``bin_start``
     - max
     - 490
     - 456.1
     - +33.9
     - 500
     - 452.2
     - +47.8
   * - ``bin_valid``, ``bin_start``
     - min
     - 0
     - +21.7
     - +21.7
     - 30
     - +54.0
     - +24.0
   * - ``coef_*``
     - max
     - 500
     - 464.6
     - +35.4
     - 378
     - 329.0
     - +49.0
   * - ``coef_*``
     - min
     - 20
     - +30.2
     - +10.2
     - 25
     - +48.4
     - +23.4
   * - ``core_rst_n``
     - max
     - 330
     - 298.2
     - +31.8
     - 310
     - 271.4
     - +38.6
   * - ``core_rst_n``
     - min
     - 15
     - +32.8
     - +17.8
     - 62
     - +91.7
     - +29.7
   * - ``corr_*``
     - max
     - 280
     - 246.8
     - +33.2
     - 190
     - 150.7
     - +39.3
   * - ``corr_*``
     - min
     - -60
     - -21.0
     - +39.0
     - -55
     - -35.8
     - +19.2
   * - ``ring_in_*``
     - min
     - 80
     - +96.5
     - +16.5
     - 141
     - +158.4
     - +17.4
   * - ``ring_rst_n``
     - min
     - 25
     - +56.0
     - +31.0
     - 98
     - +123.8
     - +25.8
   * - ``scan_in``, chains 0 to 7
     - min (``shift``)
     - 85
     - +114.3
     - +29.3
     - 168
     - +196.1
     - +28.1
   * - ``scan_in[8]``
     - min (``shift``)
     - 85
     - +136.5
     - +51.5
     - 182
     - +212.9
     - +30.9
   * - ``scan_en``
     - max (``shift``)
     - 4120
     - 3859.5
     - +260.5
     - 4120
     - 3995.5
     - +124.5
   * - ``scan_en``
     - min (``shift``)
     - 80
     - +97.9
     - +17.9
     - 80
     - +113.4
     - +33.4

Every budget of r39 lies within the rule, the least margin being 17.4 ps
(``ring_in_*`` minimum), and ``make budget-table`` on that layout passes: the
table needs no rebuild. The check runs inside ``make signoff`` and fails on
a budget outside the rule, or on a difference between the table and the
sign-off configuration; it is shown failing on a configuration whose
coefficient minimum asks 80 ps (``make budget-table-rule-bad``). The
partition's minimums on the ring and scan inputs rose by 60 to 90 ps, which
the top now holds: its hold buffers on paths into the partitions went from 7
at r22 to 169, and the partition's from its inputs from 503 to 620 a copy,
with fewer inside.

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
     - 85 to 135
     - 110 to 165
     - 225 to 295
     - 105 and 300
   * - ``core_clk``
     - FF
     - 55 to 95
     - 65 to 105
     - 140 to 190
     - 80 and 200
   * - ``ring_clk``
     - SS
     - 175 to 240
     - 58 to 100
     - 270 to 330
     - 107 and 340
   * - ``ring_clk``
     - FF
     - 120 to 185
     - 35 to 68
     - 180 to 240
     - 98 and 253

All figures are in ps. The last column is the worst case of the windows put
together: the latest of pin plus partition and top against the earliest of
the same. It stays at least 13 ps inside the 120 ps skew at every corner.
Each top window's lower end lies above the sum of the pin's and the
partition's lower ends, so it does not set the sum.

The windows hold the arrivals of runs r20 and r21 with room on each side. In
r20 the six partition clock pins saw ``core_clk`` at 96 to 115 ps at SS and the
partition's tree added 133 to 152 ps, so that partition registers clocked at
229 to 267 ps and the top's own at 262 to 282 ps. In r21, with the rebuilt port
budgets, the partition's tree came out 13 ps shorter for ``core_clk`` and
20 ps shorter for ``ring_clk``, and the top delivered ``ring_clk`` to partition
5 30 ps later. A first set of windows, drawn 20 ps around r20 alone, missed 22
of its 52 items on r21, so each window is now wide enough for a run-to-run
change of that size, and the check still bounds the sum. Laying the top out
again with its coefficient inputs held longer moved the top's ``ring_clk``
flops 14 ps later once more, and run r22 (the frozen netlist again) 10 ps
earlier than r20, which the ``ring_clk`` windows at SS now allow for on both
sides. Their sum is 107 ps, the closest of the four to the 120 ps limit. Runs r26
to r38, with the bound of the partition's budgets in the top's layout,
brought the top's own flops up to 15 ps earlier at SS (``core_clk``) and
7 ps later at FF (``ring_clk``) than their windows, and three partition
clock pins up to 5 ps outside theirs, from one layout to the next. The top
windows were widened downwards at ``core_clk`` and upwards at ``ring_clk``
FF, which leaves the sums as they were, and the pin windows of ``core_clk``
by 5 ps at the top and of ``ring_clk`` at FF by 5 ps at the bottom, which
adds 5 ps to three sums, now 105, 80 and 98 ps. ``ring_clk`` at SS, at
107 ps, stays the closest to the 120 ps limit. Run r39 meets all 52
windows. The plan had allowed
300 ps to the pins and 250 ps inside, but a tree of BUFx12 cells on M5 needs
far less, and a shorter tree costs less OCV on the paths between the levels.
``ring_clk`` arrives later because its tree runs along the north strip from the
south-centre pin, and its paths to and from the partitions are timed at 8 ns.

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
is never captured. The ``shift`` mode times the same paths. The same argument
covers the top's false paths to ``scan_out`` and through the partitions'
``scan_out`` pins: each of those pins is driven by a chain's lockup latch and
reaches only the scan output port or the scan data pin of the next chain's
first flop, so with ``scan_en`` at 0 no flop captures it. The scan shift
simulation (``make check-scan-shift``) shows the other half, that with
``scan_en`` at 1 each chain shifts through these pins, which ``shift`` times.

The crossing bounds start at registers alone. A port that reaches both
domains, such as ``scan_en`` in ``shift``, is timed against ``core_clk``, and
its paths into ``ring_clk`` registers are timed as ordinary paths, since both
shift clocks come from the tester. Macros are left out of the launching
registers because the partition's timing model carries the pins of both
clocks on one cell, and a bound from it would also cut the hold check of its
``ring_clk`` outputs and bound its ``corr_*`` paths.
