Runs r23 to r39: one table of partition budgets, bounded in the top's layout
============================================================================

Release 1.0 (run r22) laid the partition out to the first rebuilt budgets,
signed it off against the third, and laid the top out against the
partition's timing model alone. These runs put the partition's layout and
both sign-off modes on one table (``constraints/ted_partition_budgets.sdc``),
hold the top's layout to that table at every partition pin
(``flow/ted_top/budget_bound.tcl``), and move the table until flat timing
of one layout measures every budget within the rule of *Port budgets and
constraints*. The RTL, the netlist and the outline are those of release 1.0.

Every run rebuilt both levels with ``make route routed-views THREADS=8``
from the files of its row, on the machine of this session, where a layout
of both levels takes about 4 minutes and the flat measurement
(``make budget-table``) about 3.5. The flow is repeatable: the tree of
release 1.0 rebuilt here gave r22's flow figures to the tenth of a ps and
its 974 hold buffers at the top. Runs r23 to r23c, and a top laid out
without the bound, were made on a machine whose build was lost with it;
their figures are those noted when they ran.

Figures: flow slack at the end of the routing stage (setup at SS, hold at
FF, including the bound's own checks at the partition pins), the top's
hold buffers and SLVT share from the own checks, the budgets outside the
rule from ``make budget-table``, and the clock-latency windows missed
(``make check-clock-latency``, with the windows of the final commit from
r39 on, the earlier ones before).

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Partition setup / hold
     - Top setup / hold
     - Top hold buffers
     - Top SLVT
     - Outside the rule
     - Windows missed
     - Decided
   * - r23
     - one table; bound before and after the tree, margins 30 / 15 ps
     -
     - -11.3 / -
     - 6,901
     -
     -
     -
     - bound before the tree skews copies' clock pins by 25 ps; after the tree only
   * - r23b
     - bound after the tree; correlation outputs' minimum from FF insertion
     -
     -
     - 6,326
     -
     -
     -
     - an output's minimum cannot be held at both corners; left to the model
   * - r23c
     - no bound on output minimums
     -
     - +0.5 / -
     - 2,290
     -
     - 16 of 42
     -
     - top overshoots the bound, mostly on minimums
   * - (none)
     - top without the bound, same partition
     -
     -
     - 1,554
     -
     -
     -
     - the top's own share, the starting point for r24
   * - r24
     - budgets from that share
     - +3.1 / +10.3
     - +1.9 / +12.1
     - 2,967
     - 19.8%
     - 17 of 42
     - 5 of 52
     - minimums 60 to 80 ps past their bound
   * - r25
     - budgets moved to r24's figures
     - +13.0 / +10.6
     - -21.3 / +10.3
     - 3,480
     - 26.5%
     - 8 of 42
     -
     - the bound's hold repair pads pins 100 ps and more
   * - r26
     - budgets from a top without the bound; minimum asks 5 ps
     - +7.6 / +10.3
     - +4.3 / +10.6
     - 1,629
     - 20.4%
     - 16 of 42
     - 8 of 52
     - hold repaired on placement's wires comes out late
   * - r27
     - minimums from routing on
     - as r26
     - +13.7 / +11.6
     - 1,994
     -
     - 14 of 42
     - 8 of 52
     - the top's minimums are its own, 60 to 80 ps past the budgets
   * - r28
     - minimum after the tree asks nothing
     - as r26
     - +13.4 / +11.7
     - 2,061
     -
     - 13 of 42
     - 9 of 52
     - as r27
   * - r29
     - budgets moved to r28's figures
     - +10.2 / +10.7
     - +9.8 / +10.9
     - 2,928
     - 39.6%
     - 11 of 42
     - 0 of 52
     - padding by hold repair again; SLVT over 35%
   * - r30
     - minimum asks the budget itself, maximum 15 ps
     - +15.8 / +10.3
     - +0.7 / +11.7
     - 2,538
     - 20.1%
     - 13 of 42
     - 0 of 52
     - padding on pins whose bound is far from binding
   * - r31
     - hold repair mends only ends that miss its margin
     - as r30
     - +0.1 / +10.2
     - 668
     - 21.6%
     - 15 of 42
     - 0 of 52
     - minimums land on their bound; the bound must ask the rule's 15 ps
   * - r32
     - minimum asks 15 ps
     - +10.1 / +10.5
     - +6.8 / +10.1
     - 876
     - 34.1%
     - 2 of 42
     - 2 of 52
     - the scheme of the final commit
   * - r33
     - maximum asks the budget itself before routing
     - as r32
     - +6.0 / +10.1
     - 891
     - 30.9%
     - 3 of 42
     - 2 of 52
     - no gain; dropped
   * - r34
     - coefficient maximum 395 ps
     - +6.4 / +10.1
     - -0.4 / +2.5
     - 946
     - 30.3%
     - 4 of 42
     - 2 of 52
     - the coefficient share follows the partition's layout
   * - r35
     - ``scan_in[8]`` left to the model
     - +12.8 / +10.0
     - +0.5 / -1.7
     - 1,027
     - 34.7%
     - 5 of 42
     - 2 of 52
     - the model then holds it at its own figure; dropped
   * - r36
     - ``bin_data`` minimum -40 ps
     - +11.3 / +10.1
     - +5.0 / +7.8
     - 1,388
     - 23.4%
     - 11 of 42
     - 3 of 52
     - the top's tree came out 90 ps skewed; dropped
   * - r37
     - r32's scheme, coefficient maximum 411 ps
     - +14.7 / +9.9
     - +1.8 / +10.3
     - 1,481
     - 22.2%
     - 3 of 42
     - 0 of 52
     -
   * - r38
     - coefficient maximum 378 ps, ``bin_data`` 380 ps
     - +15.5 / +10.9
     - +5.7 / +10.1
     - 922
     - 27.6%
     - 1 of 42
     - 2 of 52
     - only ``scan_in[8]``'s minimum out, at 41.0 ps
   * - r39
     - ``scan_in[8]``'s bound asks 2 ps; clock windows
     - +15.5 / +10.9
     - +5.4 / +10.2
     - 922
     - 27.6%
     - 0 of 42
     - 0 of 52
     - final layout of release 1.0.1

What the runs showed
--------------------

*The top's own share.* Laid out against the partition's model alone, the
top took 476 ps of a 465 ps coefficient budget and 351 ps of a 335 ps core
reset budget on the partition of r25: the model asks for what the partition
leaves, not for the budget. The bound replaces the model's check at each
pin with the budget, counted from the copy's own mean register arrival.

*Where the bound may act.* Applied before the tree, the tree builder spent
skew on it and delivered two copies' clocks 25 ps early (r23). Hold repaired
against it on placement's wire estimates came out 50 to 100 ps late once
routed (r26). The final bound holds maximums from the tree on and minimums
from routing on. An output's minimum cannot be held with one delay at both
corners, since the partition's insertion differs by 40 ps between them; held
from the FF insertion it cost 4,000 hold buffers (r23b), so the correlation
outputs' minimum stays with the model and flat timing measures it.

*Hold repair's padding.* By default the layout tool's hold repair also pads
ends that meet its margin narrowly. With 2,784 bounded partition pins that
put 1,500 to 3,500 buffers into the top, up to 16 on one ring path that
ended 110 ps past its bound, and pushed the ring and scan minimums 60 to
120 ps past the rule's 40 ps (r24 to r30). With only the ends that miss
mended (r31), the top needed 668 buffers and the minimums landed on their
bound, so the bound was given the rule's 15 ps (r32).

*What a bound cannot hold.* A maximum that the top meets with room to spare
keeps that room, and the coefficient routes, timed at placement against the
partition's model, came out anywhere between 312 and 436 ps from one
partition layout to the next, with budgets from 372 to 465 ps. The budget
was moved until one layout measured within the rule. ``scan_in[8]``'s hold
is read by flat timing in shift mode about 16 ps later than by the top's
functional layout constraints, so its bound asks 2 ps (r39).

Run r39
-------

Both levels from the tree of commit 7c26806, release 1.0.1. The flat measurement
(``doc/budgets_measured.rst``) puts every budget within the rule, the least
margin 17.4 ps (``ring_in_*`` minimum) and the most 49.0 ps on a maximum
(``coef_*``). The own checks on the routed levels: hold buffers 4.51% of the
partition's cell area and 1.82% of the top's (r22: 5.19% and 1.97%), SLVT
cells 15.97% and 27.62% (13.8% and 29.6%), clock skew 44.3 ps at
``core_clk`` and 36.4 ps at ``ring_clk``, all 52 clock-latency windows met.
The top's flow setup slack at the end of routing is +5.4 ps, against r22's
+19.3 ps: its worst ends are now the bound's own checks at the partition
pins of ``bin_start`` and ``bin_data``, which sign-off does not time. The
partition's is +15.5 ps, against r22's +10.5 ps.

Sign-off of r39, its pictures and the ten worst setup and hold paths of
each level are in ``release_1.0.1.rst``, ``r39_ted_partition.png``,
``r39_ted_top.png``, ``r39_worst_paths_ted_partition.rst`` and
``r39_worst_paths_ted_top.rst``.
