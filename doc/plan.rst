Band-edge timing-error detector: specification and plan
=======================================================

The detector sits beside the frequency-domain dispersion equalizer of a
long-haul coherent receiver, one per carrier. For every 2,048-point block the
equalizer forwards the 144 lowest and 144 highest bins of both polarizations.
We demultiplex each bin by a small Jones matrix from the MIMO equalizer,
correlate each lower-edge bin with its upper-edge partner, and sum the four
cross-polarization correlations over the block. The phase of the determinant
of the summed 2x2 correlation matrix is the timing error. Unlike the phase of
a single polarization's tone, it does not vanish when differential group delay
cancels that tone. A proportional-integral loop filter turns it into one
timing correction per block for the interpolator.

The ports, registers and protocols are in the interface document
(*Interfaces of the timing-error detector*). This document gives the
arithmetic, bit for bit, the pipeline, and the floorplan and clocking. The
Python reference model (``model/ted_model.py``) follows this text exactly.

Levels and sizes
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Holds
   * - Partition
     - ``ted_partition``
     - ``u_partition_0`` to ``u_partition_5``, all R0
     - bin store (three ``fakeregfile_32x46``), coefficient tables, ``LANES``
       lanes, lane sum, ring node
   * - Top
     - ``ted_top``
     - one
     - clock and reset, coefficient fan-out, combiner, determinant, phase,
       loop filter, ring node

``LANES`` is 2 (1 is allowed) and is set in ``ted_pkg``. It is never
overridden at the instance, since a hardened block has one netlist.

The requirements estimate about 45,000 cells a partition and 30,000 at the
top, about 300,000 as placed. At ``LANES`` = 2, its largest value, the frozen
RTL synthesizes to fewer:

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized cells
     - Placed cells (taps, fill, tree and repair included)
   * - ``ted_partition``, each
     - 30,666
     - 36,062
   * - ``ted_top``, own cells
     - 17,451
     - 27,534
   * - Six partitions and the top
     - 201,447
     - 243,906

The figures are sign-off's ``synth_cells`` and ``placed_cells`` of release
1.2, layout run r39 for the partition and r54 for the top, whose own cells
take 3,944.8 um2.
The cells came out larger on average than the estimate assumed (about
0.15 um2 of standard-cell area a cell in the partition, against the 0.11 um2
that 45,000 cells in the planned area imply), because synthesis maps the
multipliers and adders to wide compound cells. The area, from which the
outline was derived, is the planned one. Neither level was padded nor cut to
reach the estimate.

Data flow
---------

A block is 12 rows in 12 pin cycles. Partition *p* takes bins 4p to 4p+3 of
each row, so in row *r* it sees the four-bin group 6r+p. Over a block it owns
12 of the 72 groups (slots 0 to 11, slot *s* being group 6s+p) and 24 bin
pairs. The lower bin of a pair is bin *j* (0 to 3) of row *c* (0 to 5) and its
partner is bin *j* of row c+6.

Bin store
^^^^^^^^^

The partition registers each row at its pins and writes it, 128 bits, into the
three SRAMs, which act as one 138-bit by 32-word memory (bits 128 to 137 are
written as 0). Row *r* of an even block goes to word *r* and of an odd block
to word 16+r, which is the double buffer. Even and odd count blocks since the
core reset, the first being even. Read and write ports both run on
``core_clk``. Our SRAM model overwrites a word on a write (the kit's model ORs
new data into it) and returns unknown data after a cycle without a read, which
the lanes never use.

Read sequencer
^^^^^^^^^^^^^^

Once row 6 is written, the read sequencer reads row 0, row 6, row 1, row 7 and
so on, one row a cycle, 12 reads in 12 cycles. Each row pair gives four bin
pairs. At full rate the reads of block *n* overlap the writes of block n+1's
rows 0 to 5 into the other half, and the last of them falls in the cycle in
which block n+1's row 6 is written.

The read of row 0 is the *lane-side block start*. At the edge that ends that
cycle the partition copies its shadow coefficient table into the active table
and selects the read half. The read of row 11 carries a *last* mark down the
lane pipeline; the lanes close their accumulators when the products of that
read reach them, and the partition then raises ``corr_valid``. Nothing closes
a block except its own last mark, so a pause in the input never holds back a
correction.

