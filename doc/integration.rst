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
and tested from its views alone. The ports, registers and protocols are
specified in full in *Interfaces of the timing-error detector*, and we cite it
by section rather than repeat it. Every figure below comes from layout run r20
(tree of commit a618d97, RTL of commit 54805b9), on which the whole sign-off
gave SIGNOFF PASS at both levels. The Run column says whether a figure comes
from r20's sign-off reports (``build/signoff/LEVEL/report.json``), from the
project's own checks on the same layouts (*Own checks*, section "Latest
figures"), or from the views that ``make handoff`` wrote from the r20 databases.
A setting of the constraints, which no run measures, says "constraints"
there.

Views
-----

``make handoff`` writes every view into ``build/handoff/`` from the routed
databases of both levels, and ``build/handoff/manifest.txt`` gives each file's
checksum and the sign-off run it belongs to. The small text views are also
committed in ``views/``.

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
Power feeds                      ``build/handoff/ted_top/ted_top_power.txt``
GDS, DEF, netlists, SPEF         ``build/handoff/ted_top/``, and the partition's in
                                 ``build/handoff/ted_partition/``
===============================  =========================================================

Outline and keep-outs
---------------------

The block is a rectangle with its origin at the south-west corner. The views,
the bump positions and the IR analysis all assume that it is placed R0, so any
other orientation needs the bump positions mapped and the IR analysis run
again. The core is inset 1.08 um on every side, and that margin holds no cell.

The abstract obstructs every metal layer from M1 to M9, and the threshold
voltage implant layers, over the whole outline. The chip can therefore neither
place a cell inside the block nor route across it, and it reaches the block
only at its signal pins and at the M9 supply straps. The block asks for no
halo outside its outline. Inside, rows stop 1 um short of every partition and
2 um short of every SRAM, but these keep-outs belong to the block and ask
nothing of the chip.

==============================  =============================================  ============
Item                            Value                                          Run
==============================  =============================================  ============
Outline                         461.328 x 154.170 um (71,122.9 um2)            r20 sign-off
Core                            459.162 x 152.010 um                           r20 sign-off
Partition outline               62.208 x 125.820 um, six copies, all R0        r20 sign-off
Partition origins               x = 14.064 + 74.208 k um (k = 0 to 5),         r20 DEF
                                y = 8.128 um
SRAMs                           18 (three ``fakeregfile_32x46`` a partition)   r20 DEF
==============================  =============================================  ============

Pins
----

Every signal pin stands on the outline, 84 nm deep, on M5 at the south edge and
on M4 at the west edge. The north and east edges have none. South pins are
spaced 0.096 um, every second M5 track. Each partition's 128 bin bits enter
right below that partition in bit order, and the narrow core buses are grouped
at the centre around ``core_clk``, which stands 12 nm west of the exact centre
(230.664 um) on its track. ``views/ted_top_pins.txt`` lists every pin with its
location and its budget in both modes.

========  =====  ==============================================  =====  ====================================
Edge      Layer  Pins                                            Count  Position (um, r20 views)
========  =====  ==============================================  =====  ====================================
south     M5     ``core_clk``                                    1      x = 230.652
south     M5     ``bin_data[128p+127:128p]``, partition *p*      768    x = 46.860 to 59.052, plus 74.208 p
south     M5     ``bin_valid``, ``bin_start``                    2      x = 229.068, 229.164
south     M5     ``coef_data``                                   96     x = 229.260 to 238.380
south     M5     ``coef_valid``, ``coef_group``                  7      x = 220.236, 221.004 to 223.212
south     M5     ``tcorr_data``, ``tcorr_valid``                 17     x = 218.700 to 220.140, 220.332
west      M4     ``test_mode``                                   1      y = 27.948
west      M4     ``ring_in_data``, ``ring_in_frame``             9      y = 31.116 to 32.460, 34.284
west      M4     ``scan_en``                                     1      y = 32.556
west      M4     ``ring_rst_n``, ``core_rst_n``                  2      y = 35.052, 35.148
west      M4     ``ring_clk``                                    1      y = 50.316
west      M4     ``ring_out_data``, ``ring_out_frame``           9      y = 54.636 to 56.172, 55.212
west      M4     ``scan_in[8:0]``                                9      y = 62.988 to 63.756
west      M4     ``scan_out[8:0]``                               9      y = 63.852 to 64.620
========  =====  ==============================================  =====  ====================================

Metal layers
------------

