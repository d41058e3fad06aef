Design review
=============

The findings come from a review of the plan made before design work, from
the requirements and the plan alone, which worked concrete cases through it.
A second review of the plan added three cases (R2-1 to R2-3). Each row gives the
failing case, its severity, the fix now in the specification, and the test or
run that covers it. A run named in the last column is a testbench run
(*Verification plan*, Runs) unless it says otherwise.

A review of the change for release 1.1, the integrator preset, made by
reading the plan and the change's description, added CR-1 to CR-5, and the
change's own runs found CR-6 and CR-7. Their results are those of release
1.1, where the preset was a functional ECO on the routed top of release
1.0.1. Release 1.2 holds the preset in its sources, so the bench runs of
CR-1 to CR-3 and CR-6 run on the sources at both levels. CR-4, CR-5 and CR-7
concern how the ECO clocked, placed and stitched the new flops. In release
1.2 synthesis and the flow treat them like every other flop, and the clock
table, equivalence and the floorplan check's one-clock rule for chains cover
them on the top's layout.

A review of the change for release 1.2, the top placed to its plan, made by
reading the plan, added FP-1 to FP-3. It started from the placed top of
release 1.0.1, where the determinant and the phase stood in the channels and
the loop filter and the ring node in the south strip. The fixes are in the
top's floorplan scripts, and the results are those of layout run r54, the
top of release 1.2.

