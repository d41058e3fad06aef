Interfaces of the timing-error detector
========================================

The detector has two levels. ``ted_top`` owns the clocks, resets, scan ports and
every pin that the chip sees. It holds six copies of the hardened partition
``ted_partition`` (``u_partition_0`` to ``u_partition_5``), which meet the top
only through the partition pins listed below. Everything here is stated at the
pins, so that a testbench can be written from it. Timing of the data path inside
the levels is in the plan's pipeline section.

Conventions
-----------

A *pin cycle* is one period of ``core_clk`` as seen at the top's pins. A value
presented in pin cycle *t* is captured by the rising edge that ends cycle *t*,
which we call edge *t+1*. All buses are little-endian and every signed value is
two's complement. Active-low signals end in ``_n``.

Top ports (``ted_top``)
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 12 52

   * - Port
     - Dir
     - Width
     - Clock / edge
     - Function
   * - ``core_clk``
     - in
     - 1
     - south, centre
     - Core clock, 677.97 ps (1.475 GHz).
   * - ``ring_clk``
     - in
     - 1
     - west
     - Register-ring clock, 8 ns, asynchronous to ``core_clk``.
   * - ``core_rst_n``
     - in
     - 1
     - west, async
     - Core-domain reset. Asserted asynchronously, released through a
       synchronizer.
   * - ``ring_rst_n``
     - in
     - 1
     - west, async
     - Ring-domain reset, likewise.
   * - ``bin_data``
     - in
     - 768
     - ``core_clk``
     - 24 bins per cycle. Bin *k* is ``bin_data[32k+31:32k]`` with X in the low
       half and Y in the high half. Each polarization is I in the low byte and
       Q in the high byte.
   * - ``bin_valid``
     - in
     - 1
     - ``core_clk``
     - High on each of the 12 rows of a block.
   * - ``bin_start``
     - in
     - 1
     - ``core_clk``
     - High with row 0 of a block, together with ``bin_valid``.
   * - ``coef_data``
     - in
     - 96
     - ``core_clk``
     - Two Jones matrices: group 2i in ``[47:0]`` and group 2i+1 in
       ``[95:48]``.
   * - ``coef_group``
     - in
     - 6
     - ``core_clk``
     - Pair index i, 0 to 35. Larger values are ignored.
   * - ``coef_valid``
     - in
     - 1
     - ``core_clk``
     - Qualifies ``coef_data`` and ``coef_group``. May be high in any cycle.
   * - ``tcorr_data``
     - out
     - 16
     - ``core_clk``
     - Signed timing correction for one block, an increment that the
       interpolator adds to its phase.
   * - ``tcorr_valid``
     - out
     - 1
     - ``core_clk``
     - One cycle for each accepted block.
   * - ``ring_in_data``, ``ring_in_frame``
     - in
     - 8, 1
     - ``ring_clk``
     - Register ring input.
   * - ``ring_out_data``, ``ring_out_frame``
     - out
     - 8, 1
     - ``ring_clk``
     - Register ring output.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9, 9
     - see below
     - Chains 0 to 7 on ``core_clk``, chain 8 on ``ring_clk``.
   * - ``scan_en``
     - in
     - 1
     - async
     - Shift enable. Low in functional operation.
   * - ``test_mode``
     - in
     - 1
     - static
     - High in scan test. Low in functional operation.