The router takes signals on M2 to M6 in the partitions and M2 to M7 at the top,
and clock nets on M4 and above. M1 carries only the cells' own pins and the
supply rails, so no signal wire lies on it. M8 and M9 carry only the top's
supply grid. Sign-off's wire lengths of r20 show exactly this use.

=====  ==================================  ===============================================  ==========  ==========
Layer  Partition                           Top                                              Partition   Top signal
                                                                                            signal      wire (um,
                                                                                            wire (um)   r20)
=====  ==================================  ===============================================  ==========  ==========
M1     cell pins, rails                    cell pins, rails                                 0           0
M2     signals, rails                      signals, rails                                   25,945      57,278
M3     signals                             signals                                          56,594      63,462
M4     signals, clock                      signals, clock, west pins                        31,878      82,797
M5     signals, clock, straps every        signals, clock, south pins, straps every         38,934      42,865
       2.16 um                             2.16 um
M6     signals, clock, straps every        signals, clock, straps every 4.32 um             11,471      53,522
       4.32 um, supply pins
M7     none                                signals, clock, 0.544 um straps every 5.4 um     0           18,491
                                           onto the partitions' M6 pins
M8     none                                2.0 um straps, one of each rail every 6.08 um    0           0
M9     none                                as M8, and the block's supply pins               0           0
=====  ==================================  ===============================================  ==========  ==========

Over the block the chip routes nothing on any layer. Its bumps land on the M9
straps from above (see Power).

Clocks
------

``core_clk``
^^^^^^^^^^^^

The block constrains ``core_clk`` as an ideal clock at its pin with no source
latency, driven by a ``BUFx4_ASAP7_75t_L`` whose own input switches in 0 ps.
Into the pin's 2.52 fF that gives about 17 ps of transition at SS, by the kit's
SS table for that cell. The constraints carry 20 ps of setup and 8 ps of hold
uncertainty on every path, and the jitter of the chip's clock must fit within
them.

==============================================  ==================================================  ================
Item                                            Value                                               Run
==============================================  ==================================================  ================
Period                                          677.97 ps (1.475 GHz) at SS, 0.63 V, 100 C           constraints
Source latency, transition at the pin           0 ps, about 17 ps at SS (see above)                 constraints
Pin capacitance                                 2.52 fF at SS                                       r20 views
Mean arrival at the top's registers             259.5 ps SS, 199.3 ps TT, 166.7 ps FF               r20 sign-off
Top's port registers, off that mean             at most 3.2 ps at SS (limit 33.9 ps)                r20 sign-off
Flops and SRAM clock pins, both levels          228.7 to 282.1 ps at SS, skew 53.4 ps               r20 own checks
Arrival at the partitions' clock pins           96.1 to 114.5 ps at SS                              r20 own checks
Clock tree path of the model, 20 ps at the pin  203.8 ps min, 265.6 ps max (rise, SS)               r20 views
Minimum period of the model                     660.98 ps SS, 483.26 ps TT, 391.48 ps FF            r20 views
Minimum pulse width of the model                94.9 ps high, 127.6 ps low (SS, 0 ps transition)    r20 views
==============================================  ==================================================  ================

The budgets of ``bin_*``, ``coef_*`` and ``tcorr_*`` count from the mean arrival
of ``core_clk`` at the top's own registers, not from the pin, and the top's port
registers are clocked within a few ps of that mean. The chip must
therefore clock its registers at the far end of these buses (the equalizer's
bin and coefficient registers and the interpolator's input register) at that
same instant, which is 259.5 ps at SS and 166.7 ps at FF after its clock
reaches our ``core_clk`` pin. Any error in that balance comes straight off a
budget. For example, if the equalizer's bin registers are clocked 40 ps after
ours, its 270 ps shrinks to 230 ps. If they are clocked 40 ps before ours,
their data can change 40 ps before our registers sample it, against a minimum
input delay of 0, and the chip's path then needs 40 ps of its own delay to
hold. The Liberty models carry the block's clock tree path as min and max
tables against the pin's transition, so a clock tree builder that reads them
balances this by itself.

``ring_clk`` and the shift clock
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``ring_clk`` is 125 MHz (8 ns) and asynchronous to ``core_clk``, and the chip
needs no phase relation between the two. Every crossing inside the block passes
a ``ted_sync`` synchronizer or is held data qualified by one. Its pin is on the
west edge with the ring ports, and it is constrained like ``core_clk``.

==============================================  ==================================================  ================
Item                                            Value                                               Run
==============================================  ==================================================  ================
Period                                          8000 ps                                             constraints
Mean arrival at the top's registers             287.7 ps SS, 231.5 ps TT, 202.3 ps FF               r20 sign-off
Arrival at every flop of both levels            275.3 to 306.2 ps at SS, skew 30.9 ps               r20 own checks
==============================================  ==================================================  ================

In scan test the tester drives both clock pins at 10 ns (100 MHz), in phase.
The block has no clock multiplexer, so the chip must switch the test clock
onto ``core_clk`` and ``ring_clk`` itself. ``views/ted_top_shift.sdc`` times
that mode.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low and asserted asynchronously.
Each passes a two-flop synchronizer at the top and is then registered once at
the top and once in each partition, and every functional flop takes it
synchronously. The clock of a domain must therefore run while its reset is
low. Each pin is bounded to 677.97 ps to its synchronizer with no removal
check, so the chip can drive either reset from any clock or from none. The
synchronizer's recovery check passed with 557.2 ps of slack at SS (r20
sign-off).

