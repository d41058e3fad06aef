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

Every figure below is of layout run r22, built from the tree of commit 16105d0
with the RTL of commit 54805b9. The Run column names its source: r22's sign-off
reports (``build/signoff/LEVEL/report.json``), its own checks (*Own checks*),
or its views and models, and "constraints" for a setting that no run measures.
Later commits, up to 87880e4, changed only the partition's sign-off budgets,
the ``ring_clk`` clock-latency windows at SS, the partition's constraint views
and documents, so ``views/`` holds r22's views. r22 replaced run r21, whose
whole sign-off failed at both levels (run record *r21 and r22: budgets rebuilt
from flat timing, and both levels signed off again*).

``make signoff`` rebuilt both levels in a fresh clone of commit 16105d0, and
both whole sign-off runs gave SIGNOFF PASS. The own checks then read the tree
of 87880e4, and so did both release runs (``make release``), which signed off
the same layout to the final budgets with the release bars. Every own check
passed but the one that compares the top's timing models with flat timing
(see Timing model), which ``signoff/pending`` lists as the one open item.

Views
-----

``make handoff-views`` writes the text views of both levels into
``build/handoff/`` from the routed databases, and ``make views`` copies them
into ``views/``. In r22's sign-off runs the committed views equalled the built
ones (each level's ``rebuilt`` check). ``make handoff`` adds the GDS, DEF,
netlists, sign-off's SPEF, the power feed table and a manifest with each
file's checksum; the run record of release 1.0 gives the checksums of r22's.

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
Partition                        ``views/ted_partition_func.sdc``,
                                 ``views/ted_partition_shift.sdc``, and its LEF and
                                 Liberty in ``build/handoff/ted_partition/``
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
Outline                         461.328 x 154.170 um (71,122.9 um2)            r22 LEF
Core                            459.162 x 152.010 um                           r22 sign-off
Partition outline               62.208 x 125.820 um, six copies, all R0        r22 sign-off
Partition origins               x = 14.064 + 74.208 k um (k = 0 to 5),         r22 DEF
                                y = 8.128 um
SRAMs                           18 (three ``fakeregfile_32x46`` a partition)   r22 DEF
==============================  =============================================  ============

The router takes signals on M2 to M6 in the partitions and M2 to M7 at the top,
and clock nets on M4 and above. M1 carries only the cells' own pins and the
supply rails, and M8 and M9 only the top's supply grid. Sign-off's wire lengths
of r22 show exactly this use: no signal wire on M1, M8 or M9 at either level,
none on M7 in the partition, and 18,562 um on M7 at the top, which reaches the
partitions' M6 pins from there.

Pins
----

Every signal pin stands on the outline, 84 nm deep, on M5 at the south edge and
on M4 at the west edge. The north and east edges have none. South pins are
spaced 0.096 um, every second M5 track. Each partition's 128 bin bits enter
right below that partition in bit order, and the narrow core buses are grouped
at the centre around ``core_clk``, which stands 12 nm west of the exact centre
(230.664 um) on its track. ``views/ted_top_pins.txt`` lists every pin with its
location and its budget in both modes. The flow places the west pins and the
central buses, which can move when the block is laid out again, so the chip
must take them from the views of the layout that it integrates.

========  =====  ==============================================  =====  ====================================
Edge      Layer  Pins                                            Count  Position (um, r22 pin table)
========  =====  ==============================================  =====  ====================================
south     M5     ``bin_data[128p+127:128p]``, partition *p*      768    x = 46.860 to 59.052, plus 74.208 p
south     M5     ``tcorr_data``, ``tcorr_valid``                 17     x = 218.700 to 220.140, 220.332
south     M5     ``coef_valid``, ``coef_group``                  7      x = 220.236, 221.004 to 223.212
south     M5     ``bin_valid``, ``bin_start``                    2      x = 229.068, 229.164
south     M5     ``coef_data``                                   96     x = 229.260 to 238.380
south     M5     ``core_clk``                                    1      x = 230.652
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
Pin capacitance                                 2.50 fF SS, 2.69 fF TT, 2.99 fF FF                  r22 models
Mean arrival at the top's registers             239.1 ps SS, 184.3 ps TT, 155.1 ps FF               r22 sign-off
Top's port registers, off that mean             at most 4.5 ps at SS (limit 33.9 ps)                r22 sign-off
Flops and SRAM clock pins, both levels          234.4 to 260.2 ps at SS, skew 25.8 ps               r22 clock table
Arrival at the partitions' clock pins           111.6 to 116.2 ps at SS                             r22 clock table
Clock tree path of the model, 20 ps at the pin  208.3 ps min, 245.5 ps max (rise, SS)               r22 SS model
Minimum period of the model                     658.64 ps SS, 488.18 ps TT, 396.94 ps FF            r22 models
Minimum pulse width of the model                92.8 ps high, 124.5 ps low (SS, 0 ps transition)    r22 SS model
==============================================  ==================================================  ===============

The clock table is ``make check-clock-table``, which takes every arrival from
the flat timing of both levels. A partition's registers see ``core_clk`` on
average 135.0 ps at SS and 87.6 ps at FF after its clock pin (the partition's
r22 sign-off). The budgets of ``bin_*``, ``coef_*`` and ``tcorr_*`` count from
the mean arrival of ``core_clk`` at the top's own registers, not from the pin,
and the top's port registers are clocked within a few ps of that mean. The
chip must therefore clock its registers at the far end of these buses (the
equalizer's bin and coefficient registers and the interpolator's input
register) at that same instant, 239.1 ps at SS and 155.1 ps at FF after its
clock reaches our ``core_clk`` pin. Any error in that balance comes straight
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
Mean arrival at the top's registers             279.6 ps SS, 225.8 ps TT, 197.5 ps FF               r22 sign-off
Arrival at every flop of both levels            274.9 to 295.7 ps at SS, skew 20.8 ps               r22 clock table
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
the range of r22's arrivals over the six copies in parentheses.

============  ======  ===========================  ===========================  ===========================
Clock         Corner  Partition clock pin          Partition's own tree         Top's flops
============  ======  ===========================  ===========================  ===========================
``core_clk``  SS      85 to 130 (111.6 to 116.2)   110 to 165 (122.9 to 144.0)  240 to 295 (246.7 to 259.9)
``core_clk``  FF      55 to 90 (77.8 to 82.4)      65 to 105 (75.3 to 94.8)     150 to 190 (154.7 to 169.6)
``ring_clk``  SS      175 to 240 (183.0 to 193.6)  58 to 100 (91.9 to 96.4)     270 to 330 (276.4 to 295.7)
``ring_clk``  FF      125 to 185 (128.1 to 139.4)  35 to 68 (61.1 to 64.5)      180 to 225 (186.2 to 208.4)
============  ======  ===========================  ===========================  ===========================

Put together, the windows allow at most 100 ps of skew and 295 ps of
insertion for ``core_clk`` at SS (75 ps and 195 ps at FF), inside the
specification's 120 ps and 640 ps. In ``make signoff`` the check found none
of its 52 items outside these windows. The ``ring_clk`` windows at SS were
widened after r22 was laid out, because its clock reached partitions 0 and 1
and the earliest top flops up to 3.6 ps before the earlier windows opened.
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
synchronizer's recovery check passed with 538.3 ps of slack at SS (r22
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
5. Write ``CTRL.enable`` = 1 at node 6. Until then every block still gives a
   ``tcorr_valid``, with ``tcorr_data`` = 0.

A reset of one domain alone leaves the other running. Note that a ring reset
alone returns every ring register to its reset value, ``CTRL.enable`` = 0 among
them, and the core takes them by the reload that follows, so the loop stays
open until software writes ``CTRL`` again. A core reset of any length, even
three core cycles (the testbench's ``short_core_reset``), reloads the ring
registers into the core (*Interfaces of the timing-error detector*, section
"Where requests meet").

Data ports and their budgets
----------------------------

Every input is constrained as driven by a ``BUFx4_ASAP7_75t_L``. Budgets are
in ps from the mean clock arrival at the top's own registers (see Clocks).

================================  =====  ===================  ===================  =====  ==============================
Ports                             Dir    ``func`` max / min   ``shift`` max / min  Load   Sign-off at the port (r22)
================================  =====  ===================  ===================  =====  ==============================
``bin_*``                         in     270 / 0              3200 / 0                    met
``coef_*``                        in     300 / 0              3200 / 0                    met
``tcorr_*``                       out    340 / 0              3200 / 0             10 fF  +138.1 ps setup SS,
                                                                                          +54.5 ps hold FF
``ring_in_*``                     in     3200 / 0             3200 / 0                    met
``ring_out_*``                    out    3200 / 0             3200 / 0             5 fF   met
``scan_in``, ``scan_out``         both   cut                  3200 / 0             5 fF   met
``scan_en``                       in     held at 0            3200 / 0                    met
``test_mode``                     in     held at 0            held at 1
``core_rst_n``, ``ring_rst_n``    in     asynchronous         asynchronous                recovery +538.3 ps SS
================================  =====  ===================  ===================  =====  ==============================

The ring ports are timed against ``ring_clk`` and ``scan_in[8]`` and
``scan_out[8]`` against the ring chain's clock, every other port against
``core_clk``. Layout held the ``coef_*`` inputs 20 ps longer than the table
asks, because in flat timing the mean arrival also counts the partitions'
registers and lies about 15 ps earlier. Sign-off and the views keep the
specification's minimum of 0, which the chip must meet.

In functional operation the chip must tie ``scan_en`` and ``test_mode`` low,
and it should tie the ``scan_in`` pins low or drive them from its test
controller. At the worst paths the top has +22.9 ps of setup slack at SS and
+11.9 ps of hold slack at FF, and the partition +14.5 ps and +8.9 ps (r22
sign-off, the partition's figures from its release run). Sign-off timed the
top with the partition's timing model. Our flat timing of both levels passed
in both modes at SS and FF, with +10.6 ps of setup and +10.3 ps of hold slack
at the worst paths, and +67.1 ps and +31.2 ps between the levels.

*Bins.* A block is 12 consecutive cycles of ``bin_valid``, the first with
``bin_start``, with any gap or none between blocks (*Interfaces of the
timing-error detector*, section "Bin port"). At full rate a correction leaves
every 12 cycles, 37 cycles after row 11 of its block is at the pins (bench
figures of r22's sign-off, against a bound of 45).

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
``ki_shift`` 10) and a steady error e = 1000, each qualified block adds 250 to
I, so the first correction is 62 and the one after 100 blocks 62 + 97 = 159.

Timing model
------------

The Liberty models are written from the routed top with the flow's extraction
and the partition's routed models, one corner in each session, from the
layout's constraints without their driving cells. ``make check-top-model``
compares the SS and FF models with flat timing of the routed top on
sign-off's parasitics, port group by port group, for setup, hold and
clock-to-output. A model may be at most 8 ps optimistic (the hold uncertainty
that every path carries) and 20 ps pessimistic (the setup uncertainty).

On r22 the check failed in 9 of its 38 groups of ports, checks and corners
(3,714 port checks in all). The models are optimistic on hold at the ring and
scan inputs and on the latest clock-to-output of ``ring_out_*``, so the chip
must add the errors below to its own margins at these ports, or time them
from the netlist and SPEF with the constraints in ``views/``.

=================  ======================  ======  ==================================
Ports              Check                   Corner  Error of the model
=================  ======================  ======  ==================================
``ring_in_*``      hold                    SS, FF  20.9 ps, 15.6 ps optimistic
``scan_in``        hold                    SS, FF  15.6 ps, 11.4 ps optimistic
``ring_out_*``     clock to output, max    SS, FF  11.1 ps, 10.6 ps optimistic
``coef_*``         hold                    SS      8.5 ps optimistic
``ring_in_*``      setup                   SS      34.8 ps pessimistic
``test_mode``      setup                   SS      20.9 ps pessimistic
=================  ======================  ======  ==================================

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
with its data bytes replaced. A write reaches the core one to two ring cycles
after its high byte passes the node. The registers, and what happens when a
frame meets a reset or another frame, are in *Interfaces of the timing-error
detector*, section "Register ring".

=============================  ====================================================================
Frame at ``ring_in`` (hex)     Effect
=============================  ====================================================================
``E0 01 00``                   Write 0x0001 to node 6, register 0 (``CTRL``), which closes the loop
``E1 04 0A``                   Write 0x0A04 to node 6, register 1 (``GAIN``), its reset value
``B0 00 00``                   Write 0 to partition 3's ``CTRL``, which leaves its correlations out
``65 00 00``                   Read node 6, register 5 (``STATUS``). At ``ring_out`` the same frame
                               carries the value 8 ring cycles later.
=============================  ====================================================================

The ring master on the chip must not start a header inside a frame, since a
node then drops the frame in progress without writing.

Power
-----

The block has one supply pair, VDD and VSS, at 0.70 V typical (0.63 V at SS),
and no power ring. Its only supply pins are its M9 straps, 2.0 um wide, which
run the full height of the block (y = 1.071 to 153.099 um) and take the chip's
bumps from above. VSS has 76 of them, the first at x = 1.08 um, and VDD 75,
each 3.04 um east of a VSS strap, so every rail has a strap every 6.08 um (r22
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
VDD     27     x = 25 + 50 i (i = 0 to 8), y = 25, 75,   360          455.1 mA, 16.9 mA a bump on average  r22 sign-off
               125
VSS     27     x = 50 + 50 i (i = 0 to 8), y = 50, 100,  299          455.1 mA, 16.9 mA a bump on average  r22 sign-off
               150
======  =====  ========================================  ===========  ===================================  ============

The current is the block's 318.5 mW on the testbench's workload at the typical
corner, over the 0.70 V of the analysis. Of that power the six partitions draw
304.3 mW (50.71 mW each, 28.71 mW of it in the three SRAMs) and the top's own
cells 14.3 mW (r22 sign-off). The power feed table lists every feed point of
every bump.

The specification's limit of 3% static drop per rail is shared between the
levels, since their drops add: 1% for the partition, fed at its M6 pins, and 2%
for the top, fed at the bumps. Both analyses take ideal supplies at their feed
points, so the drop in the package, the bumps and the chip's own wiring is not
in these figures and must be budgeted by the chip on top of them.

===============  =====  =======================  =======================  ==============
Level            Limit  VDD                      VSS                      Run
===============  =====  =======================  =======================  ==============
Partition        1%     0.586% (4.1 mV)          0.598% (4.19 mV)         r22 sign-off
Top              2%     1.498% (10.5 mV, at      1.656% (11.6 mV, at      r22 sign-off
                        ``u_partition_4``)       ``u_partition_1``)
Both levels      3%     2.084%                   2.254%                   r22 sign-off
===============  =====  =======================  =======================  ==============

The top's worst places lie at mid-height over the partitions (y = 70 to
71 um), between bumps. Our IR sum check (``make check-ir-drop-sum``) adds the
worse rail of each level and gave 2.254%.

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
0      core_clk    4,445   yes    56         657             447
1      core_clk    4,444   no     56         657             446
2      core_clk    4,450   no     56         658             446
3      core_clk    4,443   yes    55         657             446
4      core_clk    4,443   yes    55         657             446
5      core_clk    4,449   yes    55         658             446
6      core_clk    4,443   yes    55         657             446
7      core_clk    4,449   yes    55         658             446
8      ring_clk    579     yes    113        68              58
=====  ==========  ======  =====  =========  ==============  =========

The lengths come from r22's chain reports through ``views/ted_top_scan.txt``,
which also names the first and last flop of every part and gives the
protocol. ``test_mode`` is high for the whole test, which takes both resets
past their synchronizers and holds the SRAM enables low, and the resets are
held high. Both clocks come from the tester at 10 ns, in phase. With
``scan_en`` high every chain shifts one bit at each rising edge, so loading
the longest chain takes 4,450 cycles (44.5 us). For capture, ``scan_en`` falls
after a shift edge, one rising edge of both clocks captures, and ``scan_en``
rises again before the next edge. ``scan_en`` is also the test enable of every
clock gate.

Our scan shift simulation (``make check-scan-shift``) of r22's routed
netlists shifted through all nine chains at once, captured once and unloaded,
with no wrong bit among 4,490 shifted and 39,858 unloaded bits, and the
enables of all 18 SRAMs stayed low. At that capture 768 flops took an unknown
value from the SRAMs, whose enables ``test_mode`` holds low, and test patterns
must mask those flops.

Known limitations
-----------------

The rows come mostly from sign-off's notes in r22's reports, and each leaves
something unchecked that a chip team would otherwise assume.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Limitation
     - What it means for the chip (r22)
   * - DRC on sampled windows
     - The deck ran on 36 of the partition's 91 windows and 151 of the top's
       752. Markers in rules that stock blocks also break (24,337 in 12 rules
       at the partition, 259,579 in 17 at the top) are not judged. The chip's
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
   * - Equivalence with the RTL
     - Every compare point was proved except 16 of the top's 14,147 and 1,739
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
       reached in simulation (r22 sign-off's coverage), and the mutants that
       survive are listed in *Verification plan*, section "Known weaknesses".

Open items
----------

No target of the specification is missed on r22, and both levels pass
sign-off. Left open:

* The top's timing models differ from flat timing by more than that check
  allows at the ports listed under Timing model.
* The partition's sign-off budgets were rebuilt from flat timing of r22 in
  the sign-off constraints only. They hold for this top as measured, since
  nothing bounds the top's share in its own layout. Laying both levels out
  again to them is left for a later release (*Port budgets and constraints*,
  section "Rebuilt from flat timing").
* ``make handoff`` on r22 wrote every view with its manifest of sizes and
  checksums; the run record of release 1.0 gives the checksums of the large
  ones.