Partition pins (``ted_partition``)
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 62

   * - Pin
     - Dir
     - Width
     - Function
   * - ``core_clk``, ``ring_clk``
     - in
     - 1, 1
     - Clocks, from the top's trees.
   * - ``core_rst_n``, ``ring_rst_n``
     - in
     - 1, 1
     - Synchronous resets from the top's reset registers, registered again
       inside the partition.
   * - ``partition_index``
     - in
     - 3
     - Strap tied at the top, 0 to 5. Selects the coefficient groups and the
       ring node address.
   * - ``bin_data``
     - in
     - 128
     - Bins 4p to 4p+3 of the top's bus, in the same order.
   * - ``bin_valid``, ``bin_start``
     - in
     - 1, 1
     - The top's pins, unregistered.
   * - ``coef_data``, ``coef_group``, ``coef_valid``
     - in
     - 96, 6, 1
     - The coefficient bus after the top's two registers.
   * - ``corr_data``
     - out
     - 208
     - Correlation matrix of one block, eight 26-bit signed words: C_XX real
       in ``[25:0]``, C_XX imaginary, C_YY real, C_YY imaginary, C_XY real,
       C_XY imaginary, C_YX real, and C_YX imaginary in ``[207:182]``.
   * - ``corr_full``
     - out
     - 1
     - The block used a table in which all 12 of the partition's groups had
       been written since its core reset.
   * - ``corr_valid``
     - out
     - 1
     - One cycle for each closed block. ``corr_data`` and ``corr_full`` hold
       their value until the next ``corr_valid``.
   * - ``ring_in_data``, ``ring_in_frame``
     - in
     - 8, 1
     - Ring input (west edge).
   * - ``ring_out_data``, ``ring_out_frame``
     - out
     - 8, 1
     - Ring output (east edge).
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - in/out
     - 9, 9, 1, 1
     - Scan, as at the top. ``test_mode`` also holds the SRAM enables low.

Bin port
--------

A block is 12 consecutive pin cycles with ``bin_valid`` high, the first of them
with ``bin_start`` high. Rows 0 to 5 carry the lower band edge and rows 6 to 11
the upper. Bin *k* of row *r* is bin 24r+k of its edge, and its partner is bin
*k* of row r+6. Blocks may follow each other with no gap or with any gap.
``bin_valid`` without a block in progress is ignored, and so is ``bin_start``
without ``bin_valid``. Shorter blocks, a ``bin_start`` inside a block, and a
gap inside a block are outside the protocol:
the outputs for that block and the next one are then undefined, and the
detector is back in step from the next block whose ``bin_start`` comes at least
24 cycles after the last ``bin_start``.

Coefficient port
----------------

Each ``coef_valid`` cycle writes two groups. Group *g* is a 2x2 complex matrix
of 6-bit signed values in units of 1/16:

.. list-table::
   :header-rows: 1

   * - Bits of the 48-bit group
     - Entry
   * - ``[5:0]``, ``[11:6]``
     - m00 real, imaginary
   * - ``[17:12]``, ``[23:18]``
     - m01 real, imaginary
   * - ``[29:24]``, ``[35:30]``
     - m10 real, imaginary
   * - ``[41:36]``, ``[47:42]``
     - m11 real, imaginary

A group presented in pin cycle *t* applies to block *n* if t <= T(n) + 4, where
T(n) is the pin cycle of block *n*'s ``bin_start``, and to every later block
until it is written again. Only a whole group is replaced: a block's table can
hold groups of different refresh rounds. A write in pin cycle T(n)+4 and a
write in T(n)+5 therefore fall on opposite sides of block *n*.

Correction port
---------------

``tcorr_valid`` rises once for each block that was accepted, in block order,
whatever the data. The loop latency, from the pin cycle of a block's row 11 to
the pin cycle in which its ``tcorr_valid`` is high, is a fixed number of cycles
(the plan gives the figure), at most 45. A block is never withheld by a pause
in the input. ``tcorr_data`` is the loop filter's increment and holds until the
next ``tcorr_valid``. A core reset sets it to 0. It is 0 for every block
processed with the loop open (section "Loop enable and preset"). With bins from
a forward DFT, a signal that lags the sampling instants by tau symbol periods
turns det C by +4 pi tau, so e is positive, and a positive ``tcorr_data`` asks
the interpolator to sample later.

Register ring
-------------