A power-on sequence is:

1. Start both clocks and pull both resets low, in either order.
2. Release them in either order. If E is the first ``core_clk`` edge that
   sees ``core_rst_n`` high, coefficient pairs are accepted from the pin cycle
   that ends at edge E+3 and blocks from the one that ends at E+4. Ring frames
   are accepted likewise from R+3 (*Interfaces of the timing-error detector*,
   section "Resets").
3. Write ``GAIN``, ``FLOOR`` and the partitions' ``CTRL`` over the ring where the
   reset values do not suit.
4. Send all 36 coefficient pairs. A block is qualified only when every
   partition's table holds all 12 of its groups written since the core reset.
5. Write ``CTRL.enable`` = 1 at node 6. Until then every block still gives a
   ``tcorr_valid``, with ``tcorr_data`` = 0.

A reset of one domain alone leaves the other running. Note that a ring reset
alone returns every ring register to its reset value, ``CTRL.enable`` = 0 among
them, and the core takes those values by the reload that follows, so a ring
reset opens the loop until software writes ``CTRL`` again. A core reset of
any length, even shorter than a ring cycle, reloads the ring registers into the
core. The shortest core reset in the testbench is three core cycles (run
``short_core_reset``). *Interfaces of the timing-error detector*, section
"Where requests meet", gives every case.

Data ports and their budgets
----------------------------

Every input is constrained as driven by a ``BUFx4_ASAP7_75t_L``. Budgets are
in ps from the mean clock arrival at the top's own registers (see Clocks).

================================  =====  ===================  ===================  =====  ==============================
Ports                             Dir    ``func`` max / min   ``shift`` max / min  Load   Sign-off at the port (r20)
================================  =====  ===================  ===================  =====  ==============================
``bin_*``                         in     270 / 0              3200 / 0                    met
``coef_*``                        in     300 / 0              3200 / 0                    met
``tcorr_*``                       out    340 / 0              3200 / 0             10 fF  +122.3 ps setup SS,
                                                                                          +67.4 ps hold FF
``ring_in_*``                     in     3200 / 0             3200 / 0                    met
``ring_out_*``                    out    3200 / 0             3200 / 0             5 fF   met
``scan_in``, ``scan_out``         both   cut                  3200 / 0             5 fF   met
``scan_en``                       in     held at 0            3200 / 0                    met
``test_mode``                     in     held at 0            held at 1
``core_rst_n``, ``ring_rst_n``    in     asynchronous         asynchronous                recovery +557.2 ps SS
================================  =====  ===================  ===================  =====  ==============================

The ring ports are timed against ``ring_clk`` and ``scan_in[8]`` and
``scan_out[8]`` against the ring chain's clock, every other port against
``core_clk``.

In functional operation the chip must tie ``scan_en`` and ``test_mode`` low,
and it should tie the ``scan_in`` pins low or drive them from its test
controller. At the worst paths the top has +20.3 ps of setup slack at SS and
+10.9 ps of hold slack at FF, and the partition +16.6 ps and +9.0 ps (r20
sign-off).

