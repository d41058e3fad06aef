Release 1.2: the top laid out to its floorplan
==============================================

Each run below lays out the top again from its floorplan (synthesis of the
folded RTL, which is byte-equal to release 1.1's ECO synthesis, then
floorplan, placement, clock tree and routing), on the partition of release
1.0.1 (run r39), whose netlist, layout and views make rebuilds byte-equal
and does not lay out again. Runs r40 to r53 were made on working trees
between commits 97e6d58 and a36b9d5 with 7 or 8 threads, and were judged by
the layout tool's own timing at SS after each stage, by the global router's
overflow and by the detailed router's violations. Run r54 is commit a36b9d5
at 8 threads, the layout of release 1.2. Slack is in ps, at SS, at the
stage named.

What the layout has to do
-------------------------

In the placed top of release 1.0.1 the placer drew the result path down the
channel between partitions 1 and 2 and into the south strip (the region
table of 1.0.1 is in ``runs/regions_release_1.0.1.rst``). Release 1.2 holds
each unit of the top to a region of its own (``flow/ted_top/regions.txt``),
with its cells found from the synthesized netlist (``scripts/top_units.py``),
and keeps every logic cell out of the channels between partitions.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Result
     - Decision
   * - r40
     - exclusive fences; the combiner one region of three boxes (over
       partitions 0 and 1, over 4 and 5, and a band under the centre)
     - placed -6.7; after the tree -144.4 at the combiner's input registers:
       partition 0's registers stood 270 um east, in the east box
     - split the combiner by pair of partitions
   * - r41
     - combiner in three regions
     - placed -75.8; repair buffers between fenced cells stood down the
       channels (normalizer to determinant through x = 226, y = 63)
     - bring the repairs' buffers back to the strip
   * - r42
     - new cells moved to their loads' centre before legalization
     - placed -281.8 into the final sums: repeater chains collapsed onto
       their last load
     - move them up only
   * - r43
     - new cells lifted to their loads' mean height
     - placed -555.8; repair stalled at -1,448 with the fences crowded
     - inclusive regions
   * - r44
     - inclusive regions
     - placed +11.9, all unit cells in their regions; after the tree
       -69.0 at the partitions' reset pins; the global router overflowed by
       25,802 tracks at the channels' mouths (the repairs keep their buffers
       out of every region, and 1,655 nets crowded the centre channel)
     - regions for global placement only; reset copies get regions
   * - r45
     - inclusive regions, buffers lifted into the north strip
     - placed -118.1
     - as r44's decision
   * - r46
     - regions guide global placement and then leave the database; every
       legalization moves stray unit cells into their regions and logic out
       of the channels, the last few into free places; reset copies at the
       foot of each partition's channel
     - placed +0.4 and after the tree +1.2, every unit cell in its region;
       global route 54 tracks over; 958 router violations at x = 180 to
       220 um over the determinant (55% of its region)
     - lower the density of the units over partition 2
   * - r47
     - determinant and phase at 41%, normalizer above partitions 0 and 1
     - after the tree +2.1; global route failed (54 tracks over at x = 106
       um: the sums went west to the normalizer and back east)
     - put the normalizer where the sums arrive
   * - r48
     - r47 with a band of 27 rows
     - after the tree -2.9; global route failed as r47
     - as r47's decision
   * - r49
     - normalizer over the centre (x = 185 to 222 um), determinant west
     - after the tree -0.7; 1,654 router violations at x = 208 to 222 um
     - the normalizer's shift selects and many-input cells need room
   * - r50
     - r49 with a band of 27 rows
     - after the tree -5.4; 1,699 router violations at the same place
     - spread every unit over the whole strip
   * - r51
     - combiner in a band of 28 rows along the whole strip, the four units
       above it at 33% to 49%, the strip's east end free
     - placed +19.1, after the tree -1.5; 68 router violations at x = 200
       to 220 um in the normalizer (39%)
     - wider normalizer
   * - r52
     - r51 with a band of 24 rows
     - global route failed (normalizer at x = 207 um)
     - as r51's decision
   * - r53
     - r51 with the normalizer from x = 150 um (27%), the determinant to
       x = 150 um (43%)
     - routed with no router violation; flow setup +1.7, hold +21.9 (SS) and
       +10.2 (FF)
     - keep; build it at 8 threads (r54)
   * - r54
     - commit a36b9d5 at 8 threads
     - the same layout as r53 (its routed DEF is byte-equal); sign-off
       setup +9.8, hold +8.8 (FF), wire 352,108 um
     - release 1.2

The causes, in short. The layout tool's repairs and tree builder keep every
cell they add out of the regions in the database, and its legalizer keeps
every cell that is not a member out of them too, whether the region is
exclusive or inclusive (tried on r46's placement: 10,385 other cells stood
in regions before one legalization and 4,202 after, moved 6.4 um on
average). With the north strip all regions, the buffers between its cells
went to the channels' mouths (r41 to r45). The regions therefore guide
global placement only, and the flow itself holds the units to them at every
later legalization (``flow/ted_top/setup.tcl``). Once placement was right,
routing decided the rest: the normalizer (a barrel shifter of many-input
multiplexers under wide selects) and the determinant did not route above
about 50% of their region's area over the pin field of partition 2 (r46,
r49 to r52), and the normalizer had to stand where the sums arrive, or the
sums crossed the strip twice (r47, r48).

