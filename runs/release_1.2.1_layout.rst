Release 1.2.1: the top closed against the partition budgets
============================================================

Each run below lays out the top again from release 1.2's placement (run
r54), which does not change: the placement stage's inputs are those of r54,
and its DEF is byte-equal to r54's (sha256 ba3c6ced...). The runs change
the clock-tree stage, routing and the ECO (``flow/ted_top/budget_bound.tcl``,
``flow/ted_top/clock.tcl``, ``flow/ted_top/eco.tcl``). The partition is
release 1.0.1's (run r39), byte-equal, and is not laid out again. Every run
is ``make route THREADS=8`` followed by ``make budget-table`` on its
layout, on working trees between commits 6baf18b and 64012f4; run r66 is
commit 64012f4, the layout of release 1.2.1. The causes of release 1.2's
six budgets outside the rule are in ``runs/budget_causes_r39_r54.rst``.

"Outside" counts the budget table's rows outside the rule of "Port budgets
and constraints" (42 rows: both modes of each group). SLVT is the top's
share of cells after routing, and "layout setup" the routing stage's own
worst setup at SS after the ECO, bound included.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What changed, and why
     - Budget table
     - Other results
   * - r55
     - The bound counts each copy as flat timing does (clock pin's
       midpoint plus the partition's insertion, read in the session), its
       minima against the ideal clock with no common-path credit, maxima at
       31 ps and minima at 8 ps inside; ``scan_en`` bounded to 200 ps from
       the port and to the mean plus 220 ps after the tree. ECO: registers
       on paths within 20 ps to SLVT, hold repair to 12 ps.
     - 6 outside: ``bin_data``, ``coef_*``, ``core_rst_n`` max over 60
       (64.4, 69.0, 61.5), ``corr_*`` min -11.6, ``scan_en`` min -4.1
     - The ``scan_en`` bound before the tree reached the tree builder,
       which clocked the copies 15 to 18 ps earlier at SS (BR-1's case).
       SLVT 36.2%.
   * - r56
     - ``scan_en`` bounded only once the tree is built, to the mean plus
       270 ps
     - 2 outside: ``bin_data`` max 64.8, ``corr_*`` max 69.5
     - Copies' clocks back at r54's. The ECO's 20 ps setup margin sped the
       top's share of the budgets past the rule's 60 ps.
   * - r57
     - A repair's setup margin comes off the bound's maxima; the ECO's
       register swap only on paths between two top registers
     - 3 outside: ``bin_data`` max 66.3, ``corr_*`` max 23.9 (both modes)
     - The outputs' maxima against the ideal clock launched at SS's time in
       the FF check too (false misses of -10.1 ps at FF).
   * - r58
     - The outputs' maxima from the copy's clock pin less half its spread;
       the buffers between the bin ports and the partitions to RVT
     - 4 outside: ``bin_valid``/``bin_start`` max 20.4, ``coef_*`` max 73.9,
       ``corr_*`` max 25.6 (both modes)
     - RVT made ``bin_valid`` too slow. The tree stage's repair chased a
       ``scan_en`` path it could not meet (-25.5 ps to copy 5) and sized
       every cell for slack.
   * - (stopped)
     - ``scan_en`` to the mean plus 300 ps
     - not read
     - Stopped after the tree stage: the far copy still missed by 26.7 ps,
       SLVT 39.1%.
   * - r59
     - ``scan_en`` bounded in routing only
     - not read
     - Routing's repair buffered 3,476 nets to meet r54's twelve-buffer
       ``scan_en`` chain; detailed routing left 52,522 violations and
       extraction refused the layout.
   * - (stopped)
     - the tree stage's setup repair limited to failing paths' cells
     - not read
     - Stopped after the tree stage: ``scan_en`` to copy 5 at -595 ps, the
       chain untouched.
   * - r60
     - ``scan_en`` to the partitions on a repeater chain of its own, built
       after the tree; bound to the mean plus 300 ps at the tree stage and
       in routing; RVT only for ``bin_data``
     - not read
     - Tree stage met (+0.32% of the period). The ECO's repair, sizing every
       cell together, inserted 1,850 buffers; SLVT 35.5%.
   * - (r60, again)
     - the partitions in the chain sorted west to east
     - not read
     - Stopped: the tree stage came out identical, the chain having been
       rebuilt by the repair either way.
   * - r61
     - The ECO's repairs take routing's options (failing paths only)
     - 3 outside: ``corr_*`` max 27.7 (both modes), ``scan_en`` min 8.1
     - SLVT 25.2%. The hold repair stopped 8 ps short on copy 0's
       ``scan_en``: its SS bound and no room near the port.
   * - r62
     - ``scan_en`` to the mean plus 360 ps; the ECO's register swap at either
       end of a near path, so that ``corr_data_q`` captures with less setup;
       the RVT swap found by walking back from the partitions' ``bin_data``
       and ``coef_*`` pins
     - 2 outside: ``bin_data`` max 64.7, ``core_rst_n`` max 61.2
     - ``corr_*`` max 33.8, ``scan_en`` min 18.9. The RVT swap had found no
       pin (a pattern bug).
   * - r63
     - RVT in front of ``bin_data``, ``coef_*`` and ``core_rst_n`` pins
     - 2 outside: ``coef_*`` max 12.9 (both modes)
     - RVT made the coefficient paths too slow.
   * - r64
     - RVT in front of ``bin_data`` and ``core_rst_n`` only
     - **42 of 42 within**, least margin +15.1 (``bin_valid`` min)
     - Sign-off setup +3.0 ps (pair sum), flat timing setup -3.17 ps:
       flat timing fails.
   * - r65
     - Useful skew on the adder side (below); ECO hold repair to 15 ps with
       the bound's minima kept 18 ps inside
     - 2 outside: ``bin_valid``/``bin_start`` min 10.7 (both modes)
     - Layout setup +2.3. Four ``tcorr_*`` port registers were delayed
       too. ``bin_start`` of copy 2 read 9.5 ps earlier in flat timing
       than here: the input's reference register differs.
   * - r66
     - Port registers keep their clock; rows fed straight from input ports
       (bins, ``scan_en``) keep 9 ps more inside their budgets
     - **42 of 42 within**, least margin +15.8 (``ring_in_*`` min)
     - Sign-off setup +18.4, hold +8.6; flat timing setup +13.6, hold
       +10.3. The layout of release 1.2.1.

What the final layout does
--------------------------

- **The bound counts as flat timing does.** For each copy it reads the
  early and late arrival at the copy's clock pin in the session and adds
  the partition's mean insertion from that pin to the midpoint. Minima are
  checked against the ideal clock, so no common-path credit enters them
  (that credit was 17.5 ps on ``ring_in_*`` in r54). Maxima of the
  partition's inputs are against the ideal clock too. Maxima of its outputs
  count from the copy's clock pin less half its spread, so that the FF
  check launches at FF's time. The bound is read again before every timing
  repair of a stage, with the parasitics of the moment, and a repair's own
  setup and hold margins come off its maxima and minima.
- **Where each budget lands.** Maxima are held 31 ps inside (the rule's 30
  and 1 ps for the difference to flat timing). Minima are held so that a
  repaired pin lands 18 ps inside (the rule's 15 and 3 ps). Rows fed
  straight from input ports keep 9 ps more at both ends (40 and 27 ps),
  since this layout counts their input delay from the top's register
  nearest the top's mean and flat timing from the mean over both levels.
- **scan_en** reaches the partitions on a repeater chain of its own, built
  after the tree (r54's chain of twelve buffers through the north strip
  is gone from their path), bounded at SS to the copy's mean plus 360 ps,
  and the hold repair pads the copies that it reaches too early.
- **ECO** (on the extracted layout): near paths' registers to SLVT,
  ``corr_data_q`` included; buffers in front of the ``bin_data`` and
  ``core_rst_n`` pins to RVT, since those budgets want the latest arrival
  within 60 ps of the budget and the paths have over 100 ps of slack in
  flat timing; useful skew on the adder side; hold repair to 15 ps.
- **Useful skew.** A capture register of a path between two top registers
  that misses 12 ps in this layout's view, whose own paths keep over 40 ps
  and whose data input keeps over 20 ps of hold, takes its clock through
  one more BUFx4f beside it. corr_data_q (which holds the correlations'
  budget) and the ``tcorr_*`` port registers keep theirs. In r66 this
  delayed 20 registers, most of them the combiner's ``pair_sum``.
- **Flat hold.** r54's worst flat hold paths were scan stitches between the
  units (ring node into the combiner, +10.1 ps). The scan order was left as
  it is: the ECO's hold repair asks 15 ps in this layout's view, since flat
  timing and sign-off read these stitches 2 to 3 ps lower, and r66's worst
  flat hold is +10.32 ps (a stitch from the combiner into the determinant),
  +8.6 ps at sign-off.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - r54 (release 1.2)
     - r66 (release 1.2.1)
   * - Partition budgets within the rule (flat timing)
     - 42 of 42
     - 36 of 42
     - 42 of 42, least margin +15.8 ps
   * - Setup at SS, top, sign-off
     - at least +11.1 ps
     - +9.8 ps
     - +18.4 ps
   * - Hold, top, sign-off (FF)
     - at least +8.5 ps
     - +8.8 ps
     - +8.6 ps
   * - Flat timing, worst setup / hold
     - +8.2 / +10.3 ps
     - +5.7 / +10.1 ps
     - +13.6 / +10.3 ps (10.32)
   * - Wire, top
     - at most 328,680 um
     - 352,108 um
     - 352,086 um (open)
   * - Power at TT, six partitions included
     - at most 322.3 mW
     - 321.8 mW
     - 321.7 mW
   * - Core clock skew / insertion, both levels
     - 120 / 640 ps
     - 25.5 / 277.7 ps
     - 35.5 / 288.7 ps
   * - Clock-latency windows
     - 52
     - 52 of 52
     - 52 of 52
   * - Hold buffers / SLVT, top
     - 7% / 35%
     - 3.27% / 22.46%
     - 2.79% / 26.22%
   * - IR drop, top / both levels
     - 2% / 3%
     - 1.672% / 2.269%
     - 1.671% / 2.268%
   * - Top model against flat timing, worst
     - 8 ps optimistic, 20 ps pessimistic
     - +5.7 ps
     - -4.9 ps (``scan_in[7]`` hold at SS)
   * - Loop latency / correction interval
     - 45 / 12 cycles
     - 37 / 12
     - 37 / 12
   * - Cells placed, top
     -
     - 27,534
     - 26,678

The figures of r66 come from ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` on the working tree of commit ff50caf (exit 0:
SIGNOFF PASS for ``ted_partition``, 29 checks, and ``ted_top``, 30 checks,
and every own check passing); those of r54 from release 1.2's record
(``runs/release_1.2.rst``). The release runs of 1.2.1 are in
``runs/release_1.2.1.rst``.

Budget table of r66
-------------------

Every budget within the rule (``doc/budgets_measured.rst``, run r66). The
least margins are +15.8 ps (``ring_in_*`` min, copy 3), +17.3 ps
(``coef_*`` min), +20.4 ps (``bin_valid``/``bin_start`` min), +30.8 ps
(``corr_*`` max, 0.8 ps from the rule's edge; r54: +32.8) and +39.5 ps
(``bin_valid``/``bin_start`` max). Hold buffers on the top's side
(make budget-table): none to ``bin_data`` (r54: 640), 7 to ``bin_valid``/``bin_start``,
53 to ``coef_*``, 14 to ``core_rst_n``, 108 to ``ring_in_*``, 34 to
``ring_rst_n``, 13 to ``scan_en``, 35 to ``scan_in`` of chains 0 to 7, 11
to ``scan_in[8]`` and 37 from ``ring_out_*``.

Wire
----

The top's routed wire is 352,086 um in r66 against 323,743 um in r39
(release 1.0.1) and 328,680 um in release 1.1. Summed by net from the two
routed DEFs, the nets between the top's unnamed combinational cells carry
173,243 um against 120,460 (+52,783 um, 17,396 nets against 16,901), while
the scan stitches (-11,033 um), the combiner's named nets (-16,467 um) and
the bin nets (-3,448 um) shrank. The units' regions stretch the combiner
along the 435 um band over the partitions' pins and set the determinant,
normalizer, loop filter and phase side by side above it, so the logic
between them spans the strip. No layout of release 1.2.1 aimed at the wire:
the layouts went to the budgets and the margins, and shortening these nets
means moving the regions, which took fifteen layouts to make routable in
release 1.2. It stays open.

Worst paths, region table and pictures
--------------------------------------

- Ten worst setup and hold endpoints of r66's sign-off, with their class:
  ``runs/r66_worst_paths_ted_top.rst``. The setup paths are the combiner's
  pair sums and sums, the phase and the loop filter into ``tcorr_*``
  (+18.4 to +22.9 ps); the hold paths are all scan stitches between the
  units of the north strip (combiner to determinant, loop filter and ring
  node, ring node to loop filter: +8.6 to +13.0 ps at FF).
- Region table: the placement is r54's, byte-equal, so the placed top's
  region table is ``runs/regions_release_1.2.rst`` and its picture
  ``runs/r54_ted_top_regions.png``. On r66's routed top the floorplan check
  passes all 22 items: all 16,826 cells of the 18 units in their regions,
  and the channels hold 292 cells, 253 buffers and 39 inverters.
- The routed top of r66: ``runs/r66_ted_top.png``.