The ring is a byte stream on ``ring_clk``. A frame is three bytes in
consecutive cycles: a header with ``ring_in_frame`` high, then the low and the
high data byte with the frame bit low.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - 7
     - 1 for a write, 0 for a read
   * - 6:4
     - Node: partitions 0 to 5, the top 6. Node 7 addresses nobody.
   * - 3:0
     - Register

Every node passes the stream on with one ``ring_clk`` cycle of delay. The
order is the top's node, then partitions 0 to 5, then an output register, so a
byte entering at ``ring_in`` in ring cycle *r* leaves at ``ring_out`` in ring
cycle r+8. On a write to itself a node takes the two data bytes and writes the
register when the high byte passes; the frame passes on unchanged. On a read
from itself it replaces the two data bytes with the register value, low byte
first. Reads of an unused register return 0, and writes to it or to a
read-only register change nothing. A header inside a frame starts a new frame,
and the node drops the one in progress without writing.

Top registers (node 6)
^^^^^^^^^^^^^^^^^^^^^^

Addresses 7 to 15 are unused.

.. list-table::
   :header-rows: 1
   :widths: 7 11 8 10 64

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0
     - ``CTRL``
     - RW
     - 0x0000
     - bit 0 ``enable``: close the loop. Bits 15:1 are stored and read back.
       A write with bit 0 = 0 also sets the open flag (section "Loop enable
       and preset").
   * - 1
     - ``GAIN``
     - RW
     - 0x0A04
     - bits 3:0 ``kp_shift``, bits 11:8 ``ki_shift``. Other bits are stored.
   * - 2
     - ``FLOOR``
     - RW
     - 0x0004
     - Unsigned qualification floor on the determinant (plan, section
       "Combiner, determinant and phase").
   * - 3
     - ``ERROR``
     - RO
     - 0x0000
     - Last phase error, snapshot.
   * - 4
     - ``INTEG``
     - RO
     - 0x0000
     - Integrator bits 23:8, snapshot. While the loop is open it reads the
       ``PRESET`` of the core copy.
   * - 5
     - ``STATUS``
     - RO
     - 0x0000
     - bit 0 last block qualified, bit 1 every partition reported
       ``corr_full`` for the last block, bits 15:8 count of corrections sent
       (modulo 256), snapshot. Other bits read 0.
   * - 6
     - ``PRESET``
     - RW
     - 0x0000
     - Signed start value P of integrator bits 23:8, whose bits 7:0 start at
       0. While the loop is open the integrator is held at P x 2^8, and when
       the loop closes it starts from there. A read returns the master copy.

Partition registers (node 0 to 5)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 8 12 8 12 60

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0
     - ``CTRL``
     - RW
     - 0x0001
     - bit 0 ``include``: when 0 the partition reports zero correlations.
       Bits 15:1 are stored. A change acts on the bin pairs that enter the
       lanes after its reload lands, so the block in flight can count part of
       the partition's pairs.
   * - 1
     - ``STATUS``
     - RO
     - 0x0000
     - bit 0 shadow table full, bits 15:8 count of blocks closed (modulo
       256), snapshot. Other bits read 0.

Master copies and snapshots
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The RW registers live in the ring domain and are the master copy. The core
domain works from its own copy, which a node reloads in full after every write
and after either domain leaves reset. A reload reaches the core one to two ring
cycles after the high byte of the write passes the node. A node starts at most
one reload every six ring cycles, so a write whose high byte passes less than
five ring cycles after the node started a reload lands up to 6.5 ring cycles
after it. The reload that follows the end of a reset reaches the core at most 8
ring cycles after the later of E and R (section "Resets"). The RO registers are
snapshots that the core domain takes on request, so a value read back is never
a mix of two samples; it can be a few ring cycles old.

More exactly, a read returns the status word as the core domain held it
between 3 and 10 ring cycles before the edge at which the node sends the read's
low byte on. For a header presented at ``ring_in`` in ring cycle *h* that is
edge h+2 at the top's node and edge h+3+p at partition *p*. The core domain
takes a snapshot about every six ring cycles, and the lower bound comes from the
synchronizer that brings its acknowledge back to the ring side.

The top's four RW registers (``CTRL``, ``GAIN``, ``FLOOR`` and ``PRESET``)
reload together, in one reload.

Loop enable and preset
^^^^^^^^^^^^^^^^^^^^^^

``PRESET`` lets the host start the loop from a known rate, typically the
``INTEG`` value of the other carrier's detector, or this detector's own value
read before the loop was opened. It holds a signed value P. While the loop is
open the integrator I is held at P x 2^8, and when the loop closes the first
block updates I from there. Every block processed with the loop open gives a
correction of 0.

*Loop enable.* The loop filter does not read ``enable`` straight from the
core copy. It works from the *loop enable*, a register that takes the core
copy's ``enable`` at every ``core_clk`` edge, so it follows the core copy one
core cycle later. The loop enable is 0 while the core domain is in reset. The
bounds on a reload in section "Master copies and snapshots" hold for the loop
enable too, this extra core cycle included.

*Per-block enable.* A block's *update cycle* is the core cycle in which the
loop filter takes its phase error, two pin cycles before the block's
``tcorr_valid``. The block is processed with the loop enable of its update
cycle, and that enable travels with the block to the correction register:

* With loop enable 1 the block updates I as in the plan's section "Loop
  filter". A qualified block adds its scaled error, an unqualified one leaves
  I as it is, and ``tcorr_data`` is sat16(proportional + I[23:8]) with the
  updated I.
* With loop enable 0 the block does not update I, and its ``tcorr_data`` is
  0 although I need not be 0.

A change of the loop enable between a block's update cycle and its correction
therefore does not split the block.

*Integrator.* In every core cycle in which the loop enable is 0 the
integrator loads P x 2^8 from the core copy's ``PRESET``. While the loop is
open it follows the ``PRESET`` of the latest reload, and when the loop enable
rises it holds exactly the ``PRESET`` of the reload that closed the loop. The
first block processed with loop enable 1 updates from that value, qualified or
not. While the loop enable stays 1 the integrator does not read ``PRESET``, so
a ``PRESET`` write while the loop is closed acts only when the loop is next
opened. P x 2^8 always fits the integrator. 0x7FFF gives 0x7FFF00, and 0x8000
gives 0x800000, its lower rail.

*Open flag.* A reload copies the master copy as it stands. A write of
``enable`` = 0 that is followed by a write of ``enable`` = 1 before a reload
has taken the 0 would therefore never reach the core. To avoid that, node 6
keeps a sticky open flag on the ring side:

* Every write to node 6's ``CTRL`` with bit 0 = 0 that the node takes sets
  the flag.
* The holding register takes the flag with the master copies, in one more
  bit, and the flag is cleared when the holding register loads. A write of
  ``enable`` = 0 that the node takes in that same ring cycle leaves it set,
  for the next reload.
* A ring reset clears it.

The core treats a reload that carries the flag as an open followed by the
close. Let L be the ``core_clk`` edge at which the core copy takes a reload.
In the core cycle that starts at edge L the loop enable is 0 when the reload
carries the flag, and the previous copy's ``enable`` when it does not. From
edge L+1 it follows the new copy. After a flagged reload the integrator
therefore takes that reload's ``PRESET`` at edge L+1, and a block whose
update cycle starts at edge L is processed open. Every write of ``enable`` = 0
opens the loop at the core for at least one core cycle, and the loop closes
from the ``PRESET`` of the reload that closes it.

*Readback.* ``INTEG`` reads I[23:8] as it stands when the core takes the
snapshot. While the loop is open it reads the core copy's ``PRESET``, and
after a close it reads that value until qualified blocks move it. A read of
``PRESET`` returns the master copy, which can differ from the value that the
integrator started from (section "Where requests meet").

*At the pins.* A testbench knows when a reload lands only within the bounds
of section "Master copies and snapshots". For a block whose update cycle
falls within those bounds it must accept the outcome of either loop enable,
and the integrator values that follow from each. Every other block has one
outcome.

Where requests meet
^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A ring write arrives while a reload is in flight
     - The reload finishes with the old value, and a second reload follows
       with the new one. The core never sees a mix.
   * - A ring write while the core domain is in reset
     - The master copy takes it, and the core gets it by the reload that
       follows the end of the core reset.
   * - A core reset of any length, even shorter than a ring cycle
     - The core copy returns to its reset value and requests a reload, which
       it holds until the reload arrives.
   * - A ring reset
     - The master copies return to their reset values, and the core copy
       follows by the reload after the ring reset ends.
   * - A frame while the ring domain is in reset
     - Dropped. Nodes in reset send zero bytes with the frame bit low.
   * - A frame in flight when ``ring_rst_n`` falls in ring cycle *A*
     - Bytes that leave ``ring_out`` up to ring cycle A+1 are unchanged. From
       cycle A+2 ``ring_out`` carries zero bytes with the frame bit low, so a
       frame whose header has left loses the rest of its bytes, and one whose
       header has not is lost whole.
   * - A read of a snapshot while the core domain is in reset
     - Returns the last snapshot taken before the reset, or 0 if a ring reset
       has cleared the snapshots since. The core side takes
       no snapshot while it is in reset, and its side of the snapshot
       handshake is not cleared by the core reset, so a snapshot copy in
       flight is never torn by one.
   * - A coefficient write in the cycle of the lane-side block start
     - Decided by the pin-cycle rule of the coefficient port.
   * - Bins or coefficients while the core domain is in reset
     - Ignored. See the reset section.
   * - A reload that changes the loop enable between a block's update cycle
       and its correction
     - The block keeps the loop enable of its update cycle. A block updated
       open gives 0 even if the loop has closed by its correction, and a block
       updated closed gives its full correction even if the loop has opened.
   * - ``PRESET``, ``CTRL`` = 0 and ``CTRL`` = 1 in back-to-back frames
     - The writes can fall into one, two or three reloads. In every case the
       write of 0 opens the loop at the core for at least one core cycle,
       either by its own reload or by the open flag, and the reload that
       carries ``enable`` = 1 also carries the new ``PRESET``. The loop
       therefore closes with the integrator at exactly the new ``PRESET``. A
       block updated before the open is processed as the loop stood before
       the writes, a block updated while the loop is open gives 0, and the
       first block updated after the close updates from the new ``PRESET``.
   * - A ``PRESET`` write whose reload lands after the close and before the
       first closed block
     - Changes nothing in the loop. The integrator keeps the ``PRESET`` of the
       closing reload, the first closed block updates from it, and ``INTEG``
       reads it until qualified blocks move it. A read of ``PRESET`` returns
       the new value, which acts from the next open.
   * - A ``PRESET`` write while the loop is closed
     - The master and core copies take it, and the integrator and the
       corrections do not change. The value acts when the loop next opens.
       The integrator is then held at it, and the next close starts from it.
   * - A ``PRESET`` write while the loop is open
     - From the edge after its reload lands, the integrator is held at the
       new value, and ``INTEG`` reads it from the next snapshot. The
       corrections stay 0.
   * - A ``PRESET`` write racing a core reset
     - The master copy takes the write in either order, as any ring write.
       From the reset until the first reload after its end, the core copy
       holds ``PRESET`` = 0 and ``enable`` = 0, so the loop is open, the
       integrator is 0 and every correction is 0. That reload carries the
       master copies as they stood when it started. If the node took the
       write before that, the loop closes from the written value (when the
       master's ``enable`` is 1). If the write met that reload in flight, the
       loop closes from the previous ``PRESET``, and the written value follows
       by a second reload and acts from the next open.
   * - A ``PRESET`` write racing a ring reset
     - The write is lost in either order. If the node took it before the
       reset, the reset returns ``PRESET`` to 0, and a frame during the reset
       is dropped. A reload already in flight can still bring the written
       value to the core copy, but the reload after the reset brings
       ``PRESET`` = 0 and ``enable`` = 0, so the loop opens with the
       integrator at 0. ``PRESET`` reads 0x0000 after the reset, and the host
       must write ``PRESET`` and ``CTRL`` again.

Resets
------

Let E be the first rising edge of ``core_clk`` at which ``core_rst_n`` is seen
high. Coefficient pairs are accepted from the pin cycle that ends at edge E+3,
and blocks whose ``bin_start`` is in the cycle ending at edge E+4 or later.
While ``core_rst_n`` is low, ``tcorr_valid`` is low within three cycles, and a
block whose correction has not left by then is lost. A core reset clears the
coefficient tables' written flags, the accumulators, the loop filter, the core
copies of the registers and the status that ``ERROR``, ``STATUS`` and the
partitions' ``STATUS`` report; the ring domain and the ring registers carry on.
A core reset also clears the loop enable and the per-block enables. The
integrator is 0 in reset, and after the release it follows P x 2^8 of the core
copy, which is 0 until the reload that follows the release brings the master's
``PRESET``. The open flag is on the ring side, so a core reset leaves it as it
is.

Likewise let R be the first rising edge of ``ring_clk`` at which
``ring_rst_n`` is seen high. A frame whose header is presented in the ring
cycle ending at edge R+3 or later is accepted by every node. An earlier frame
is taken by no node. Its bytes that reach the top's node before edge R+3 leave
as zero bytes, later ones pass on unchanged, all with the frame bit low. A ring
reset returns the RW registers to their reset values and clears the snapshots;
the core domain carries on, and takes the reset values by the reload. A snapshot
register reads 0 until the first snapshot after the reset: a read whose low
byte the node sends at edge R+6 or earlier (the top's node) or R+7 or earlier
(a partition) returns 0, and later reads follow the rule of the register ring
section. A ring reset also clears the open flag. The reload after it brings
``PRESET`` = 0 and ``enable`` = 0 to the core, so the loop opens with the
integrator at 0.

Scan
----

In scan test ``test_mode`` is high, which bypasses the reset synchronizers so
that both resets come straight from their pins, and holds the SRAM enables
low. With ``scan_en`` high every chain shifts one bit per clock from
``scan_in[i]`` to ``scan_out[i]``. The chains run from the west edge through
the top's south-strip registers, partitions 0 to 5, and the top's north-strip
registers, back to the west edge. Chain lengths are in the layout records.

With both resets high, ``test_mode`` changes nothing but the SRAM enables, so
their effect can be seen in functional operation too. A row presented in pin
cycle *t* is written into the bin store at edge t+2 (the plan's latency table).
If ``test_mode`` is high in pin cycle t+1 the word is not written, and the
block reads back what it held before, which is the same row of the block two
before it (the plan's double buffer). While a block is read, in pin cycles T+7
to T+20 of a block whose ``bin_start`` is in cycle *T*, ``test_mode`` must be
low, since the read data is then unknown.

Releases
--------

Releases 1.0 and 1.0.1 have no ``PRESET``. Address 6 of node 6 is unused
there, the open integrator is held at 0, and no open flag is kept. With
``PRESET`` = 0 releases 1.1 and 1.2 behave at the pins as 1.0.1, except when a
write of ``enable`` = 0 is followed by a write of ``enable`` = 1 before a
reload has taken the 0. Release 1.0.1 then never opens the loop, and its
integrator keeps its value. Releases 1.1 and 1.2 open the loop for one core
cycle, so the integrator restarts from ``PRESET``, which is 0 if it was never
written. The loop latency and the correction interval are the same in every
release. Releases 1.1 and 1.2 differ only in their layout.