Lane arithmetic
^^^^^^^^^^^^^^^

Each sample is 8-bit I and Q. The Jones matrix entries are 6-bit signed
complex values in units of 1/16. For a bin (X, Y) and matrix M of its group,

* S_X = m00 X + m01 Y and S_Y = m10 X + m11 Y, exact complex integer sums
  (each real and imaginary part lies within +-16384);
* X' = sat10((S_X + 8) >> 4) and Y' likewise, separately for the real and the
  imaginary part, where ``>>`` is an arithmetic shift and sat10 clamps to
  [-512, 511].

The lower bin uses its own group's matrix (slot *c*) and the upper bin its own
(slot c+6). For lower bin L = (X_L', Y_L') and upper bin U = (X_U', Y_U'), with
``*`` the complex conjugate, the four products are exact:

* P_XX = X_L' * conj(X_U')
* P_YY = Y_L' * conj(Y_U')
* P_XY = X_L' * conj(Y_U')
* P_YX = Y_L' * conj(X_U')

Each part of a product lies within 2^19. The partition adds its pairs' products
over the block, exactly, into eight 26-bit signed sums (24 pairs reach at most
24 x 2^19). With ``LANES`` = 2 every pair counts. With ``LANES`` = 1 only bins
0 and 2 of each row pair count, 12 pairs a block. When the partition's
``include`` bit is 0 every product counts as zero, and ``corr_valid`` still
comes.

``corr_full`` is 1 when all 12 slots of the table that the block used had been
written since the partition's core reset. A core reset clears both tables to
zero matrices as well as the written flags.

Coefficient tables
^^^^^^^^^^^^^^^^^^

The top registers the coefficient bus at its pins and again in each half of
the south strip, and sends it to all six partitions. Partition *p* registers
it once more and keeps the groups with g mod 6 equal to *p* in its shadow
table: an even partition takes the low group of pair i = 3s + p/2, an odd one
the high group of the same pair, into slot *s* (p/2 rounds down). A group is
written whole. The active table is a copy of the shadow table taken at the
lane-side block start. Counting the stages, a group presented in pin cycle *t*
is in the shadow table from cycle t+4, and block *n*'s copy is taken at the
edge that ends pin cycle T(n)+8, so the group applies to block *n* if
t <= T(n)+4.

Combiner, determinant and phase
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The top adds the partitions' matrices when ``corr_valid`` is high from all six
in the same cycle: neighbours in pairs above them, then the three pair sums at
the centre, giving eight 28-bit sums C_XX, C_YY, C_XY and C_YX.

*Normalization.* Let m be the OR, over the eight words, of each word XORed with
its own sign extension, and k the index of m's highest set bit (k = 0 if m is
0). The shift is s = max(0, k-10), and each word becomes N = C >> s, which fits
in 12 bits signed. One shift serves all eight words, so the determinant's phase
is unchanged.

*Determinant.* D = N_XX N_YY - N_XY N_YX, exact, 26-bit signed real and
imaginary parts.

*Qualification.* A block is *qualified* when every partition reported
``corr_full`` = 1 and max(\|D_re\|, \|D_im\|) >> 10 >= ``FLOOR`` (the top's
register, reset value 4).

*Second normalization.* As above over the two parts of D, with s2 =
max(0, k2-14), giving 16-bit signed A = D >> s2.

*Quadrant fold.* If A_re < 0 the vector is negated and the angle starts at
-32768, otherwise at 0. The folded x and y are 18-bit signed.

*CORDIC.* Twelve vectoring iterations, i = 0 to 11. If y >= 0:
x' = x + (y >> i), y' = y - (x >> i), z' = z + a_i. Otherwise x' = x - (y >> i),
y' = y + (x >> i), z' = z - a_i. x and y are 18-bit signed (they cannot
overflow), z is 16-bit and wraps. The angle unit is 2^-16 of a turn, so
-32768 is -pi. The constants a_i = round(atan(2^-i) x 65536 / (2 pi)) are
8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5.