A review of the change for release 1.2.1, the top closed against the
partition budgets, made by reading the plan, added BR-1 to BR-5. It started
from run r54, where flat timing found six of the 42 budgets outside the rule.
The fixes are in the top's layout bound, clock-tree script and ECO
(``flow/ted_top/``), and the results are those of layout run r66, the top of
release 1.2.1 (``runs/release_1.2.1_layout.rst``).

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The shadow table was copied at the input's block start, which reaches
       the partition at edge 13 while block *n* is read at edges 8 to 19, so
       16 of 24 pairs used the next block's matrices.
     - serious
     - The read of row 0 is the lane-side block start. It copies the table
       and selects the read half. Only per-group atomicity is promised.
     - ``coef_update``
   * - DR-2
     - Gated registers never saw their synchronous reset, and a gate-level
       run from all ones kept ``enable`` and the gains set.
     - serious
     - Every clock gate's enable is ORed with its domain's reset.
     - four-state reset run (``make check-xprop``) and sign-off's
       gate-level runs from all ones, both passing on run r39
   * - DR-3
     - After a reset of one domain the ring and core copies disagreed, and a
       toggle qualifier could fire falsely depending on the parity of earlier
       writes.
     - serious
     - Ring registers are the master copy. Four-phase reload handshake,
       started by every write, by the end of a ring reset and by the core's
       held reload request. Readback by a four-phase snapshot.
     - ``core_reset_odd``, ``core_reset_even``, ``ring_reset_odd``,
       ``ring_reset_even``
   * - DR-4
     - With empty tables or zero bins det = 0, a vectoring CORDIC returned
       about 1.74 rad every block and the integrator ran to its rail.
     - serious
     - Qualification (all tables full, \|det\| above ``FLOOR``), integrator and
       proportional term held, saturating integrator, quadrant fold.
     - ``zero_bins``
   * - DR-5
     - ``scan_en`` was held by case analysis in both modes, leaving its
       fan-out and the shift-to-capture transition untimed.
     - serious
     - Case analysis on ``scan_en`` only in ``func``; in ``shift`` it is a
       timed input.
     - sign-off timing in both modes and the scan shift simulation
       (``make check-scan-shift``), passing on run r39
   * - DR-6
     - South-strip registers clocked at the trunk, 250 ps ahead of the
       partitions' registers, would need about 1,850 hold buffers.
     - serious
     - Top registers on branches delayed to the partitions' internal latency.
     - flat timing, clock table and clock-latency windows
       (``make check-flat-timing``, ``make check-clock-table``,
       ``make check-clock-latency``), passing on run r39
   * - DR-7
     - Top port registers spread by about 250 ps against a window of
       +-34 ps.
     - serious
     - All port registers at the partitions' arrival; budgets counted from
       that mean.
     - sign-off clock check at both levels, passing on run r39 (port skew
       4.8 ps in the partition, 12.2 ps at the top)
   * - DR-8
     - One feed point per bump gave 2.5 to 2.9% drop at the top against its
       2% share.
     - serious
     - Feed points along the M9 straps under each 16 um pad.
     - sign-off ir check at both levels, passing on run r39:
       0.60% in the partition, 1.68% at the top, 2.28% together
       (``make check-ir-drop-sum``)
   * - DR-9
     - OCV on the split clock branches cost about 1.5 hold buffers on every
       ``corr_*`` bit at the top.
     - serious
     - Long common clock path, and minimum delays on ``corr_*`` and
       ``coef_*`` in the partition budgets so hold buffers sit inside the
       partition.
     - flat hold at SS and FF and the hold-buffer area
       (``make check-hold-buffers``), passing on run r39; where the hold
       buffers sit is in *Partition budgets against flat timing*
   * - DR-10
     - The latency recount reached 45 to 46 cycles.
     - serious
     - Stages set from synthesized slack, with at least 3 cycles spare.
     - ``workload`` prints the measured latency, 37 cycles
   * - DR-11
     - ``bin_valid`` and ``bin_start`` had no place on the floorplan.
     - minor
     - Pins at the centre, fanned out unregistered, with the partition's
       input budget for the farthest copy.
     - sign-off timing of the bin inputs, and their budgets against flat
       timing (``make budget-table``): ``bin_valid`` and ``bin_start`` take
       452.2 ps of the 500 ps budget at the farthest copy (run r39), and the
       top's layout holds them to it
   * - DR-12
     - Scan chains skipped the south strip.
     - minor
     - Chains take the south strip before partition 0.
     - scan shift simulation, passing on all nine chains on run r39
   * - DR-13
     - Core-to-ring readback could tear.
     - minor
     - Snapshot by request and acknowledge (DR-3).
     - ``ring_access``, ``workload``
   * - DR-14
     - The kit's SRAM model ORs writes and returns X after an idle read.
     - minor
     - Our wrapper's model overwrites; lanes ignore read data after an idle
       cycle.
     - ``workload`` (every word written many times with new data)
   * - DR-15
     - A clock gate on the ``corr_*`` registers adds 27 to 42 ps against the
       34 ps window.
     - minor
     - Port registers are not gated.
     - sign-off clock check at the partition, passing on run r39
   * - DR-16
     - The area arithmetic of the partition.
     - minor
     - SRAMs counted at their LEF area.
     - the outline derivation in the plan, held by sign-off's goal on
       ``die_area_um2`` at both levels (run r39)
   * - R2-1
     - Accumulators closed only when the next block started, so a block
       followed by a pause had no correction until the next block.
     - serious
     - The read of row 11 carries a last mark through the lane pipeline,
       which closes the accumulators and raises ``corr_valid``.
     - ``pause``
   * - R2-2
     - A core reset shorter than a ring cycle went unseen by the ring domain,
       and the core kept its reset settings.
     - serious
     - The core's reload request resets to 1 and holds until a reload lands.
     - ``short_core_reset``
   * - R2-3
     - Holding the proportional term on unqualified blocks made an
       accumulating interpolator drift through a fade.
     - serious
     - ``tcorr_data`` is a per-block increment; on an unqualified block the
       proportional term is zero and the integrator holds.
     - ``fade``
   * - CR-1
     - With ``PRESET`` = 0x0400 and the loop open, the integrator is held at
       0x040000, and a correction of sat16(proportional + I[23:8]) sends
       0x0400 for every block, although the corrections must stay 0 while the
       loop is open.
     - serious
     - The loop enable of a block's update cycle travels with the block to
       the correction register, and the correction is forced to 0 when that
       enable is 0.
     - ``preset_open``, with a nonzero ``PRESET``, the loop open and an
       ``enable`` write landing between a block's update and its correction,
       and ``preset_rails`` (0x7FFF and 0x8000, both rails). Passed on the patched RTL in sign-off's bench (16 of 16 runs, 12 runs also from 30 random starts each); sign-off's gate-level check passed on the ECO's routed netlist of layout run e21 (24 of 24 items).
   * - CR-2
     - ``PRESET``, ``CTRL`` = 0 and ``CTRL`` = 1 in consecutive frames
       coalesce into reloads that all carry ``enable`` = 1, so the core never
       opens the loop and the integrator never restarts from ``PRESET``.
     - serious
     - A sticky open flag on the ring side, set by every write of
       ``enable`` = 0, carried in the reload and cleared when the holding
       register loads. The core treats a reload that carries it as an open
       and a close.
     - ``preset_back_to_back``, the three frames back to back with the first
       correction checked against the model, and ``preset_handover``. Passed on the patched RTL in sign-off's bench (16 of 16 runs, 12 runs also from 30 random starts each); sign-off's gate-level check passed on the ECO's routed netlist of layout run e21 (24 of 24 items).
   * - CR-3
     - The integrator's hold multiplexer saw the new ``enable`` one cycle
       late, so the integrator kept the previous ``PRESET`` at the close. A
       second ``PRESET`` write landing before the first closed block then
       changed the start value, and ``INTEG`` read a stale value meanwhile.
     - serious
     - A registered loop enable. While it is 0 the integrator loads from the
       core copy in every cycle, so at the close it holds the ``PRESET`` of
       the closing reload, and a later write acts only from the next open.
     - ``preset_pause``, which closes the loop with P1, pauses the input and
       writes P2, then checks that the first block updates from P1 and that
       ``INTEG`` reads P1. ``preset_close`` (first closed corrections,
       qualified and not) and ``preset_closed_write``. Passed on the patched RTL in sign-off's bench (16 of 16 runs, 12 runs also from 30 random starts each); sign-off's gate-level check passed on the ECO's routed netlist of layout run e21 (24 of 24 items).
   * - CR-4
     - New flops of the ring node's master, holding and core-copy registers
       on plain clock leaves would load in every cycle, tear the core copy
       and fail equivalence.
     - serious
     - Each new flop joins the gated clock of its own register group, found
       by query. Only the loop filter's two new flops and the open flag are
       on ungated clocks.
     - Equivalence of the ECO's routed netlist with the patched RTL, and the
       clock table (``make check-clock-table``) with the new sinks, on the
       ECO's database. Equivalence passed on layout run e21 (the ECO's
       routed top and the released partition against the patched RTL).
       The clock table with the new sinks passed on the ECO's database in
       release 1.1's own checks (``runs/release_1.1.rst``).
   * - CR-5
     - Stitching the new ``ring_clk`` flops (34 by the plan's estimate) and
       ``core_clk`` flops (18) into the nearest chain puts an untimed
       cross-clock shift path into it, with about 30 ps between the two
       trees' insertion delays and no check on it.
     - serious
     - New ``ring_clk`` flops join chain 8, new ``core_clk`` flops one
       ``core_clk`` chain of the south strip.
     - The scan shift simulation (``make check-scan-shift``) with the new
       chain lengths on the ECO's database, and the floorplan and scan check
       of CI, which holds every chain to one clock and must be seen failing
       on a chain that mixes them. The floorplan and scan check passed on the
       ECO's database and failed on the planted mix. The scan shift
       simulation passed on the ECO's database in release 1.1's own checks
       (``runs/release_1.1.rst``).
   * - CR-6 (found in the change's own runs)
     - From random starts the patched top closed the loop with a random
       ``PRESET`` (8 of 60 seeds of one run): the core domain left reset
       while the ring side still held its power-on state, and copied a
       reload request that was high at its release. Release 1.0.1 has the
       same window, where it gives a random ``CTRL`` until the ring reset's
       reload, and its bench does not show it.
     - serious
     - The top's node copies only a request that it saw rise after its core
       reset and two settling cycles (``FRESH_RELOAD``); the partitions'
       nodes are unchanged. The bench starts both reset pins high for no
       time, so that their fall is an edge at which the synchronizers reset,
       as a pin held low at power-on does at once.
     - 12 runs from 30 random starts each passed on the patched RTL, and
       sign-off's gate-level runs (24 of 24) on the ECO's routed netlist of
       layout run e21.
   * - CR-7 (found in the change's own runs)
     - The 16 new core-copy flops on the config clock gate's output, placed
       70 um from their peers, gave the gate 41 loads and a 123 ps clock
       edge against the 60 ps limit (layout run e13). A second clock gate on
       the same inputs cured the edge, but it is a clock-gate register that
       the RTL does not hold, and equivalence found no partner for it (run
       e19); a clock buffer behind the gate clocked the new flops 34 ps
       later than the top's latency window allows (run e20).
     - serious
     - New inputs take the nearest net of a released buffer tree, so that
       the new flops are placed beside their peers, and new flops behind a
       clock gate stay on its output; behind a tree buffer they hang on a
       copy of that buffer (release 1.1's ECO stage).
     - Sign-off's clocks check on run e21 (16 of 16 items), equivalence of
       the ECO's routed top with the patched RTL, and the own clock-latency
       check (``runs/release_1.1_eco.rst``).
   * - FP-1
     - With the whole ring node at the north strip's west end, the core
       copies of the gains, ``enable`` and ``PRESET``, which feed the
       integrator in one cycle, and the snapshot that reads it become paths
       of about 215 um. If the loop filter follows them west instead, its
       path to the ``tcorr_*`` pins grows from about 150 to 215 um (70 to
       100 ps at SS).
     - serious
     - The ring node is split by clock. Its ``ring_clk`` registers and
       synchronizers stay at the west end, its ``core_clk`` registers share
       the loop filter's region, and the loop filter sits above the centre
       channel (plan, "Top placement").
     - The floorplan check's ``regions/units`` on r54 finds all 16,826 unit
       cells of the placed top and 16,160 of the routed top in their
       regions. It fails on the placed top of release 1.0.1, where 13,335 of
       16,393 stand outside. Placed timing at SS of r54: core copies to the
       integrator +36.0 ps, integrator to the ``tcorr_*`` registers
       +21.5 ps, integrator to the snapshot +392.3 ps.
   * - FP-2
     - With the loop filter on the north clock branch and the ``tcorr_*``
       registers on a south leaf, most of each clock path is uncommon. At
       5% OCV that costs about 50 ps by the review's estimate, beside the
       20 ps of uncertainty and about 150 um of wire, on a stage that stood
       in one place in release 1.0.1.
     - serious
     - The ``tcorr_*`` registers stand with the loop filter, on its clock
       branch, and drive the wire to the pins within the 318 ps that the
       output delay leaves. They stay inside the port registers' 34 ps
       window.
     - Placed setup at SS of r54: +21.5 ps into the ``tcorr_*`` registers
       and +43.0 ps from them to the pins (about 146 um). The worst setup
       path of r54's sign-off (+9.8 ps at SS) lies inside the combiner.
       Signed off (r54), the stage keeps +88.6 ps and the path to the pins
       +57.8 ps; the clock table puts the ``tcorr_*`` registers at 261.8 to
       265.4 ps and the integrator at 261.5 to 262.1 ps at SS, inside the
       top's port-register window of 252.2 to 269.7 ps
       (``runs/release_1.2.rst``).
   * - FP-3
     - Only the listed units were held to regions, so the reset,
       qualification or ``tcorr_valid`` logic could still land in a channel
       between partitions with CI passing.
     - minor
     - Every legalization of the top moves logic out of the channels, and
       the floorplan check requires every cell in a channel to be a buffer,
       inverter, clock cell or hold buffer, judged by its function, with the
       channels found from the partitions' placed boxes.
     - The floorplan check's channel rule (``regions/channels``) in CI. On
       r54's routed top the channels hold 272 cells, 230 buffers and 42
       inverters. On the placed top of release 1.0.1 it fails, with 6,134
       of the 9,724 cells in the channels of other kinds.
   * - BR-1
     - The copies' mean ``core_clk`` arrival moved about 18 ps later at SS
       from r39 to r54. Moving it back with r54's routes takes
       ``core_rst_n`` max from +34.6 to +16.6 ps and ``coef_*`` max from
       +46.4 to +28.4 ps, outside the rule, and ``bin_valid`` min to
       +39.9 ps: a clock move for one budget breaks others.
     - serious
     - The copies' clocks are not moved for a budget; every change is
       judged on the whole table, with ``make budget-table`` on each
       layout.
     - The budget table of each layout r55 to r66
       (``runs/release_1.2.1_layout.rst``). In r55 a ``scan_en`` bound that
       reached the tree builder clocked the copies 15 to 18 ps earlier and
       put ``bin_data``, ``coef_*`` and ``core_rst_n`` max over 60 ps and
       ``corr_*`` min at -11.6 ps, as the review predicted. From r56 on the
       bound is read only once the tree is built, and the copies' clocks
       stay at r54's (r66: 239.9 to 241.7 ps at SS).
   * - BR-2
     - Flat timing counts the bins' 270 and 0 ps from the mean over both
       levels, whose registers are mostly the copies', so moving the copies'
       clock changes the bins' figure by about a ninth of the move. The
       top's hold repair put 640 buffers on the ``bin_data`` paths, where
       r39 had none.
     - serious
     - The mend is the top's hold padding: the bound counts each copy from
       the midpoint of its clock pin's early and late arrival plus the
       partition's insertion, as flat timing does, and not from the late
       arrival; pins fed straight from input ports keep 9 ps more inside
       their budgets for the difference between the top's reference
       register and flat timing's mean.
     - Path against path, r39 against r54 (``runs/budget_causes_r39_r54.rst``):
       a BUFx2 of 32.5 ps at SS on ``bin_data[50]`` of copy 1 went in for a
       3.3 ps miss against the late arrival. r66: no hold buffer on the
       ``bin_data`` paths, ``bin_data`` max +45.0 and min +27.5 ps,
       ``bin_valid``/``bin_start`` max +39.5 and min +20.4 ps.
   * - BR-3
     - The layout bound asked a maximum only 15 ps inside the budget, set no
       upper limit on a minimum, and held ``scan_en`` only to 2 ns, so r54's
       355.6 ps on ``bin_data`` and 230.2 ps on ``scan_en`` both passed it.
     - serious
     - The bound holds each maximum at 31 ps inside (the rule's 30) and each
       minimum so that a repaired pin lands 18 ps inside (the rule's 15 to
       40); ``scan_en`` reaches the partitions on a repeater chain of its
       own, bounded at SS, and its minimum is padded to the window. Where a
       budget's latest arrival came more than 60 ps inside, the buffers in
       front of ``bin_data`` and ``core_rst_n`` take RVT in the ECO.
     - Budget table of every layout of the release (r55 to r66): r64 and
       r66 have all 42 within; r66's least margin is +15.8 ps
       (``ring_in_*`` min) and ``scan_en`` min is +34.3 ps (r54: +150.2).
       Twelve layouts and three stopped runs, each with its cause, in
       ``runs/release_1.2.1_layout.rst``.
   * - BR-4
     - The short pair-sum paths start at ``corr_data_q``, which captures
       ``corr_*`` with only 2.8 ps inside the rule, so pulling
       ``corr_data_q`` towards the adders or clocking it earlier reopens
       that budget.
     - minor
     - ``corr_data_q`` keeps its place and its clock. The pair sums close on
       the adder side: the capture registers of near paths between the
       top's registers take their clock through one buffer more (useful
       skew), and the near paths' registers take SLVT.
     - r66: sign-off setup +18.4 ps (r54: +9.8), flat timing setup
       +13.6 ps (r54: +5.7); ``corr_*`` max +30.8 ps (r54: +32.8), read
       after each layout (r57: +23.9, r58: +25.6, r61: +27.7 before the
       capture registers' SLVT swap; r62 to r66: +33.8, +33.3, +33.6,
       +32.7, +30.8).
   * - BR-5
     - A partition layout moves its own tree (13 ps shorter after release
       1.0's rebuild, sixteen layouts in the budget loop), so rebuilding a
       budget reopens the whole table.
     - minor
     - No budget is rebuilt: the top's mends fit every row.
     - The partition of release 1.2.1 is release 1.0.1's, byte-equal
       (route DEF sha256 5ac0c686...); r66's budget table has 42 of 42
       within the rule.
