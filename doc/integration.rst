Chip integration notes
======================

``ted_top`` is the band-edge timing-error detector of one carrier. It takes the
band-edge bins of every 2,048-point block from the dispersion equalizer, which
abuts its south edge, and the Jones coefficients from the MIMO equalizer, and it
sends one timing correction per block to the interpolator. All three buses sit
on the south edge. The register ring, both resets and the scan ports sit on the
west edge. Inside are six copies of the hardened partition ``ted_partition`` in
a row along the south edge and the top's own logic in a thin strip below them
and a wider one above. The chip sees one hard block with one supply pair, two
clocks and 932 signal pins.

We wrote these notes so that the block can be placed, wired, clocked, powered
and tested from its views alone. *Interfaces of the timing-error detector*
specifies its ports, registers and protocols in full, and we cite it by
section.

The figures of the partition below are of layout run r39, release 1.0.1,
built from the tree of commit 7c26806 with the RTL of commit 54805b9 (as in
release 1.0, run r22). r39 is the last of sixteen layouts that moved the
partition's port budgets until the top, now held to them in its own layout,
measured within their rule (run record *Runs r23 to r39*). The figures of the
top are of layout run r68, the top of release 1.3 (next sections). The Run
column names the run and the source: its sign-off reports
(``build/signoff/LEVEL/report.json``), its own checks (*Own checks*), or its
views and models, and "constraints" for a setting that no run measures.

For r39, ``make signoff`` rebuilt both levels in a fresh clone of that commit,
and both whole sign-off runs gave SIGNOFF PASS, with every own check passing,
both timing-model checks among them. Both release runs (``make release``) in
the same clone gave SIGNOFF PASS with the release bars.

Release 1.3
-----------

Release 1.3 gives the top's ``core_clk`` pin a free M5 track on either side.
In earlier releases it stood between ``coef_data[14]`` and ``coef_data[15]``,
48 nm from each centre to centre. ``core_clk`` moves one track east, to
x = 230.700 um, and ``coef_data[15]`` to ``coef_data[95]`` two tracks east, so
the bus keeps its order and pitch. No other pin moves, and the outline,
layers and budgets are unchanged (section "Pins"). The chip must take the new
LEF and pin table from ``views/``.

The layout is release 1.2.1's (run r66), with the 82 pins moved and their
nets routed again by an ECO on the routed top (layout run r68). Its netlist
is byte-equal to r66's, and its timing, budget table, power, IR drop and
clock figures equal r66's within 0.1 ps or the reports' last digit. The top's
timing models change only in the ``core_clk`` pin's capacitance (2.50 fF at
SS, from 2.51 fF) and in the last digits of some tables. ``make signoff`` on
r68 exits 0: both whole sign-off runs give SIGNOFF PASS and every own check
passes (the run record *Release 1.3* gives the fresh clone's runs).

Release 1.2.1
-------------

Release 1.2.1 keeps release 1.2's function, outline, pins, placement and
partition, and lays out the top's clock tree, routing and ECO again (layout
run r66) so that flat timing measures every one of the partition's 42 port
budgets within the rule of *Port budgets and constraints*; in r54 six lay
outside. What the chip wires to does not change. The top's timing models and
constraints by mode in ``views/`` are r66's; its LEF, pin table and scan
table are unchanged from release 1.2. ``make signoff`` on r66 exits 0: both
whole sign-off runs give SIGNOFF PASS and every own check passes, the budget
table included (the run record *Release 1.2.1* gives the fresh clone's runs).

Against release 1.2, r66's top has more setup slack at SS (+18.4 ps, from
+9.8 ps) and about the same hold slack at FF (+8.6 ps, from +8.8 ps); flat
timing has +13.6 ps of setup and +10.3 ps of hold (from +5.7 and +10.1 ps).
The core clock's skew over both levels is 35.5 ps (from 25.5 ps), inside the
120 ps and every clock-latency window. The top's routed wire stays at
352,086 um, over release 1.1's 328,680 um, and is listed as open in
``signoff/pending``. For the chip, the partitions' ``scan_en`` now comes
from a repeater chain of its own that leaves the top's ``scan_en`` tree at
the port, and some of the combiner's registers are clocked through one
buffer more (useful skew inside the top); neither changes a port's budget.

Release 1.2
-----------

Release 1.2 holds the integrator preset (register ``PRESET``, *Interfaces of
the timing-error detector*, section "Loop enable and preset") in its sources,
and lays the top out again to the placement of the plan (*Band-edge
timing-error detector: specification and plan*, section "Top placement").
What the chip wires to does not change. The outline, the partitions'
places and every pin's layer, position and order are those of releases 1.0.1
and 1.1, since the floorplan places each pin from the released pin table, and
the partition keeps its layout and views of release 1.0.1. The top's own
placement, its clock tree and its scan chains change, and with them the top's
timing model, power and chain lengths.

In release 1.2 the top's views in ``views/`` were those of layout run r54.
Its timing models, constraints by mode and scan description
come from the new layout, with the preset's flops. The LEF and the pin table
are unchanged from release 1.1. The partition's views are still r39's.