The phase error e is the final z, a 16-bit signed angle. D = (0, 0) gives
e = 8192 + 4836 + ... + 5 = 18177 from the iterations, and such a block is
qualified only when ``FLOOR`` is 0, so a ``FLOOR`` of at least 1 holds the
integrator through a fade.

Loop filter
^^^^^^^^^^^

The integrator I is 24-bit signed, reset to 0. The top's register ``PRESET``
holds a signed 16-bit value P, the value from which the loop starts when it
closes. The loop filter does not use the core copy's ``enable`` directly but a
*loop enable*, a flop that copies it in every cycle. The loop enable is 0 in
core reset, and also in the first cycle after the core copy takes a reload
that carries the ring node's open flag (Register ring and the two domains).
In every cycle in which the loop enable is 0, I loads P x 2^8. That value
always fits in 24 bits, so the load needs no saturation.

A block is processed with the loop enable of the cycle in which the loop
filter takes its phase error e. A second flop, the block enable, carries that
value with the block to the correction register. For a block with enable 1:

* qualified: I = sat24(I + ((e << 8) >> ki_shift)), and the proportional term
  is e >> kp_shift;
* not qualified: I holds and the proportional term is 0;
* ``tcorr_data`` = sat16(proportional + (I >> 8)), using the new I.

A block with enable 0 leaves I alone, and its ``tcorr_data`` is 0 although I
need not be 0. ``tcorr_data`` is a per-block increment. Through a fade the interpolator keeps turning at the integrator's rate, and a stale
proportional term never drives it. sat24 and sat16 clamp to the signed range.

When the loop closes, I holds exactly the P of the reload that closed it, and
the first block updates from it, qualified or not. A ``PRESET`` write while
the loop is closed changes nothing until the loop is next opened. ``INTEG``
reads I[23:8], so it reads P while the loop is open. For example, with
P = 0x0400 and the reset gains (``kp_shift`` 4, ``ki_shift`` 10), I is held
at 0x040000 and every correction is 0 while the loop is open. If the first
closed block is unqualified its correction is 1024. If it is qualified with
e = 1003 it adds 250 to I, which leaves I >> 8 at 1024, and its correction is
1024 + 62 = 1086. The cycle rules, and where requests meet, are in the
interface document, section "Loop enable and preset".

Latency
^^^^^^^

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles (pin cycle of row 11 = 0)
   * - partition input register, SRAM write
     - 2
   * - reads to row 11 and its SRAM read (row 11 is read 7 cycles after it is
       written)
     - 7
   * - row register, first and second bin pairs of the row pair to the lanes
     - 3
   * - lane: Jones multiply and rounding
     - 3
   * - lane: correlation products
     - 2
   * - lane: accumulate and close
     - 1
   * - lane sum, ``corr_*`` register
     - 1
   * - top: capture, pair sums, centre sum
     - 3
   * - top: normalization
     - 2
   * - top: determinant
     - 3
   * - top: second normalization, fold, qualification
     - 2
   * - top: CORDIC at 2 iterations a cycle
     - 6
   * - top: loop filter, ``tcorr_*`` register
     - 2
   * - total
     - 37, against a bound of 45

The loop latency is 37 cycles, 19 from row 11 at the pins to ``corr_valid`` at
the partition pins and 18 in the top. The testbench measures it in its
``workload`` run and prints it as ``FIGURE loop_latency_cycles``. Every stage
is sized for about 500 ps of logic at SS, after clock-to-output, setup,
uncertainty and derates.

The loop enable and the block enable sit beside the loop filter's registers
and add no stage. At full rate a correction leaves every 12 cycles.

Register ring and the two domains
---------------------------------

The ring runs on ``ring_clk`` through the top's node (node 6), partitions 0 to
5, and an output register at the top. Its frames and registers are in the
interface document.

Each node holds the master copy of its RW registers in the ring domain. Core
logic never reads them directly. It works from a core copy, which the node
reloads whole by a four-phase handshake: the ring side loads a holding
register, raises a request through a ``ted_sync`` synchronizer, and the core
side copies the holding register when the synchronized request is high and its
acknowledge is low, then raises its acknowledge. The holding register does not
change while the request is high, so the core copy never tears. A write during
a reload marks the copy dirty, and a second reload follows.