The tcorr_* registers
---------------------

The plan leaves open whether the ``tcorr_*`` registers stand with the loop
filter in the north strip or beside the pins in the south strip. Placed
timing at SS of r54 (ideal clocks, placement's wire estimates), from
``report_checks`` on ``build/ted_top/place.odb``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Slack
     - Worst path
   * - core copies of the gains, enable and PRESET to the integrator
     - +36.0
     - ``u_ring_node.config_core[24]`` (233.6, 149.6) to
       ``u_loop_filter.integrator[12]`` (221.5, 148.8)
   * - integrator and proportional registers to the tcorr_* registers
     - +21.5
     - ``u_loop_filter.proportional[0]`` to ``u_loop_filter.tcorr_data[0]``
   * - tcorr_* registers to the tcorr_* pins (about 146 um)
     - +43.0
     - ``u_loop_filter.tcorr_data[4]`` to ``tcorr_data[4]``
   * - integrator to the snapshot
     - +392.3
     - ``u_loop_filter.integrator[21]`` to ``u_ring_node.snapshot_holding[29]``

The stage into the ``tcorr_*`` registers (sum, saturation and forced-zero
select) keeps only 21.5 ps, so it cannot also carry the 146 um to the south
strip, which costs about 100 ps at SS with repeaters. The registers
therefore stand with the loop filter, on the loop filter's clock branch, and
drive the wire to the pins within the output budget with 43.0 ps to spare.
Both ends of the integrator-to-``tcorr_*`` stage share one branch, so the
stage loses no OCV to a split near the root.

Signed off, in the fresh clone of commit 25200da (``runs/release_1.2.rst``),
the stage into the ``tcorr_*`` registers keeps +88.6 ps at SS
(``u_loop_filter.proportional[0]`` to ``tcorr_data[4]``) and the registers
to the pins +57.8 ps (``tcorr_data[11]``). The clock table puts the
``tcorr_*`` registers at 261.8 to 265.4 ps and the integrator at 261.5 to
262.1 ps at SS, inside the window of the top's 1,585 port registers (252.2
to 269.7 ps).

Before and after
----------------

Release 1.1 is ECO run e21 on the top of release 1.0.1 (run r39);
release 1.2 is run r54. Every figure is from the whole sign-off runs and own
checks of ``make signoff`` in a fresh clone (``runs/release_1.1.rst`` and
``runs/release_1.2.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Target of 1.2
     - 1.1 (e21)
     - 1.2 (r54)
   * - Unit cells outside their region, placed top
     - 0
     - (1.0.1: 13,335 of 16,393)
     - 0 of 16,826
   * - Logic cells in the channels
     - 0
     - (1.0.1: 6,134 of 9,724)
     - 0 (272 buffers and inverters, routed)
   * - Setup at SS, top, sign-off
     - +11.1 ps
     - +8.3 ps
     - +9.8 ps (open)
   * - Hold, worst corner, top, sign-off
     - +8.5 ps
     - +7.7 ps
     - +8.8 ps (FF)
   * - Flat timing, worst setup / hold
     - +8.2 / +10.3 ps
     - +2.1 / +9.2 ps
     - +5.7 / +10.1 ps (open)
   * - Partition budgets within the rule
     - 42 of 42
     - 42 of 42
     - 36 of 42 (open)
   * - Core clock skew / insertion, both levels
     - 120 / 640 ps
     - 53.7 / 287.0 ps
     - 25.5 / 277.7 ps
   * - Wire, top
     - at most 328,680 um
     - 328,680 um
     - 352,108 um (open)
   * - Power at TT, six partitions included
     - at most 322.3 mW
     - 322.3 mW
     - 321.8 mW
   * - Standard-cell area / cells of the top
     -
     - 3,874.1 um2
     - 3,944.8 um2, 27,534 cells
   * - Hold buffers / SLVT cells, top
     - under 7% / at most 35%
     -
     - 3.27% / 22.46%
   * - IR drop, top and both levels
     - 2% / 3%
     - 2.277% together
     - 1.67% / 2.269%
   * - Loop latency / correction interval
     - 37 / 12 cycles
     - 37 / 12
     - 37 / 12

The worst setup and hold endpoints of r54 with their class are in
``runs/r54_worst_paths_ted_top.rst``: setup inside the combiner's pair sum
(+9.8 ps) and the determinant's products (+14.3 ps), hold on scan shift
inputs (+8.8 ps at FF). The region tables are in
``runs/regions_release_1.0.1.rst`` and ``runs/regions_release_1.2.rst``,
the pictures in ``runs/r39_ted_top_regions.png`` (release 1.0.1's placement
with release 1.2's regions drawn), ``runs/r54_ted_top_regions.png`` and
``runs/r54_ted_top.png``.

What is left: the top's setup, flat timing's setup and hold, the wire and
six partition budgets miss their targets (``signoff/pending``). No layout
after r53 aimed at them. The budgets moved with the top's new layout: the
measured share of ``bin_data`` rose from 331.8 to 355.6 ps and that of
``bin_valid``/``bin_start`` from 452.2 to 471.6 ps, ``ring_in_*``'s hold
margin fell from 17.4 to 14.2 ps and ``scan_en``'s shift hold margin rose to
150.2 ps; the cause was not traced.