``make signoff`` built release 1.2 from the tree of commit 25200da in a
fresh clone with an empty build folder, the partition again as r39's layout.
Both whole sign-off runs gave SIGNOFF PASS, and every own check passed but the
budget table. In r54 six of the partition's 42 port budgets lie outside the
rule of *Port budgets and constraints*: the maximum of ``bin_data`` in both
modes and of ``bin_valid`` and ``bin_start``, the minimum of ``ring_in_*`` in
both modes, and the minimum of ``scan_en`` in shift. The top's new layout
moved its share of these pins. They are listed with their margins in
*Partition budgets against flat timing*, section "Port budgets", and as open
in ``signoff/pending``, and make exits with an error on them. The release
runs (``make release``) and the hand-off (``make handoff``) of r54 are in
the run record *Release 1.2*. Release 1.2.1 closes these budgets.

Against release 1.0.1, r54's top has less setup slack at SS (+9.8 ps, from
+11.1 ps) and more hold slack at FF (+8.8 ps, from +8.5 ps). Flat timing has
less of both (+5.7 ps of setup, from +8.2 ps, and +10.1 ps of hold, from
+10.3 ps), and the routed wire of the top, 352,108 um, is more than release
1.1's 328,680 um. Every slack stays positive; release 1.2.1 wins back the
slacks, and the wire stays open. Release 1.1
(layout run e21, the preset put into r39's routed top) has its figures in its
run records (``runs/release_1.1.rst``, ``runs/release_1.1_eco.rst``).

Inside the top, the combiner stands in a band along the partitions' north
edge with the determinant, normalizer, loop filter and phase above it, the
``tcorr_*`` registers with the loop filter above the centre channel, and
only buffers, inverters, clock cells and hold buffers in the channels between
partitions (*Band-edge
timing-error detector: specification and plan*, section "Top placement").
None of this changes what the chip sees at the outline.

Views
-----

``make handoff-views`` writes the text views of both levels into
``build/handoff/`` from the routed databases, and ``make views`` copies them
into ``views/``. In the sign-off runs of r39, r54, r66 and r68 the committed views
equalled the built ones (each level's ``rebuilt`` check). ``make handoff`` adds the GDS, DEF,
netlists, sign-off's SPEF, the power feed table and a manifest with each
file's checksum; the run record of release 1.0.1 gives the checksums of r39's.

===============================  =========================================================
View                             Path
===============================  =========================================================
Abstract                         ``views/ted_top.lef``
Timing models (SS, TT, FF)       ``views/ted_top_ss.lib``, ``views/ted_top_tt.lib``,
                                 ``views/ted_top_ff.lib``
Constraints by mode              ``views/ted_top_func.sdc``, ``views/ted_top_shift.sdc``
Pin table                        ``views/ted_top_pins.txt``
Scan description                 ``views/ted_top_scan.txt``, with every flop in order in
                                 ``build/handoff/ted_top/ted_top_scan_order.txt``
Partition                        ``views/ted_partition.lef``,
                                 ``views/ted_partition_ss.lib`` (also ``_tt``, ``_ff``),
                                 ``views/ted_partition_func.sdc``,
                                 ``views/ted_partition_shift.sdc``
Power feeds                      ``build/handoff/ted_top/ted_top_power.txt``
GDS, DEF, netlists, SPEF         ``build/handoff/ted_top/``, and the partition's in
                                 ``build/handoff/ted_partition/``
===============================  =========================================================

Outline, keep-outs and layers
-----------------------------

The block is a rectangle with its origin at the south-west corner. The views,
the bump positions and the IR analysis all assume that it is placed R0, so any
other orientation needs the bump positions mapped and the IR analysis run
again. The core is inset 1.08 um on every side, and that margin holds no cell.
The abstract obstructs every metal layer from M1 to M9, and the threshold
voltage implant layers, over the whole outline. The chip can therefore neither
place a cell inside the block nor route across it, and it reaches the block
only at its signal pins and at the M9 supply straps. The block asks for no
halo outside its outline.

==============================  =============================================  ============
Item                            Value                                          Run
==============================  =============================================  ============
Outline                         461.328 x 154.170 um (71,122.9 um2)            r39 LEF
Core                            459.162 x 152.010 um                           r68 sign-off
Partition outline               62.208 x 125.820 um, six copies, all R0        r39 sign-off
Partition origins               x = 14.064 + 74.208 k um (k = 0 to 5),         r39 DEF
                                y = 8.128 um
SRAMs                           18 (three ``fakeregfile_32x46`` a partition)   r39 DEF
==============================  =============================================  ============

The router takes signals on M2 to M6 in the partitions and M2 to M7 at the top,
and clock nets on M4 and above. M1 carries only the cells' own pins and the
supply rails, and M8 and M9 only the top's supply grid. Sign-off's wire lengths show
exactly this use: no signal wire on M1, M8 or M9 at either level, none on M7
in the partition (r39), and 12,297 um on M7 at the top (r68), which reaches
the partitions' M6 pins from there.

Pins
----

Every signal pin stands on the outline, 84 nm deep, on M5 at the south edge and
on M4 at the west edge. The north and east edges have none. South pins are
spaced 0.096 um or more, every second M5 track, so each has a free track on
either side. Each partition's 128 bin bits enter right below that partition in
bit order, and the narrow core buses are grouped at the centre around
``core_clk``, which stands 36 nm east of the exact centre (230.664 um) on its
track, 96 nm from ``coef_data[14]`` and ``coef_data[15]``, its neighbours.
``views/ted_top_pins.txt`` lists every pin with its location and its budget in
both modes. Every layout of the top places the pins of that table, so laying
it out again does not move them. The floorplan check's ``pins/release`` holds
every pin to the table's layer and centre within 1 nm, and
``pins/clock_spacing`` keeps every pin two tracks or more from the clock pins;
on r68 all 932 pins pass both (*Own checks*, section "Floorplan check").

========  =====  ==============================================  =====  ====================================
Edge      Layer  Pins                                            Count  Position (um, r68 pin table)
========  =====  ==============================================  =====  ====================================
south     M5     ``bin_data[128p+127:128p]``, partition *p*      768    x = 46.860 to 59.052, plus 74.208 p
south     M5     ``tcorr_data``, ``tcorr_valid``                 17     x = 218.700 to 220.140, 220.332
south     M5     ``coef_valid``, ``coef_group``                  7      x = 220.236, 221.004 to 223.212
south     M5     ``bin_valid``, ``bin_start``                    2      x = 229.068, 229.164
south     M5     ``coef_data``                                   96     x = 229.260 to 230.604, 230.796 to 238.476
south     M5     ``core_clk``                                    1      x = 230.700
west      M4     ``test_mode``                                   1      y = 27.948
west      M4     ``ring_in_data``, ``ring_in_frame``             9      y = 31.116 to 32.460, 34.284
west      M4     ``scan_en``                                     1      y = 32.556
west      M4     ``ring_rst_n``, ``core_rst_n``                  2      y = 35.052, 35.148
west      M4     ``ring_clk``                                    1      y = 50.316
west      M4     ``ring_out_data``, ``ring_out_frame``           9      y = 54.636 to 56.172, 55.212
west      M4     ``scan_in[8:0]``                                9      y = 62.988 to 63.756
west      M4     ``scan_out[8:0]``                               9      y = 63.852 to 64.620
========  =====  ==============================================  =====  ====================================

Clocks
------

``core_clk``
^^^^^^^^^^^^

The block constrains ``core_clk`` as an ideal clock at its pin with no source
latency, driven by a ``BUFx4_ASAP7_75t_L`` whose own input switches in 0 ps.
Into the pin's 2.50 fF that gives about 16 ps of transition at SS, by the kit's
SS table for that cell. The constraints carry 20 ps of setup and 8 ps of hold
uncertainty on every path, and the jitter of the chip's clock must fit within
them.

==============================================  ==================================================  ===============
Item                                            Value                                               Run
==============================================  ==================================================  ===============
Period                                          677.97 ps (1.475 GHz) at SS, 0.63 V, 100 C          constraints
Pin capacitance                                 2.50 fF SS, 2.69 fF TT, 2.99 fF FF                  r68 models
Mean arrival at the top's registers             247.3 ps SS, 192.5 ps TT, 163.6 ps FF               r68 sign-off
Top's port registers, off that mean             at most 7.1 ps at SS (limit 33.9 ps)                r68 sign-off
Flops and SRAM clock pins, both levels          253.2 to 288.7 ps at SS, skew 35.5 ps               r68 clock table
Arrival at the partitions' clock pins           126.5 to 128.9 ps at SS                             r68 clock table
Clock tree path of the model, 20 ps at the pin  228.9 ps min, 275.0 ps max (rise, SS)               r68 SS model
Minimum period of the model                     659.93 ps SS, 493.20 ps TT, 404.79 ps FF            r68 models
Minimum pulse width of the model                93.4 ps high, 129.3 ps low (SS, 0 ps transition)    r68 SS model
==============================================  ==================================================  ===============

The clock table is ``make check-clock-table``, which takes every arrival from
the flat timing of both levels. A partition's registers see ``core_clk`` on
average 137.6 ps at SS and 89.1 ps at FF after its clock pin (the partition's
r39 sign-off). The budgets of ``bin_*``, ``coef_*`` and ``tcorr_*`` count from
the mean arrival of ``core_clk`` at the top's own registers, not from the pin,
and the top's port registers are clocked within a few ps of that mean. The
chip must therefore clock its registers at the far end of these buses (the
equalizer's bin and coefficient registers and the interpolator's input
register) at that same instant, 247.3 ps at SS and 163.6 ps at FF (r68) after
its clock reaches our ``core_clk`` pin. Any error in that balance comes straight
off a budget. For example, equalizer registers clocked 40 ps after ours leave
230 ps of the 270 ps, and registers clocked 40 ps before ours need 40 ps of
delay on the chip's path to hold. The Liberty models carry the block's clock
tree path as min and max tables against the pin's transition, so a clock tree
builder that reads them balances this by itself.

``ring_clk`` and the shift clock
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``ring_clk`` is 125 MHz (8 ns) and asynchronous to ``core_clk``, and the chip
needs no phase relation between the two. Every crossing inside the block passes
a ``ted_sync`` synchronizer or is held data qualified by one. Its pin is on the
west edge with the ring ports, and it is constrained like ``core_clk``.

==============================================  ==================================================  ===============
Item                                            Value                                               Run
==============================================  ==================================================  ===============
Mean arrival at the top's registers             272.9 ps SS, 213.9 ps TT, 182.1 ps FF               r68 sign-off
Arrival at every flop of both levels            279.3 to 306.5 ps at SS, skew 27.2 ps               r68 clock table
==============================================  ==================================================  ===============

In scan test the tester drives both clock pins at 10 ns (100 MHz), in phase.
The block has no clock multiplexer, so the chip must switch the test clock
onto ``core_clk`` and ``ring_clk`` itself. ``views/ted_top_shift.sdc`` times
that mode.

Clock-latency windows
^^^^^^^^^^^^^^^^^^^^^

The block's clock latency has windows that split the specification's 120 ps of
skew and 640 ps of insertion between the levels (*Port budgets and
constraints*, section "Clock latency"). Each window bounds the late arrival of
the rising edge, 5% OCV included, counted from the block's clock pin: at each
partition's clock pin, from that pin to the partition's own flops and SRAM
clock pins, and at the top's own flops. ``make check-clock-latency`` checks
every copy against them at SS and FF. The table gives each window in ps, with
the range of r68's arrivals over the six copies in parentheses.

============  ======  ===========================  ===========================  ===========================
Clock         Corner  Partition clock pin          Partition's own tree         Top's flops
============  ======  ===========================  ===========================  ===========================
``core_clk``  SS      85 to 135 (126.5 to 128.9)   110 to 165 (128.6 to 150.1)  225 to 295 (253.2 to 288.7)
``core_clk``  FF      55 to 95 (83.0 to 88.7)      65 to 105 (81.6 to 97.2)     140 to 190 (166.0 to 187.6)
``ring_clk``  SS      175 to 240 (196.3 to 218.2)  58 to 100 (82.8 to 88.3)     270 to 330 (283.2 to 296.6)
``ring_clk``  FF      120 to 185 (132.6 to 155.2)  35 to 68 (55.9 to 60.3)      180 to 240 (187.2 to 203.8)
============  ======  ===========================  ===========================  ===========================

Put together, the windows allow at most 105 ps of skew and 300 ps of
insertion for ``core_clk`` at SS (80 ps and 200 ps at FF), inside the
specification's 120 ps and 640 ps. In r54's, r66's and r68's ``make signoff`` the
check found none of its 52 items outside these windows. The top windows, the ``core_clk`` pin
windows and the ``ring_clk`` pin window at FF were widened by 5 to 15 ps
after the layouts of r26 to r38, whose trees reached the top's own flops and
three partition clock pins up to that much outside them (*Port budgets and
constraints*, section "Clock latency").
The chip sees the windows only through the models' clock tree path, but a
chip clock with a slower transition at the pin than the 16 ps assumed here
moves every arrival later, and the chip must then check them again.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low and asserted asynchronously.
Each passes a two-flop synchronizer at the top and is then registered once at
the top and once in each partition, and every functional flop takes it
synchronously. The clock of a domain must therefore run while its reset is
low. Each pin is bounded to 677.97 ps to its synchronizer with no removal
check, so the chip can drive either reset from any clock or from none. The
synchronizer's recovery check passed with 652.4 ps of slack at SS (r68
sign-off). The timing models cannot carry that bound (see Timing model).

A power-on sequence is:

1. Start both clocks and pull both resets low, in either order.
2. Release them in either order. If E is the first ``core_clk`` edge that
   sees ``core_rst_n`` high, coefficient pairs are accepted from the pin cycle
   that ends at edge E+3 and blocks from the one that ends at E+4. Ring frames
   are accepted likewise from R+3 (*Interfaces of the timing-error detector*,
   section "Resets").
3. Write ``GAIN``, ``FLOOR`` and the partitions' ``CTRL`` over the ring where
   the reset values do not suit.
4. Send all 36 coefficient pairs. A block is qualified only when every
   partition's table holds all 12 of its groups written since the core reset.
5. Write ``PRESET`` at node 6 if the loop is to start from a known rate (see
   Carrier handover and relock).
6. Write ``CTRL.enable`` = 1 at node 6. Until then every block still gives a
   ``tcorr_valid``, with ``tcorr_data`` = 0.

A reset of one domain alone leaves the other running. Note that a ring reset
alone returns every ring register to its reset value, ``CTRL.enable`` = 0 among
them, and the core takes them by the reload that follows, so the loop stays
open until software writes ``CTRL`` again, and ``PRESET`` returns to 0. A core
reset of any length, even three core cycles (the testbench's
``short_core_reset``), reloads the ring registers into the core (*Interfaces
of the timing-error detector*, section "Where requests meet"). The loop then
closes from ``PRESET``, which the core reset leaves in the ring domain, when
``CTRL.enable`` is 1.

Data ports and their budgets
----------------------------

Every input is constrained as driven by a ``BUFx4_ASAP7_75t_L``. Budgets are
in ps from the mean clock arrival at the top's own registers (see Clocks).

================================  =====  ===================  ===================  =====  ==============================
Ports                             Dir    ``func`` max / min   ``shift`` max / min  Load   Sign-off at the port (r68)
================================  =====  ===================  ===================  =====  ==============================
``bin_*``                         in     270 / 0              3200 / 0                    met
``coef_*``                        in     300 / 0              3200 / 0                    met
``tcorr_*``                       out    340 / 0              3200 / 0             10 fF  +93.0 ps setup SS,
                                                                                          +94.7 ps hold FF
``ring_in_*``                     in     3200 / 0             3200 / 0                    met
``ring_out_*``                    out    3200 / 0             3200 / 0             5 fF   met
``scan_in``, ``scan_out``         both   cut                  3200 / 0             5 fF   met
``scan_en``                       in     held at 0            3200 / 0                    met
``test_mode``                     in     held at 0            held at 1
``core_rst_n``, ``ring_rst_n``    in     asynchronous         asynchronous                recovery +652.4 ps SS
================================  =====  ===================  ===================  =====  ==============================

The ring ports are timed against ``ring_clk`` and ``scan_in[8]`` and
``scan_out[8]`` against the ring chain's clock, every other port against
``core_clk``. Layout held the ``coef_*`` inputs 20 ps longer than the table
asks, because in flat timing the mean arrival also counts the partitions'
registers and lies about 15 ps earlier. Sign-off and the views keep the
specification's minimum of 0, which the chip must meet.

In functional operation the chip must tie ``scan_en`` and ``test_mode`` low,
and it should tie the ``scan_in`` pins low or drive them from its test
controller. At the worst paths the top has +18.4 ps of setup slack at SS and
+8.6 ps of hold slack at FF (r68 sign-off), and the partition +19.6 ps and
+10.2 ps (r39 sign-off). Sign-off timed the top with the partition's timing
model in ``views/``. Our flat timing of both levels in r68 passed in both
modes at SS and FF, with +13.6 ps of setup and +10.3 ps of hold slack at the
worst paths (a pair sum inside the top's combiner, and a scan stitch from the
combiner into the determinant), and +72.2 ps and +40.9 ps between the
levels.

*Bins.* A block is 12 consecutive cycles of ``bin_valid``, the first with
``bin_start``, with any gap or none between blocks (*Interfaces of the
timing-error detector*, section "Bin port"). At full rate a correction leaves
every 12 cycles, 37 cycles after row 11 of its block is at the pins (bench
figures of r54's, r66's and r68's sign-off, against a bound of 45).

*Coefficients.* Each ``coef_valid`` cycle writes two groups, so a full refresh
of all 72 groups takes 36 cycles. A group presented in pin cycle *t* applies to
block *n* if t <= T(n) + 4, where T(n) is the cycle of that block's
``bin_start`` (*Interfaces of the timing-error detector*, section
"Coefficient port"). The chip can send coefficients in any cycle and in any
order of pairs.

*Corrections.* ``tcorr_data`` is a signed 16-bit increment. The interpolator
must add it to its phase once at each ``tcorr_valid`` and never hold it as a
position. The value stays on the pins until the next ``tcorr_valid``, so adding
it in every cycle would be wrong by a factor of 12. The increment is
sat16((e >> kp_shift) + (I >> 8)) for a qualified block, where e is the 16-bit
phase error and I the 24-bit integrator (*Band-edge timing-error detector:
specification and plan*, section "Loop filter"). An unqualified block gives only
I >> 8, so through a fade the interpolator keeps turning at the rate that the
integrator has learned. For example, with the reset gains (``kp_shift`` 4,
``ki_shift`` 10) and a steady error e = 1003, each qualified block adds 250 to
I, so the first correction is 62 and the one after 100 blocks 62 + 97 = 159.

Timing model
------------

The Liberty models of both levels are written from the routed layouts with
sign-off's own extraction (a run of its parasitics check alone), one corner
in each session, from the layout's constraints without their driving cells;
the top's is written on the partition's. ``make check-top-model`` compares
the top's SS and FF models with flat timing of the routed top on sign-off's
parasitics, port group by port group, for setup, hold and clock-to-output,
and ``make check-partition-model`` does the same for the partition's models
against its own routed netlist. A model may be at most 8 ps optimistic (the
hold uncertainty that every path carries) and 20 ps pessimistic (the setup
uncertainty).

Both pass. The top's model of r68 is at most 4.8 ps pessimistic
(``scan_in`` setup at SS) and 4.9 ps optimistic (``scan_in`` hold at SS),
over 38 groups and 3,714 port checks (r54's: 5.7 ps pessimistic, 2.1 ps
optimistic). The partition's model of r39 is at most 11.9 ps pessimistic
(``ring_in_data[4]`` setup at SS) and 1.5 ps optimistic, over 42 groups and
1,930 port checks, and r54's, r66's and r68's sign-off found the same worst
difference. The models of r22 had been written from the
layout tool's own extraction, which gives 8 to 11% more wire capacitance
than sign-off's with the same rules; the top's then missed the check in 9
of 38 groups, by up to 34.8 ps. The chip needs no margin for the models
beyond the check's tolerance.

The chip must also keep three things in mind when it times the block by its
models:

* The clock-to-output arcs (``tcorr_*``, ``ring_out_*``, ``scan_out``) are
  cell delays without any derate, so the chip must apply its own, as the
  check applies the block's 5%. The input arcs already contain the derates.
* A Liberty model cannot hold a ``set_max_delay`` bound. The constraints bound
  ``core_rst_n`` and ``ring_rst_n`` to 677.97 ps from the pin with no removal
  check, and layout bounds ``scan_en`` and ``test_mode`` to 2 ns. The models
  give these four pins a plain setup arc against ``core_clk`` instead, so the
  chip must write the bounds into its own constraints, or time the block with
  ``views/ted_top_func.sdc`` and ``views/ted_top_shift.sdc``, the netlist and
  the SPEF.
* Sign-off extracts both corners with one set of RC rules, so its SS and FF
  SPEF files are the same, and the chip's own RC corners are not covered.

Register ring
-------------

The ring is a byte stream on ``ring_clk``. A frame is a header byte with
``ring_in_frame`` high and then two data bytes, low byte first, with the frame
bit low. The header holds the write bit (7), the node (6:4, partitions 0 to 5
and the top 6) and the register (3:0). The stream passes the top's node,
partitions 0 to 5 and an output register, so every byte leaves at
``ring_out`` 8 ring cycles after it enters. A read comes back in the same frame
with its data bytes replaced. The registers, when a write reaches the core,
and what happens when a frame meets a reset or another frame, are in
*Interfaces of the timing-error detector*, section "Register ring".

=============================  ====================================================================
Frame at ``ring_in`` (hex)     Effect
=============================  ====================================================================
``E0 01 00``                   Write 0x0001 to node 6, register 0 (``CTRL``), which closes the loop
``E1 04 0A``                   Write 0x0A04 to node 6, register 1 (``GAIN``), its reset value
``B0 00 00``                   Write 0 to partition 3's ``CTRL``, which leaves its correlations out
``65 00 00``                   Read node 6, register 5 (``STATUS``). At ``ring_out`` the same frame
                               carries the value 8 ring cycles later.
``64 00 00``                   Read node 6, register 4 (``INTEG``), the integrator's bits 23:8
``E6 C8 00``                   Write 0x00C8 to node 6, register 6 (``PRESET``)
=============================  ====================================================================

The ring master on the chip must not start a header inside a frame, since a
node then drops the frame in progress without writing.

Carrier handover and relock
---------------------------

The DSP has one detector per carrier, and both carriers are sampled by the
same ADC clock, so both loops settle to the same rate. Without a preset a
loop starts from an integrator of 0 when it closes, and the second carrier
pulls in from scratch. With ``PRESET`` the host starts it from the rate that
the other detector has learned.

To hand the rate of detector A, settled, to detector B:

1. Read ``INTEG`` from A (``64 00 00``). It returns A's integrator bits
   23:8 as A's core held them 3 to 10 ring cycles before.
2. Write that value to B's ``PRESET``. For 0x00C8 the frame is
   ``E6 C8 00``.
3. If B's loop is closed, write B's ``CTRL`` with ``enable`` = 0 and then
   with ``enable`` = 1 (``E0 00 00``, ``E0 01 00``, with whatever bits 15:1
   the host keeps there). If B's loop is open, write ``enable`` = 1 alone.

The frames may follow each other back to back. ``PRESET`` must be written
before the write that closes the loop, since a ``PRESET`` that lands after the
close acts only from the next open. The write of ``enable`` = 0 always opens
B's loop at the core, even when the write of 1 follows before it has landed,
and B's loop closes with its integrator at exactly the value written
(*Interfaces of the timing-error detector*, section "Where requests meet").
A block that B processes while its loop is open gives 0, so the handover of a
closed loop can cost a correction or more of 0. A ``PRESET`` write alone,
while B's loop stays closed, changes nothing.

The host can confirm the handover over the ring:

* A read of B's ``PRESET`` returns the value written as soon as the write's
  frame has passed node 6, since it reads the master copy.
* A read of B's ``CTRL`` returns the ``enable`` written.
* While B's loop is open its ``INTEG`` reads ``PRESET``. After the close it
  reads the same value until qualified blocks move it, and from then it
  follows B's own integrator.
* B's ``STATUS`` counts the corrections in bits 15:8 and shows in bit 0
  whether the last block was qualified.

At the pins, B's first correction after the close is exactly ``PRESET`` if
its block is unqualified. For 0x00C8 that is 200. If it is qualified with
e = 1003 at the reset gains, it adds 250 to I = 200 x 256, I >> 8 stays 200,
and the correction is 200 + 62 = 262. From an integrator of 0 the same block
would give 0 and 62.

The same register serves a relock on one carrier. Through a fade the loop
stays closed and the integrator holds, so the corrections keep the learned
rate (see Data ports and their budgets). If the host opens the loop during
or after the fade, for example to restart acquisition, the host reads the
detector's own ``INTEG`` before it opens the loop, writes it to ``PRESET``, and
closes the loop when the signal returns, which then starts at the rate it had.
``INTEG`` must be read before the loop opens, because an open loop reads
``PRESET``. During the fade itself the reading is still good, since the
integrator holds. The restart loses the integrator's bits 7:0, which
``INTEG`` does not show, so the rate differs by less than one step of I >> 8
and the correction of an unqualified block is the same as before.

Because a ``PRESET`` write changes nothing while the loop is closed, the host
can also refresh ``PRESET`` from ``INTEG`` now and then while the loop is
locked. A core reset keeps ``PRESET`` in the ring domain, so after it the loop
closes from the last value written when ``CTRL.enable`` is 1. A ring reset
returns ``PRESET`` to 0 and opens the loop, and the host must write both
registers again.

Power
-----

The block has one supply pair, VDD and VSS, at 0.70 V typical (0.63 V at SS),
and no power ring. Its only supply pins are its M9 straps, 2.0 um wide, which
run the full height of the block (y = 1.071 to 153.099 um) and take the chip's
bumps from above. VSS has 76 of them, the first at x = 1.08 um, and VDD 75,
each 3.04 um east of a VSS strap, so every rail has a strap every 6.08 um (r39
LEF).

Sign-off fed each rail at the bumps of a 50 um grid with 16 um pads, each bump
as points every 4 um along the two or three M9 straps of its rail under the
pad. VSS's grid is VDD's moved by 25 um in x and y, and its top row overhangs
the north edge by about 4 um. Bumps placed otherwise need new feed points
(``scripts/bump_sources.py`` writes them into the top's sign-off
configuration) and the top's ``ir`` check run again.

======  =====  ========================================  ===========  ===================================  ============
Rail    Bumps  Bump centres (um)                         Feed points  Current                              Run
======  =====  ========================================  ===========  ===================================  ============
VDD     27     x = 25 + 50 i (i = 0 to 8), y = 25, 75,   360          459.6 mA, 17.0 mA a bump on average  r68 sign-off
               125
VSS     27     x = 50 + 50 i (i = 0 to 8), y = 50, 100,  299          459.6 mA, 17.0 mA a bump on average  r68 sign-off
               150
======  =====  ========================================  ===========  ===================================  ============

The current is the block's 321.7 mW on the testbench's workload at the typical
corner, over the 0.70 V of the analysis (r68 sign-off; r54: 321.8 mW). Of that
power the six partitions draw 307.6 mW and the top's own cells 14.1 mW. Each partition
counts with the 51.27 mW of its own sign-off in the same release run, 28.67 mW
of it in the three SRAMs (r39's sign-off gave 51.35 mW on the same layout).
The power feed table lists every feed point of every bump.

The specification's limit of 3% static drop per rail is shared between the
levels, since their drops add: 1% for the partition, fed at its M6 pins, and 2%
for the top, fed at the bumps. Both analyses take ideal supplies at their feed
points, so the drop in the package, the bumps and the chip's own wiring is not
in these figures and must be budgeted by the chip on top of them.

===============  =====  =======================  =======================  ==============
Level            Limit  VDD                      VSS                      Run
===============  =====  =======================  =======================  ==============
Partition        1%     0.586% (4.1 mV)          0.598% (4.19 mV)         r39 sign-off
Top              2%     1.514% (10.6 mV, at      1.671% (11.7 mV, at      r68 sign-off
                        ``u_partition_4``)       ``u_partition_1``)
Both levels      3%     2.100%                   2.269%                   sum of the two
===============  =====  =======================  =======================  ==============

The top's worst places lie at mid-height over the partitions (y = 70 to
71 um), between bumps. Our IR sum check (``make check-ir-drop-sum``) adds the
worse rail of each level and gave 2.269% on r54 and 2.268% on r66 and r68. It took the partition's
0.597% from the partition's sign-off in the same release run, 0.001% below
r39's.

Scan
----

The block has full scan in nine chains, eight on ``core_clk`` and one on
``ring_clk``. Chain *i* runs from ``scan_in[i]`` through the top's south-strip
flops of that chain, then partitions 0 to 5, then the top's north-strip flops,
to ``scan_out[i]``. Each partition's part of a chain ends in a lockup latch
(54 in all), which hands the bit on half a cycle later, so the shift path
from one partition to the next gains half a cycle of hold margin. ASAP7's scan
flop has only an inverting output, so a chain of odd length gives its bits back
inverted.

=====  ==========  ======  =====  =========  ==============  =========
Chain  Clock       Length  Odd    Top south  Each partition  Top north
=====  ==========  ======  =====  =========  ==============  =========
0      core_clk    4,447   yes    40         657             465
1      core_clk    4,447   yes    40         657             465
2      core_clk    4,453   yes    40         658             465
3      core_clk    4,446   no     39         657             465
4      core_clk    4,446   no     39         657             465
5      core_clk    4,452   no     39         658             465
6      core_clk    4,445   yes    39         657             464
7      core_clk    4,451   yes    39         658             464
8      ring_clk    613     yes    8          68              197
=====  ==========  ======  =====  =========  ==============  =========

The lengths come from r54's chain reports through ``views/ted_top_scan.txt``,
which r66 and r68 leave unchanged,
which also names the first and last flop of every part and gives the
protocol. They include the preset's flops (34 on ``ring_clk`` and 21 on
``core_clk``, *Band-edge timing-error detector: specification and plan*,
section "Register ring and the two domains"), each on a chain of its own
clock. ``test_mode`` is high for the whole test, which takes both resets
past their synchronizers and holds the SRAM enables low, and the resets are
held high. Both clocks come from the tester at 10 ns, in phase. With
``scan_en`` high every chain shifts one bit at each rising edge, so loading
the longest chain takes 4,453 cycles (44.5 us). For capture, ``scan_en`` falls
after a shift edge, one rising edge of both clocks captures, and ``scan_en``
rises again before the next edge. ``scan_en`` is also the test enable of every
clock gate.

Our scan shift simulation (``make check-scan-shift``) of the routed netlists
of r54, r66, r68 and r39 shifted through all nine chains at once, captured once and
unloaded, with no wrong bit among 4,462 shifted and 39,885 unloaded bits, and
the enables of all 18 SRAMs stayed low. 768 of the unloaded bits were
unknown. These are the flops that capture from the SRAMs, whose enables
``test_mode`` holds low, and test patterns must mask them.

Known limitations
-----------------

The rows come mostly from sign-off's notes in the reports of r39 (partition)
and r54, r66 and r68 (top), and each leaves something unchecked that a chip team would
otherwise assume.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Limitation
     - What it means for the chip
   * - DRC on sampled windows
     - The deck ran on 36 of the partition's 91 windows and 151 of the top's
       752. Markers in rules that stock blocks also break (24,836 in 12 rules
       at the partition, 273,105 in 17 at the top, r68) are not judged. The chip's
       full DRC is the first to see every window.
   * - LVS without device extraction
     - ASAP7 has no LVS deck, so sign-off traced the GDS's metal and vias to
       the cells' pins and extracted no device. At the top the partitions were
       traced to their pins only.
   * - SRAM
     - ``fakeregfile_32x46`` is an abstract of the kit. The GDS holds its 18
       instances as empty cells, which DRC and LVS treat as black boxes with
       only their LEF pins, so the chip must bring in a real macro with the
       same footprint and pins, and its Liberty at every corner. Its Liberty
       is typical only. Timing through it uses that view derated by 10% each
       way, and its power is that view plus the specification's 1.5 mW, so
       those paths, the power and the IR drop are estimates.
   * - Power and parasitics
     - Activity comes from a simulation without cell delays, so glitch power is
       left out. One set of RC rules serves both corners (see Timing model).
       The kit has no antenna rules, and none were checked.
   * - Crosstalk
     - Neither the flow nor sign-off analyses coupling between wires, so the
       slack, skew and hold figures leave it out. Every clock pin of both
       levels has a free routing track on either side, and the clock trees'
       root nets carry the tree builder's non-default rule of double spacing
       (sign-off holds them to the LEF's spacing only), but the chip's own
       analysis is the first to see coupling onto the clocks and data.
   * - Equivalence with the RTL
     - Every compare point was proved except 17 of the top's 14,312 (r66, whose
       netlist r68 keeps byte for byte) and 1,741
       of the partition's 16,566, which rest on 64 random runs of 20,000
       cycles without a difference. Both comparisons held ``scan_en`` at 0 and
       left out the scan outputs.
   * - Test
     - Paths between ``core_clk`` and ``ring_clk`` have no hold check in any
       mode, so patterns must not rely on a capture from one domain into the
       other. No test patterns, fault coverage or memory test come with the
       block.
   * - Testbench
     - Negative saturation of the integrator and of ``tcorr_data`` was never
       reached in simulation (r39 sign-off's coverage), and the mutants that
       survive are listed in *Verification plan*, section "Known weaknesses".

Open items
----------

No target of the specification is missed on r68, both levels pass sign-off,
and every own check passes, the budget table included. Left for the chip to
know:

* The top's routed wire (352,080 um in r68) stays over release 1.1's
  328,680 um, a target of the project's own and not of the specification; it
  is listed in ``signoff/pending``.
* The top's hold slack at FF is +8.6 ps at sign-off and flat timing's
  +10.3 ps, 0.1 and 0.02 ps over the project's targets, both on scan
  stitches between the units of the north strip; a chip flow that reads the
  top's paths with other parasitics may find them a few ps lower.
* Release 1.2's six budgets outside their rule are closed in r66 and stay
  closed in r68, with +15.8 ps the least margin (``ring_in_*`` min);
  ``corr_*`` max keeps +30.8 ps, 0.8 ps inside the rule's 30 ps.
* The release runs and the hand-off of release 1.3 are in the run record
  *Release 1.3* (``runs/release_1.3.rst``), and those of release 1.2.1 in
  *Release 1.2.1* (``runs/release_1.2.1.rst``).