A reload is started by a write to the node, by the end of a ring reset (the
dirty mark resets to 1), and by the core domain's reload request. That request
is a core-domain flop that resets to 1 and clears only when a reload lands, so
a core reset of any length, even one that the ring clock never samples, gets a
full reload.

Snapshots go the other way with a second four-phase handshake. The ring side
requests continuously; the core side captures its status words into a holding
register when the synchronized request is high and its acknowledge low, and
the ring side copies them when it sees the acknowledge. The core-side holding
register has no reset, since the ring side copies it only after a completed
capture.

The top's node has four RW registers (``CTRL``, ``GAIN``, ``FLOOR`` and
``PRESET``), all reloaded together. Its ring side also keeps a sticky open
flag. Every write of ``CTRL`` with bit 0 = 0 sets it, and it is cleared when
the holding register loads, unless such a write arrives in that same ring
cycle. One more bit of the holding register carries it across. When the core
copies a holding register whose open bit is 1, it forces the loop enable to 0
for one cycle, so that the loop filter sees an open and a close and the
integrator restarts from ``PRESET``. The flag is needed because a reload copies
the master as it stands, so a write of ``CTRL`` = 0 followed by ``CTRL`` = 1
before the reload of the 0 would otherwise reach the core as a 1 alone. A ring
reset clears the flag, and the reload after it carries ``enable`` = 0 anyway.

At power-on the core domain can leave reset while the ring side still holds
a random state, with a reload request already high and nothing written in
the holding register. The top's node therefore has a fresh-request guard,
and copies only a request that it has seen rise after its core reset ended
and its synchronizer settled (two cycles). The skipped request is still acknowledged, and the reload that the
core reset asks for follows it. The partitions' nodes copy any request.

The preset and the guard take these flops in the top's node and loop filter,
each on the clock and clock gate of its own register group:

.. list-table::
   :header-rows: 1

   * - Flops
     - Clock
     - Clock gate
     - Count
   * - ``PRESET`` master copy
     - ``ring_clk``
     - master copy's gate
     - 16
   * - ``PRESET`` and the open bit in the holding register
     - ``ring_clk``
     - holding register's gate
     - 17
   * - ``PRESET`` core copy
     - ``core_clk``
     - core copy's gate
     - 16
   * - Open flag
     - ``ring_clk``
     - none
     - 1
   * - Loop enable, block enable
     - ``core_clk``
     - none
     - 2
   * - Fresh-request guard (two settling flops and the armed flag)
     - ``core_clk``
     - none
     - 3

Resets
^^^^^^

``core_rst_n`` and ``ring_rst_n`` are asserted asynchronously at the west edge
and released by two-flop reset synchronizers (``ted_reset_sync``) at the top.
The top registers each synchronized reset once and sends the result to every
partition, which registers it again. Every functional flop uses a synchronous
reset, since the kit's scan flops have none. A clock gate passes its clock
while its domain is in reset, so that every gated register sees its reset. In
scan test, ``test_mode`` bypasses the synchronizers.

The interface document states when each port accepts transfers after a reset,
and what a reset of one domain does to the other.

Scan and clock gating
^^^^^^^^^^^^^^^^^^^^^

Scan is full scan with 8 chains on ``core_clk`` and one on ``ring_clk``. The
flops are replaced by scan flops after the floorplan and stitched by location
after the first placement. A lockup latch ends each chain inside a partition,
so the shift path from one partition to the next gains half a cycle of hold.
No chain ends on a synchronizer's first stage.