*Bins.* A block is 12 consecutive cycles of ``bin_valid``, the first with
``bin_start``, and blocks may follow each other with no gap or any gap
(*Interfaces of the timing-error detector*, section "Bin port"). ``bin_valid``
and ``bin_start`` fan out unregistered from the centre to all six partitions,
and the block's own budgets cover that route. At full rate a correction leaves
every 12 cycles, 37 cycles after row 11 of its block is at the pins (the bench
figures of r20's sign-off, against a bound of 45).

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
I. The first correction is 62 + 0 = 62, and after 100 blocks it is
62 + 97 = 159. In the bench's ``fade`` run the interpolator that it models ended
at a phase of 1,020,290 (r20 sign-off).

Register ring
-------------

The ring is a byte stream on ``ring_clk``. A frame is a header byte with
``ring_in_frame`` high and then two data bytes, low byte first, with the frame
bit low. The header holds the write bit (7), the node (6:4, partitions 0 to 5
and the top 6) and the register (3:0). The stream passes the top's node,
partitions 0 to 5 and an output register, so every byte leaves at
``ring_out`` 8 ring cycles after it enters. A read comes back in the same frame
with its data bytes replaced. The registers, and what happens when a frame
meets a reset or another frame, are in *Interfaces of the timing-error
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

A write reaches the core one to two ring cycles after its high byte passes the
node. The ring master on the chip must not start a header inside a frame, since
a node then drops the frame in progress without writing.

Power
-----

The block has one supply pair, VDD and VSS, at 0.70 V typical (0.63 V at SS),
and no power ring. Its only supply pins are its M9 straps, 2.0 um wide, which
run the full height of the block (y = 1.071 to 153.099 um). VSS has 77 of them,
the first at x = 1.08 um, and VDD 76, each 3.04 um east of a VSS strap, so
every rail has a strap every 6.08 um. The chip's bumps land on them from
above.

Sign-off analysed the top's drop with each rail fed at the bumps of a 50 um
grid, pads of 16 um, and each bump modelled as points every 4 um along the two
or three M9 straps of its rail under the pad. VSS's grid is VDD's moved by
25 um in x and y. The top row of VSS bumps overhangs the north edge by about
4 um. If the chip's bumps stand elsewhere relative to the block, the feed
points must be written again (``scripts/bump_sources.py`` writes them into the
top's sign-off configuration) and the top's ``ir`` check run again.

======  =====  ========================================  ===========  ===================================  ============
Rail    Bumps  Bump centres (um)                         Feed points  Current                              Run
======  =====  ========================================  ===========  ===================================  ============
VDD     27     x = 25 + 50 i (i = 0 to 8), y = 25, 75,   360          487.6 mA, 18.1 mA a bump on average  r20 sign-off
               125
VSS     27     x = 50 + 50 i (i = 0 to 8), y = 50, 100,  299          487.6 mA, 18.1 mA a bump on average  r20 sign-off
               150
======  =====  ========================================  ===========  ===================================  ============

The current is the block's 341.3 mW on the testbench's workload at the typical
corner, over the 0.70 V of the analysis. Of that power the six partitions draw
328.3 mW (54.72 mW each, 28.72 mW of it in the three SRAMs) and the top's own
cells 13.0 mW. ``build/handoff/ted_top/ted_top_power.txt`` lists every feed
point of every bump.

The specification's limit of 3% static drop per rail is shared between the
levels, since their drops add: 1% for the partition, fed at its M6 pins, and 2%
for the top, fed at the bumps. Both analyses take ideal supplies at their feed
points, so the drop in the package, the bumps and the chip's own wiring is not
in these figures and must be budgeted by the chip on top of them.

===============  =====  =======================  =======================  ==================
Level            Limit  VDD                      VSS                      Run
===============  =====  =======================  =======================  ==================
Partition        1%     0.586% (4.1 mV)          0.598% (4.19 mV)         r20 sign-off
Top              2%     1.614% (11.3 mV, at      1.784% (12.5 mV, at      r20 sign-off
                        ``u_partition_4``)       ``u_partition_1``)
Both levels      3%     2.200%                   2.382%                   r20 own checks
===============  =====  =======================  =======================  ==================

The worst places lie at mid-height over the partitions, half-way between bump
rows. The run record *r19 and r20: the top's IR drop, and the grid of M8 and
M9* explains why a closer bump pitch is the remaining lever.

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
0      core_clk    4,444   no     56         657             446
1      core_clk    4,444   no     56         657             446
2      core_clk    4,450   no     56         658             446
3      core_clk    4,444   no     56         657             446
4      core_clk    4,444   no     56         657             446
5      core_clk    4,449   yes    55         658             446
6      core_clk    4,443   yes    55         657             446
7      core_clk    4,448   no     55         658             445
8      ring_clk    579     yes    113        68              58
=====  ==========  ======  =====  =========  ==============  =========

The lengths come from the r20 chain reports through ``views/ted_top_scan.txt``,
which also names the first and last flop of every part. The protocol is:

* ``test_mode`` is high for the whole test. It takes both resets straight from
  their pins, past the synchronizers, and holds the SRAM enables low. The
  resets are held high and steady.
* Both clocks come from the tester at 10 ns, in phase. With ``scan_en`` high
  every chain shifts one bit at each rising edge. Loading the longest chain
  takes 4,450 cycles, 44.5 us.
* For capture, ``scan_en`` falls after a shift edge, one rising edge of both
  clocks captures, and ``scan_en`` rises again before the next edge.
  ``scan_en``, ``scan_in`` and ``scan_out`` have 3.2 ns budgets at the shift
  clock.
* ``scan_en`` is also the test enable of every clock gate.

Our scan shift simulation of the routed netlists on r20 shifted through all
nine chains at once, captured once and unloaded, with no wrong bit among 4,490
shifted and 39,858 unloaded bits. At that capture 768 flops took an unknown
value from the SRAMs, whose enables ``test_mode`` holds low. Test patterns must
mask those flops.

Known limitations
-----------------

The first six rows are sign-off's own notes in the r20 reports. None of them
failed a check, but each leaves something unchecked that a chip team would
otherwise assume.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Limitation
     - What it means for the chip (r20)
   * - DRC on sampled windows
     - The deck ran on 36 of the partition's 91 windows and 151 of the top's
       752. A second draw (``--seed 2``) passed too. Markers in rules that
       stock blocks also break (24,470 in 13 rules at the partition, 260,812 in
       15 at the top) are not judged. The chip's full DRC is the first to see
       every window.
   * - LVS without device extraction
     - ASAP7 has no LVS deck, so sign-off traced the GDS's metal and vias to
       the cells' pins and extracted no device. At the top the partitions were
       traced to their pins only.
   * - SRAM without layout
     - ``fakeregfile_32x46`` is an abstract of the kit. The GDS holds its 18
       instances as empty cells, and DRC and LVS took them as their LEF pins.
       The chip must bring in a real macro with the same footprint and pins,
       and its Liberty at every corner.
   * - SRAM's typical-only Liberty
     - Timing through the SRAMs uses the typical view derated by 10% each way,
       and their power is that view plus the specification's 1.5 mW each.
       Timing of those paths, the power and the IR drop are estimates.
   * - Equivalence points left to random cycles
     - The routed netlists were proved equal to the RTL except for 18 of the
       top's 14,147 compare points and 1,738 of the partition's 16,566, which
       rest on 64 random runs of 20,000 cycles without a difference. The
       comparison held ``scan_en`` at 0 and left out the scan outputs.
   * - Power and parasitics
     - Activity comes from a simulation without cell delays, so glitch power is
       left out. One set of RC rules serves both corners, so the SS and FF
       SPEF files hold the same parasitics. The kit has no antenna rules, and
       none were checked.
   * - Test
     - Paths between ``core_clk`` and ``ring_clk`` have no hold check in any
       mode, so patterns must not rely on a capture from one domain into the
       other. No test patterns, fault coverage or memory test come with the
       block.
   * - Testbench
     - Negative saturation of the integrator and of ``tcorr_data`` was never
       reached in simulation (sign-off's coverage), and the mutants that
       survive are listed in *Verification plan*, section "Known weaknesses".
   * - Top timing at sign-off
     - Sign-off timed the top with the partition's timing model. Flat timing
       of both levels with their extraction is our own check. It passed in
       both modes at SS and FF, with +12.2 ps of setup and +10.1 ps of hold
       slack at the worst paths.

Open items
----------

``signoff/pending`` lists no open item for r20, and no target of the
specification is missed. The following were not part of any recorded run of
r20:

* The hand-off views were written after r20's sign-off runs, which listed no
  view to compare with a fresh build. The sign-off configurations now list
  them, so the next whole run compares the committed views with the ones it
  builds.
* The top's timing models have not yet been compared with flat timing of the
  routed top, port group by port group, at SS and FF.
* The clock-latency windows of both levels (``constraints/clock_latency.toml``)
  were added after r20, and r20's clock table did not check them.