Clock gates (``ted_clock_gate`` around the kit's ICG) serve the coefficient
tables, the accumulators and the ring registers. Their test enable is
``scan_en``. Port registers, ``corr_*`` among them, are not gated, because a
gate's delay would pull them off the mean arrival of the other port registers.

The ``PRESET`` bits of the ring node's master, holding and core-copy
registers sit behind the same clock gates as the other bits of those
registers. Every chain keeps to one clock, so the ``ring_clk`` flops are all in
chain 8, and the floorplan check fails on a chain that mixes the clocks.

Floorplan
---------

The die is about three times as wide as it is tall. The six partitions stand in
a row along the south edge with channels of at most 12 um between them. A
south strip about 8 um tall holds the coefficient fan-out and the clock trunk,
and a north strip about 20 um tall holds the combiner, normalizer,
determinant, phase and loop filter, with the ring domain of the top's ring node
at its west end. The core clock pin is at the centre of the south edge.

Inside a partition the three SRAMs are stacked along the east edge in the
lower half, flush with the edge, their pins facing the logic. Input registers
and the coefficient tables sit along the south edge, the lanes above them, and
the accumulators and ``corr_*`` registers along the north edge.

Partitions route on M1 to M6, with M1 rails and M5 and M6 straps, and are
pinned on M6. The top routes up to M7, reaches the partitions' M6 pins with M7
straps, and carries its own grid on M8 and M9. The specification's IR-drop
limit of 3% is shared as 1% in the partition and 2% at the top, and each SRAM
counts as 1.5 mW.

Outline
^^^^^^^

The flow sized the partition from each synthesis at 64% until the RTL
freeze, and the outline has not moved since run r09 of the layout records.
At the freeze it was fixed at that value. The frozen RTL synthesizes to
4,770 um2 of standard cells and SRAMs (the SRAMs at their LEF area of 102 um2
each, run r18), which at 64% asks for a core of 7,454 um2. The core's height is set to twice its width plus
2m + 4/3 um, where m = 1.08 um is the margin between core and die, so that the
top comes out three times as wide as it is tall:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - Partition core
     - width a whole number of M5 tracks (0.432 um), height of rows (0.27 um)
     - 60.048 x 123.660 um
   * - Partition die
     - core plus 1.08 um on each side
     - 62.208 x 125.820 um
   * - Top die width
     - 6 partitions, 5 channels of 12 um, 14.04 um at each side
     - 461.328 um
   * - Top die height
     - south strip 8.10 um, partition, north strip 20.25 um
     - 154.170 um
   * - Aspect ratio
     -
     - 2.99

After placement, clock tree, repair and fill the partition's cells fill about
76% of its core (run r16).

Top placement
^^^^^^^^^^^^^

The top's netlist is flat, and only its registers keep their unit's name.
``scripts/top_units.py`` finds each unit's cells in the synthesized netlist.
A register belongs to the unit of its name, and a combinational cell to the
unit whose registers it reaches. Where it reaches several, a logic cell joins
the one that also drives it. Each unit has a region in
``flow/ted_top/regions.txt``, whose boxes lie on the site and row grid and
clear of the partitions. The partitions stand at x = 14.064 + 74.208 i um
and y = 8.128 to 133.948 um, so the north strip's regions start at the first
row above them (y = 134.19 um). The table gives the file's figures in um
from the die's south-west corner, rounded to 0.1 um.

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
     - y (um)
     - Holds
   * - ``combiner_west``
     - 25.0 to 140.0
     - 134.2 to 141.8
     - the combiner's input registers and pair sum of partitions 0 and 1
   * - ``combiner_middle``
     - 140.0 to 320.0
     - 134.2 to 141.8
     - the same for partitions 2 and 3, and the sum of the three pairs
   * - ``combiner_east``
     - 320.0 to 460.2
     - 134.2 to 141.8
     - the same for partitions 4 and 5
   * - ``determinant``
     - 25.0 to 150.0
     - 141.8 to 153.1
     - the determinant
   * - ``normalizer``
     - 150.0 to 216.0
     - 141.8 to 153.1
     - the normalizer
   * - ``loop_filter``
     - 216.0 to 246.0
     - 141.8 to 153.1
     - the loop filter with the ``tcorr_*`` registers, and the ring node's
       ``core_clk`` registers
   * - ``phase``
     - 246.0 to 380.0
     - 141.8 to 153.1
     - the phase
   * - ``ring_west``
     - 1.1 to 25.0
     - 134.2 to 153.1
     - the ring node's ``ring_clk`` registers and synchronizers
   * - ``west``
     - 1.1 to 14.0
     - 8.1 to 133.9
     - the reset synchronizers and the ring output register
   * - ``coef_fanout``
     - 168.0 to 236.6
     - 1.1 to 8.1
     - the coefficient registers and their fan-out
   * - ``reset_copy_0`` to ``reset_copy_5``
     - 14.0 wide from 4.1, 78.2, 152.5, 236.7, 300.9 and 375.1
     - 1.1 to 8.1
     - each partition's copies of the resets

The combiner takes a band of 28 rows (7.56 um) along the partitions' north
edge, where every partition has its 210 ``corr_*`` pins. It is split by its
pairs of partitions. Each pair's input registers and pair sum stand over that
pair, the wide buses rise straight into them, and only the pair sums run
along the band to the final sum in the middle region. Above the band stand,
from west to east, the determinant, the normalizer, the loop filter and the
phase. The normalizer stands over the middle, where the final sums arrive.
With the normalizer over partitions 0 and 1 the sums ran west to it and back
east, and the global router overflowed (runs r47 and r48). The strip's east
end above the band is left free.

Routing, not area, set the regions' sizes. The normalizer is a barrel
shifter of many-input multiplexers under wide select nets, and neither it
nor the determinant routed above about 50% of its region's area over the pin
field of partition 2 (runs r46 and r49 to r52). Every region therefore holds
its synthesized cells at 25% to 43% of its area. The runs are in the run
record *Release 1.2: the top laid out to its floorplan*.

The loop filter sits above the centre channel (x = 224.7 to 236.7 um),
straight above the ``tcorr_*`` pins, so its path down to them is about
146 um long. Had it followed the ring node's core copies to the west end,
the path would be about 215 um. The result therefore crosses the die once,
from the loop filter to the pins.

The ring node is split by clock. Its ``ring_clk`` registers and synchronizers
stay at the west end, by the ring ports. Its ``core_clk`` registers (the core
copies of the four RW registers, the core side of both handshakes and the
snapshot's capture register) share the loop filter's region, because the core
copies of the gains, ``enable`` and ``PRESET`` feed the integrator within one
cycle and the snapshot reads it. The paths between the two parts are the
node's clock-domain crossings, which keep their bound of one core period
(*Port budgets and constraints*, section "Exceptions").

In the south strip the coefficient registers stand by the centre pins. Each
partition's reset copies stand at the foot of the channel west of it, about
70 um below the partition's reset pins, and partition 3's stand under its
south-west corner, beside the coefficient fan-out.

The regions guide global placement only, and the flow itself holds the units
to them afterwards. The layout tool's repairs and tree builder keep every
cell they add out of every region, and its legalizer keeps a cell that is
not a member out of a region whether the region is exclusive or inclusive.
With the north strip all regions, the buffers between north-strip cells went
down the channels and the global router overflowed. The regions therefore
leave the database after global placement (``flow/ted_top/setup.tcl``).
Before every later legalization the flow moves each unit cell that stands
outside its region to the nearest place inside it, and each logic cell, tie
cells included, out of the channels. Legalization pushes a few cells back
across an edge, so after two rounds the last few go into free legal places,
which are held while the rest is legalized.

The channels between partitions hold only buffers, inverters, clock cells and
hold buffers, since they are kept for the coefficient, scan and clock routes.
The floorplan check in CI (``scripts/check_floorplan.py``) finds the channels
from the partitions' placed boxes and fails on any other cell in them, judged
by its function, and on a unit cell outside its region.

The ``tcorr_*`` registers belong to the loop filter and stand in its region,
on the loop filter's branch of the clock tree. We chose this from placed
timing at SS of run r54 (ideal clocks, placement's wire estimates):

.. list-table::
   :header-rows: 1

   * - Stage
     - Slack (ps)
   * - core copies of the gains, ``enable`` and ``PRESET`` to the integrator
     - +36.0
   * - integrator and proportional registers to the ``tcorr_*`` registers
     - +21.5
   * - ``tcorr_*`` registers to the ``tcorr_*`` pins, about 146 um
     - +43.0
   * - integrator to the snapshot
     - +392.3

The stage into the ``tcorr_*`` registers (sum, saturation and forced-zero
select) keeps only 21.5 ps. With the registers beside the pins in the south
strip it would also carry the 146 um of wire, about 100 ps at SS. With the
registers beside the loop filter, both ends of that stage share one clock
branch, and it loses no OCV to a split near the root. The registers drive the wire to the
pins within the 318 ps that the 340 ps output delay and the 20 ps of
uncertainty leave of the period, and they must stay inside the port
registers' 34 ps window.

The pins keep the layer and order of release 1.1, because chip integration
holds the top's LEF. ``core_clk`` stands at the centre of the south edge with
a free M5 track on either side, so that no signal pin is within 0.096 um of
it. The released pin table is ``flow/ted_top/pins_release_1.3.txt``. The
floorplan places each pin from release 1.1's table
(``flow/ted_top/pins_release_1.1.txt``), with which the placement was made,
and stops on a pin that the table lacks. The top's ECO on the routed database
then moves ``core_clk`` one M5 track east and ``coef_data[15]`` to
``coef_data[95]`` two tracks east, to the released table, and routes their
nets again (``flow/ted_top/pin_eco.tcl``). The outline and the partitions'
places are unchanged.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Budget
     - Partition
     - Top
     - Limit
   * - Insertion delay at SS
     - 110 to 165 ps from its ``core_clk`` pin
     - 85 to 130 ps to the partition pins, 240 to 295 ps to its own flops
     - 640 ps
   * - Skew, SRAM clock pins included
     - inside the windows above
     - inside the windows above
     - 120 ps

Every register and SRAM clock pin of both levels is clocked at about the same
time, about 230 to 300 ps after the pin at SS. The top's tree shares its first
levels and then splits: one branch along the south strip to the six partition
clock pins, and branches for the top's own registers, delayed to the
partitions' internal latency so that no top register talks to a partition
early. The windows of both levels, at SS and FF and for ``ring_clk`` too, are
derived in *Port budgets and constraints*, section "Clock latency". The plan
first allowed 250 ps inside the partition and 300 ps to its pins; the trees
came out at about half that (runs r20 to r22), and the windows now follow them. Port
registers at each level stay within 34 ps of their mean arrival. The SRAM
clock pins are taken off the tree builder's macro tree and hung on the
register tree. ``ring_clk`` has its own tree along the north strip.

Vt use is LVT by default, SLVT only where a path needs it (at most 35% of
cells), and RVT for hold buffers.

Releases
--------

.. list-table::
   :header-rows: 1

   * - Release
     - Change
   * - 1.0, 1.0.1
     - The design as specified above without ``PRESET`` (layout runs r22 and
       r39). The integrator starts from 0 at every close.
   * - 1.1
     - ``PRESET``, the loop and block enables, the open flag and the
       fresh-request guard, added as a functional ECO to the routed top of
       release 1.0.1 (layout run e21), the partition unchanged.
   * - 1.2
     - The same function in the sources, and the top laid out again to the
       placement above, with the pins of release 1.1. The partition keeps the
       layout of release 1.0.1.
   * - 1.2.1
     - Release 1.2's placement and function, with the top's clock-tree
       stage, routing and ECO closed against every partition budget: the
       top's layout bound counts each copy as flat timing does, ``scan_en``
       reaches the partitions on a repeater chain of its own, and the pair
       sums close on the adder side (*Port budgets and constraints*, section
       "The bound of release 1.2.1"). The partition keeps the layout of
       release 1.0.1.
   * - 1.3
     - Release 1.2.1's layout with the pins of release 1.3: ``core_clk`` has
       a free M5 track on either side, moved with 81 ``coef_data`` pins by an
       ECO on the routed top. The partition keeps the layout of release
       1.0.1.

With ``PRESET`` = 0 the loop filter of 1.1 and 1.2 behaves as that of 1.0.1,
except after a write of ``enable`` = 0 followed by ``enable`` = 1 within one
reload. Release 1.0.1 then never opens the loop and keeps its integrator,
while the open flag opens it for one cycle and the integrator restarts from
``PRESET``.
