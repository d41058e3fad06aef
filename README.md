# dormouse-ted

A polarization-robust band-edge timing-error detector for a long-haul coherent
DSP, implemented in ASAP7 at 1.475 GHz. For every 2,048-point block the
dispersion equalizer forwards 144 lower-edge and 144 upper-edge bins of both
polarizations. The detector demultiplexes each bin by a 2x2 Jones matrix,
correlates every lower bin with its upper partner, sums the 2x2 correlation
matrix over the block and takes the phase of its determinant as the timing
error, which survives the tone cancellation that high DGD causes. A
proportional-integral loop filter sends one correction per block to the
interpolator.

The design has two levels: the hardened partition `ted_partition` (two lanes,
three SRAMs), placed six times in a row along the south edge, and the top
`ted_top`, which owns the clock and holds the combiner, determinant, CORDIC
and loop filter along the north edge.

![Top level, routed (run r68)](runs/r68_ted_top.png)

## Release 1.3 (a free track on either side of the top's clock pin)

Release 1.3 moves 82 of the top's south pins so that `core_clk` has a free
M5 track on either side, and corrects the specification. Function, outline,
placement, clock tree and partition are release 1.2.1's; the RTL and
testbench are release 1.2's.

- **Pins.** Release 1.1's pin table, which every later floorplan followed,
  put `core_clk` at the M5 minimum spacing between `coef_data[14]` and
  `coef_data[15]` (48 nm centre to centre), where every other south pin has
  96 nm. Release 1.3's table (`flow/ted_top/pins_release_1.3.txt`) moves
  `core_clk` one track east, to 230.700 um at the centre of the south edge,
  and `coef_data[15]` to `coef_data[95]` two tracks east; the bus keeps its
  order and pitch, and no other pin moves. `views/ted_top.lef` and
  `views/ted_top_pins.txt` carry the new places.
- **Layout.** The floorplan keeps release 1.1's table, and an ECO on the
  routed top moves the 82 pins and routes their nets again
  (`flow/ted_top/pin_eco.tcl`, the last step of the routing stage). That is
  layout run r68: r66 with the pins moved, its netlist byte-equal to r66's.
  A new floorplan with the new table (run r67) placed the top afresh and put
  7 of the 42 partition budgets outside the rule, so it was not taken
  further (`runs/release_1.3_layout.rst`, with pictures of the pins before
  and after).
- **Floorplan check.** `pins/clock_spacing` fails on any pin within two
  routing tracks of a clock pin at either level. It fails on release
  1.2.1's top (r66) and passes on r68 and on the partition, and CI shows it
  failing on the top with `coef_data[14]` moved back beside the clock
  (`ci-clock-pin-crowded`).
- **Specification.** The plan's latency table now lists the design's stages
  (19 cycles in the partition and 18 in the top, 37 in all, where it had
  added up to 38), the plan no longer says that a block with D = 0 is never
  qualified, the loop filter examples use an odd phase error, and the
  interface states the rules that a testbench needs: when `include` acts,
  what a core reset clears, the sense of the correction, frames before the
  end of a ring reset, the reload bounds, and a snapshot read after a ring
  reset during a core reset.

Release 1.3 is layout run r68. On the working tree of commit 1d28749
(layout inputs as committed), `make signoff THREADS=8 SIGNOFF_FLAGS=--record`
exited 0: SIGNOFF PASS for `ted_partition` (29 checks) and `ted_top` (30
checks), and every own check passed. From a fresh clone of commit 0362bac
with an empty build folder and an empty HOME, `make signoff THREADS=8
SIGNOFF_FLAGS=--record` exited 0 (46 min) with the same verdicts and left
the tree as committed, and `make release` (SIGNOFF PASS, 30 and 32 checks,
the own checks' five faults caught) and `make handoff` followed with exit 0;
a second clean build gave byte-equal GDS and DEF of both levels
(`runs/release_1.3.rst`). `.ci/run` with an empty HOME passed 12 of 12
steps in 1,001 s on commit 275d068, whose tree differs from 0362bac in
documents and run records only, as do later commits.

| Figure | Target | 1.3 (r68) | 1.2.1 (r66) | 1.0.1 (r39) |
|---|---|---|---|---|
| Nearest pin to `core_clk` (top) | 96 nm | 96 nm | 48 nm | 48 nm |
| Partition budgets within the rule (flat timing) | 42 of 42 | 42 of 42, least margin +15.8 ps | 42 of 42, +15.8 ps | 42, +17.4 ps |
| Setup at SS, top, sign-off | at least +11.1 ps | +18.4 ps | +18.4 ps | +11.1 ps |
| Hold, worst corner, top, sign-off | at least +8.5 ps | +8.6 ps (FF) | +8.6 ps | +8.5 ps |
| Flat timing, worst setup / hold | +8.2 / +10.3 ps | +13.6 / +10.3 ps | +13.6 / +10.3 ps | +8.2 / +10.3 ps |
| Wire, top | at most 328,680 um | **352,080 um** | 352,086 um | 323,743 um |
| Power at TT, six partitions included | at most 322.3 mW | 321.7 mW | 321.7 mW | 322.3 mW |
| Core clock skew / insertion | 120 / 640 ps | 35.5 / 288.7 ps | 35.5 / 288.7 ps | 44.3 / 275.8 ps |
| Clock-latency windows | 52 | 52 of 52 | 52 of 52 | 52 |
| Hold buffers / SLVT, top | 7% / 35% | 2.79% / 26.22% | 2.79% / 26.22% | 1.82% / 27.62% |
| IR drop, top / both levels | 2% / 3% | 1.671% / 2.268% | 1.671% / 2.268% | 1.68% / 2.28% |
| Timing models against flat timing | 8 / 20 ps | top 4.9 / 4.8 ps, partition 1.5 / 11.9 ps | the same | |
| Loop latency / correction interval | 45 / 12 cycles | 37 / 12 | 37 / 12 | 37 / 12 |
| Cells placed, top | | 26,678 | 26,678 | 26,490 |

The figures of r68 come from `make signoff` (sign-off reports and own
checks) and the floorplan check; the figure in bold misses its target and is
listed in `signoff/pending`. The pin spacing's target is that of every other
south pin.

Closed: `core_clk` with a free M5 track on either side at the top, held by
the floorplan check at both levels, with the new LEF, pin table and timing
models in `views/`; the specification's false and missing statements above.
The pin ECO is part of the build, and no ECO script or patch is left outside
it.

Open (`signoff/pending`): the top's wire, 352,080 um against 328,680 um, for
the reasons given under release 1.2.1 below; no layout of 1.3 aimed at it.
Coupling is analysed nowhere in the flow or sign-off, so the clock pin's
clearance shows in no timing figure (integration notes, "Known
limitations"). The hold margins stand 0.1 ps (sign-off) and 0.02 ps (flat
timing) over their targets, and `corr_*` max 0.8 ps inside the rule's 30 ps,
as in r66.

## Release 1.2.1 (the top closed against the partition budgets)

Release 1.2.1 keeps release 1.2's function, outline, pins, placement (run
r54's, byte-equal) and partition (release 1.0.1's, run r39, byte-equal),
and lays out the top's clock tree, routing and ECO again (layout run r66)
so that flat timing measures every partition budget within the rule of
*Port budgets and constraints*, and `make signoff` exits 0. The RTL and
testbench are release 1.2's.

- **The causes of 1.2's six budgets outside the rule**, from flat timing of
  r39 against r54, path against path (`runs/budget_causes_r39_r54.rst`):
  the top's hold repair counted each copy from its clock pin's late arrival
  and padded 640 `bin_data` paths that flat timing found safe; the bound's
  minima took the timer's common-path credit (17.5 ps on `ring_in_*`); and
  `scan_en` ran through twelve buffers in series before the first partition.
- **The layout bound counts as flat timing does** (`flow/ted_top/budget_bound.tcl`):
  each copy from the midpoint of its clock pin's arrivals plus the
  partition's insertion, minima against the ideal clock, every maximum 31 ps
  and every repaired minimum 18 ps inside its budget, and 9 ps more for the
  pins fed straight from input ports. It is read again before every repair.
- **`scan_en`** reaches the partitions on a repeater chain of its own, built
  after the tree, bounded from above and padded to its window.
- **ECO** (`flow/ted_top/eco.tcl`): near paths' registers to SLVT; the
  buffers in front of `bin_data` and `core_rst_n` to RVT, so that their
  latest arrival stays within 60 ps of the budget; useful skew on the adder
  side, one buffer more in front of the clock of 20 capture registers (13 of
  them the combiner's pair sums), with `corr_data_q` and the port registers
  held; hold repair to 15 ps.
- **Twelve layouts and three stopped runs**, r55 to r66, each with its budget
  table (`runs/release_1.2.1_layout.rst`); review rows BR-1 to BR-5 in
  `doc/design_review.rst`.
- **The hand-off manifest** names the tracked files in which a tree differs
  from its commit, and the committed sign-off figures and budget table are
  those that `make signoff` writes for r66, so that a release run leaves
  the tree as committed.

Release 1.2.1 is layout run r66. On the working tree of commit ff50caf
(layout inputs as committed), `make signoff THREADS=8 SIGNOFF_FLAGS=--record`
exited 0: SIGNOFF PASS for `ted_partition` (29 checks) and `ted_top` (30
checks), and every own check passed. From a fresh clone of commit 63b3324
with an empty build folder and an empty HOME, `make signoff THREADS=8
SIGNOFF_FLAGS=--record` exited 0 (43 min) with the same verdicts, left the
tree as committed, and `make release` (SIGNOFF PASS, 30 and 32 checks, the
own checks' five faults caught) and `make handoff` followed with exit 0; a
second clean build gave byte-equal GDS and DEF of both levels, and `.ci/run`
passed 11 of 11 steps in 894 s on the same commit (`runs/release_1.2.1.rst`).
Later commits change documents and run records only.

| Figure | Target | 1.2.1 (r66) | 1.2 (r54) | 1.0.1 (r39) |
|---|---|---|---|---|
| Partition budgets within the rule (flat timing) | 42 of 42 | 42 of 42, least margin +15.8 ps | 36 of 42 | 42, +17.4 ps |
| Setup at SS, top, sign-off | at least +11.1 ps | +18.4 ps | +9.8 ps | +11.1 ps |
| Hold, worst corner, top, sign-off | at least +8.5 ps | +8.6 ps (FF) | +8.8 ps | +8.5 ps |
| Flat timing, worst setup / hold | +8.2 / +10.3 ps | +13.6 / +10.3 ps | +5.7 / +10.1 ps | +8.2 / +10.3 ps |
| Wire, top | at most 328,680 um | **352,086 um** | 352,108 um | 323,743 um |
| Power at TT, six partitions included | at most 322.3 mW | 321.7 mW | 321.8 mW | 322.3 mW |
| Unit cells outside their region / logic in the channels | 0 / 0 | 0 / 0 | 0 / 0 | 13,335 / 6,134 |
| Core clock skew / insertion | 120 / 640 ps | 35.5 / 288.7 ps | 25.5 / 277.7 ps | 44.3 / 275.8 ps |
| Clock-latency windows | 52 | 52 of 52 | 52 of 52 | 52 |
| Hold buffers / SLVT, top | 7% / 35% | 2.79% / 26.22% | 3.27% / 22.46% | 1.82% / 27.62% |
| IR drop, top / both levels | 2% / 3% | 1.671% / 2.268% | 1.672% / 2.269% | 1.68% / 2.28% |
| Timing models against flat timing | 8 / 20 ps | top 4.9 / 4.8 ps, partition 1.5 / 11.9 ps | top +5.7 ps | |
| Loop latency / correction interval | 45 / 12 cycles | 37 / 12 | 37 / 12 | 37 / 12 |
| Cells placed, top | | 26,678 | 27,534 | 26,490 |

The figures of r66 come from that `make signoff` (sign-off reports and own
checks); the figure in bold misses its target and is listed in
`signoff/pending`.

Closed: the six budgets of release 1.2, each at its cause (42 of 42 within
the rule, the budget table passing inside `make signoff`); the top's setup
and flat timing's setup and hold against release 1.0.1's margins; `corr_*`
max read after every layout (+30.8 ps in r66); the manifest's statement of
the tree.

Open (`signoff/pending`): the top's wire, 352,086 um against 328,680 um. The
nets between the top's unnamed combinational cells carry 52,783 um more than
in release 1.0.1, since the units' regions stretch the combiner along the
435 um band over the partitions' pins and set the other units side by side
above it; shortening them means moving the regions, and no layout of 1.2.1
aimed at it. The hold margins of r66 stand 0.1 ps (sign-off) and 0.02 ps
(flat timing) over their targets, on scan stitches between units, and
`corr_*` max 0.8 ps inside the rule's 30 ps.

## Release 1.2 (the top placed to its plan)

Release 1.2 lays the top out again so that its own logic stands where the
plan puts it, with the function of release 1.1 and the partition of release
1.0.1 unchanged. The integrator preset of 1.1 (register `PRESET`) is now part
of the source: `rtl/`, `tb/`, the model and the test cases hold it, and the
ECO's patches, configuration and views left the tree. The partition's
netlist, layout and views rebuild byte-equal to 1.0.1's (run r39).

- **Units in regions.** `scripts/top_units.py` finds the cells of each unit
  of the top's flat netlist (registers by name, logic by the registers it
  reaches), and `flow/ted_top/regions.txt` gives each unit its region: the
  combiner in a band along the partitions' north edge, split over its three
  pairs of partitions, with the determinant, normalizer, loop filter and
  phase above it, the loop filter over the centre channel, and the ring node
  split by clock (plan, section "Top placement"). The regions guide global
  placement; the flow then holds the units to them at every legalization
  and keeps all logic out of the channels between partitions.
- **The `tcorr_*` registers** stand with the loop filter on its clock branch
  and drive the 146 um to the pins: placed +21.5 ps into them and +43.0 ps
  to the pins, signed off +88.6 and +57.8 ps (run r54).
- **Pins** are placed from release 1.1's pin table; the LEF is unchanged.
- **The floorplan check** holds every unit cell to its region, every cell in
  a channel to a buffer, inverter, clock cell or hold buffer by its Liberty
  function, and every pin to release 1.1's table. It fails on release
  1.0.1's placed top (13,335 of 16,393 unit cells outside, 6,134 logic cells
  in the channels) and on planted bad inputs in CI.
- **Reproducible GDS.** The GDS of both levels carries no write time, so two
  clean builds of one commit give the same bytes; the hand-off manifest
  names the layout run of each level (r39, r54).

Release 1.2 is layout run r54, built and signed off from the tree of commit
25200da in a fresh clone with an empty build folder and the locked limits
beside it (`runs/release_1.2.rst`); the fifteen layouts r40 to r54 that led
to it are in `runs/release_1.2_layout.rst`. There, `make signoff THREADS=8
SIGNOFF_FLAGS=--record` gave SIGNOFF PASS for `ted_partition` (29 checks)
and `ted_top` (30 checks), and every own check passed but the budget table,
so make exited 2.

![Placed top of run r54, each unit's cells and region in one colour](runs/r54_ted_top_regions.png)

| Figure | Target | 1.2 (r54) | 1.1 (e21) | 1.0.1 (r39) |
|---|---|---|---|---|
| Unit cells outside their region / logic in the channels | 0 / 0 | 0 / 0 | | 13,335 / 6,134 |
| Setup at SS, top, sign-off | at least +11.1 ps | **+9.8 ps** | +8.3 ps | +11.1 ps |
| Hold, worst corner, top, sign-off | at least +8.5 ps | +8.8 ps (FF) | +7.7 ps | +8.5 ps |
| Flat timing, worst setup / hold | +8.2 / +10.3 ps | **+5.7 / +10.1 ps** | +2.1 / +9.2 ps | +8.2 / +10.3 ps |
| Partition budgets within the rule | 42 of 42 | **36 of 42** | 42 | 42 |
| Core clock skew / insertion | 120 / 640 ps | 25.5 / 277.7 ps | 53.7 / 287.0 ps | 44.3 / 275.8 ps |
| Clock-latency windows | 52 | 52 of 52 | 52 | 52 |
| Wire, top | at most 328,680 um | **352,108 um** | 328,680 um | 323,743 um |
| Power at TT, six partitions included | at most 322.3 mW | 321.8 mW | 322.3 mW | 322.3 mW |
| Hold buffers / SLVT, top | 7% / 35% | 3.27% / 22.46% | | 1.82% / 27.62% |
| IR drop, top / both levels | 2% / 3% | 1.67% / 2.269% | 2.277% | 1.68% / 2.28% |
| Timing models against flat timing | 8 / 20 ps | top +5.7 ps, partition +11.9 ps | | |
| Loop latency / correction interval | 45 / 12 cycles | 37 / 12 | 37 / 12 | 37 / 12 |
| Cells placed, top | | 27,534 | | 26,490 |

Figures in bold miss their target and are listed in `signoff/pending`.

Closed: the fold of release 1.1 into the source (bench 12 of 12 runs, latency
37 and interval 12, coverage 554 of 554 lines and 170 of 170 branches,
mutants 29 of 30 with the same survivor as 1.1); the top's regions and the
channel rule, held by the floorplan check in CI; the `tcorr_*` placement
chosen from placed timing; pins from the released table; both levels'
whole sign-off runs and release runs (30 and 32 checks, the own checks'
five faults caught); the hand-off views of the top of r54 in `views/`, held
by `[[rebuilt]]`; reproducible GDS; the manifest's layout runs. CI passed 11
of 11 steps in 781 s (13 minutes) on a fresh clone of 455d722 with an empty
HOME, whose tree differs from this one only in the README.

Open in 1.2, closed in 1.2.1 but for the wire: the top's sign-off setup
(+9.8 ps, 1.3 ps short of 1.0.1), flat timing's setup (+5.7 ps, 2.5 ps
short) and hold (+10.1 ps, 0.2 ps short), all on combiner and scan paths;
the top's wire (352,108 um, 7% over 1.1); and six partition budgets outside
the rule (`bin_data` and `bin_valid`/`bin_start` maxima, `ring_in_*`
minimum, `scan_en` shift minimum), which failed the budget check and so
`make signoff`.

## Release 1.1 (integrator preset)

Release 1.1 added the top register `PRESET`, from which the loop filter's
integrator starts when the loop closes, as a functional ECO on the routed
top of release 1.0.1 (layout run e21). It was built and signed off from the
tree of commit ddb1fe0, where `make signoff`, `make release` and `make
handoff` passed for both releases; `runs/release_1.1.rst` and
`runs/release_1.1_eco.rst` record it. Its figures are in the table above.

## Release 1.0.1

Release 1.0.1 is layout run r39, built and signed off from the tree of
commit 7c26806 (RTL frozen at commit 54805b9, as in 1.0) in a fresh clone
with an empty build folder, where `make signoff THREADS=8
SIGNOFF_FLAGS=--record` exited 0 with SIGNOFF PASS at both levels and every own check passing, `make release` gave
SIGNOFF PASS at both levels with `--release` (30 and 32 checks passed, the top's with the five faults of the own checks) and `make handoff` wrote every view. Later commits change only
documents and run records. `runs/release_1.0.1.rst` records the commands,
times, report excerpts and hand-off checksums, and `runs/r39_budget_bound.rst`
the sixteen layouts that led to r39.

What changed since 1.0:

- **One set of partition budgets.** The partition's layout and both of its
  sign-off modes read one table, `constraints/ted_partition_budgets.sdc`;
  its sign-off configuration lists the same figures, and the budget check
  fails where the two differ. Synthesis keeps the freeze's budgets, which
  keep the frozen netlist.
- **The top is built to the budgets.** The top's layout holds every
  partition pin to its budget less the rule's margin
  (`flow/ted_top/budget_bound.tcl`), and the top's hold repair mends only the
  ends that miss its margin. Flat timing of r39 measures every budget within
  the rule of *Port budgets and constraints*; `make budget-table` now fails
  on a budget outside the rule, runs inside `make signoff`, and on r39 needs
  no rebuild.
- **Timing models that agree with flat timing.** Both levels' Liberty models
  are written from sign-off's own extraction; the layout tool's extraction
  gives 8 to 11% more wire capacitance, which left the top's model of r22 up
  to 34.8 ps off. The partition's LEF and its SS, TT and FF Liberty are now
  hand-off views in `views/`, held by the partition's sign-off, and the top
  is signed off through them. A new check compares the partition's model
  with its routed netlist as the top's check does.
- **CI** runs the function checks beside the flow: `.ci/run` took 12 minutes
  (721 s, exit 0) from a fresh clone of 7c26806 with an empty HOME, beside
  the release runs on the same machine. Release 1.0's CI took 32 minutes
  on the machine of its day.
- The clock-latency windows of the top's own flops and of three partition
  clock pins were widened by 5 to 15 ps, the sums of the windows staying
  inside the 120 ps skew (*Port budgets and constraints*, "Clock latency").

| Target | Limit | 1.0.1 (r39) | 1.0 (r22) | Source |
|---|---|---|---|---|
| Core clock, setup at SS | 677.97 ps (1.475 GHz) | +19.6 ps partition, +11.1 ps top | +14.5, +22.9 ps | sign-off |
| Hold, SS and FF, 5% OCV | met on every path | +10.2 ps partition, +8.5 ps top | +8.9, +11.9 ps | sign-off |
| Flat timing across both levels | met in both modes at SS and FF | worst setup +8.2 ps, worst hold +10.3 ps; between levels +80.7 ps setup, +35.7 ps hold | +10.6 / +10.3 ps | own check |
| Partition budgets against flat timing | the rule in `doc/budgets.rst` | all 42 within, least margin 17.4 ps | 2 outside | own check |
| Clock skew, SRAM clock pins included | 120 ps | 44.3 ps (core_clk), 36.4 ps (ring_clk) | 25.8, 20.8 ps | own clock table |
| Insertion delay | 640 ps | 275.8 ps (core_clk), 301.2 ps (ring_clk) | 260.2, 295.7 ps | own clock table |
| Clock-latency windows of every copy | `constraints/clock_latency.toml` | 52 of 52 met | 52 of 52 | own check |
| Hold buffers | under 7% of cell area | 4.51% partition, 1.82% top | 5.19%, 1.97% | own check |
| SLVT cells | at most 35% | 15.97% partition, 27.62% top | 13.8%, 29.6% | own check |
| Static IR drop | 1% partition, 2% top, 3% together | 0.60% partition, 1.68% top (VSS; VDD 1.52%), 2.28% together | 0.60%, 1.66%, 2.25% | sign-off and own sum |
| Timing models against flat timing | 8 ps optimistic, 20 ps pessimistic | both pass: top at most 6.1 ps pessimistic and 2.1 ps optimistic, partition 11.9 and 1.5 ps | top: 9 of 38 groups out | own checks |
| Power at the signed-off period | (estimate) | 51.35 mW a partition, 322.3 mW in all | 50.7 mW a partition, 318.5 mW | sign-off |
| Loop latency | 45 cycles | 37 cycles | 37 | bench |
| Correction interval | 12 cycles | 12 cycles | 12 | bench |
| Cells, placed | about 300,000 in all | 36,062 a partition, 26,490 top, 242,862 in all | 243,861 | sign-off |
| Outline | fixed at the RTL freeze | 62.208 x 125.820 um partition, 461.328 x 154.170 um die | same | sign-off goals |

Where a margin moved from 1.0: the partition's setup rose with its new
layout, whose worst path is again inside a lane (pair stage into the lower
Jones stage). The top's setup fell from +22.9 to +11.1 ps on a path inside
the combiner (a correlation register into a pair adder): the top's repairs
at routing now also hold 2,784 partition pins to their budgets, whose own
checks are the flow's worst ends (+5.4 ps in the flow, which sign-off does
not time). The top's hold fell from +11.9 to +8.5 ps because hold repair no
longer pads ends that already meet its 10 ps margin, which took the top's
hold buffers below r22's; sign-off reads the ends 1 to 2 ps tighter than the
flow. The partition's SLVT share rose 2.2 points with its new layout. The core
clock's skew over both levels rose from 25.8 to 44.3 ps: the top's tree,
built against the partition's model, now clocks the top's own flops at 258
to 276 ps at SS and the partitions' flops at 232 to 243 ps, inside the
120 ps limit and every clock-latency window. Flat timing's worst setup fell from
+10.6 to +8.2 ps, on the combiner path that also sets the top's sign-off
setup. The
figures of this table come from the whole sign-off runs and own checks of
`make signoff` in the fresh clone of 7c26806.

What sign-off itself says it left out, as its notes in the r39 runs read:
its DRC deck ran on a sample of windows; the SRAMs have no layout and are
black boxes in DRC and LVS; ASAP7 has no LVS deck, so LVS traced metal and
vias to the cells' pins without extracting devices; the comparison with the
RTL rests partly on 20,000 random cycles; the SS and FF parasitics come from
one set of RC rules; power leaves out glitches. Sign-off counts each SRAM at
its Liberty power plus the specification's 1.5 mW, and figures that rest on
the SRAM's typical-only Liberty are estimates.

### Closed in 1.0.1

The specification, model, RTL at full size (frozen at commit 54805b9), the
testbench (12 runs; coverage; mutants, with one survivor that no output can
show), constraints by mode, one table of partition budgets that layout and
sign-off read and the top's layout is held to, measured against flat timing
within its rule, the clock-latency windows of both levels, the flow through
routing, ECO step and GDS at both levels, equivalence of both routed netlists
with the RTL, scan chains stitched and simulated with the SRAM enables
checked, the four-state reset run, the hand-off views of both levels with
timing models checked against flat timing, the integration notes, the whole
and release sign-off runs of both levels, and the own checks, each also shown
failing on its bad input, five of them inside the top's release run.

### Open in 1.0.1

On r39 nothing was listed in `signoff/pending`: both levels' whole and
release sign-off runs passed and every own check passed. What stayed open,
and stays open in 1.2 where it is not named above:

- The margins that fell from 1.0, explained above: the top's sign-off setup
  (+22.9 to +11.1 ps) and hold (+11.9 to +8.5 ps), flat timing's worst setup
  (+10.6 to +8.2 ps) and the core clock's skew (25.8 to 44.3 ps). Each is
  inside its limit; none was won back in this release.
- The fresh clone's whole sign-off runs stood where sign-off found no locked
  limits beside the project, so their lock check was not applicable; the
  locked limits were compared in the release runs (`runs/release_1.0.1.rst`).
- Scan test has chains, a shift simulation and a capture check, but no test
  patterns, fault coverage or memory test.
- The bench's known weaknesses (one mutant that no output can show, the
  loop filter's negative saturation unreached) are in `doc/verification.rst`.
- The locked limits give 90,000 and 60,000 planned cells, twice the
  requirements' estimates; sign-off uses them only as a ceiling.
- The top's share of a budget follows the partition's own layout, since the
  top is placed against the partition's model: the coefficient routes came
  out between 312 and 436 ps over sixteen layouts. Laying the partition out
  again may therefore need the budgets moved once more, as the budget check
  will say (`runs/r39_budget_bound.rst`).

## Releases

| Release | Tree built and signed off | Layout run | RTL | Record |
|---|---|---|---|---|
| 1.3 | 0362bac | r68 (top), r39 (partition) | 1.2's | `runs/release_1.3.rst`, `runs/release_1.3_layout.rst` |
| 1.2.1 | 63b3324 | r66 (top), r39 (partition) | 1.2's | `runs/release_1.2.1.rst`, `runs/release_1.2.1_layout.rst`, `runs/budget_causes_r39_r54.rst` |
| 1.2 | 25200da | r54 (top), r39 (partition) | 1.1's, folded into `rtl/` | `runs/release_1.2.rst`, `runs/release_1.2_layout.rst` |
| 1.1 | ddb1fe0 | e21 (ECO on r39) | 54805b9 with `eco/integrator_preset/rtl.patch` | `runs/release_1.1.rst`, `runs/release_1.1_eco.rst` |
| 1.0.1 | 7c26806 | r39 | 54805b9 | `runs/release_1.0.1.rst` |
| 1.0 | 16105d0 (sign-off files of 87880e4) | r22 | 54805b9 | `runs/release_1.0.rst` |

To rebuild a release, check out its tree into a fresh clone with an empty
`build/` (a link to a large disk is fine) and run:

    make signoff THREADS=8 SIGNOFF_FLAGS=--record
    make release THREADS=8
    make handoff THREADS=8

In the clone of 25200da (release 1.2) `make signoff` took 46 minutes 30
seconds on 8 threads and exited 2 on the budget check alone (see above);
`make release` took 34 minutes (SIGNOFF PASS at both levels with `--release`, 30 and 32 checks, the own checks' five faults caught) and `make handoff` 3.5. The tree of ddb1fe0 builds and signs off both 1.0.1 and 1.1
(there `make handoff` takes `HANDOFF_RUN=e21`). The sign-off command and the
installed tools are required (`tools/README.rst`).

## Documents

- `doc/plan.rst`: the specification, with the arithmetic bit for bit, the
  pipeline, the floorplan, the clocking and the sizes.
- `doc/interface.rst`: ports, ring registers, resets and where requests meet.
- `doc/integration.rst`: placing, clocking, powering and testing `ted_top`
  in the chip, from the hand-off views.
- `doc/verification.rst`: the testbench, its vectors and runs, and its known
  weaknesses.
- `doc/budgets.rst`: the partition's port and clock-latency budgets, how
  they were set from flat timing and how the top's layout is held to them;
  `doc/budgets_measured.rst` is the measurement (generated by `make
  budget-table`).
- `doc/checks.rst`: the project's own checks beside sign-off.
- `doc/design_review.rst`: the review of the plan and where each finding is
  covered.
- `views/`: the small hand-off views, committed (generated by `make
  handoff-views` and `make views`).
- `runs/`: the table of layout runs and a record of each run that decided
  something.

## Building

The flow needs the installed ASAP7 platform (`$FLOW_HOME/platforms/asap7`),
OpenROAD, KLayout, Verilator and the sign-off command `signoff`, which is the
project's sign-off and is required. The synthesis, layout, simulation and
equivalence tools and every option given to them are in `tools/`, whose
README names them and their versions.

| Command | What it does |
|---|---|
| `make` | synthesis, floorplan and placement of both levels |
| `make route gds` | clock trees, routing, ECO step and GDS of both levels |
| `make signoff` | every level from a clean checkout to GDS, the hand-off views, the sign-off command's whole runs (`SIGNOFF_FLAGS=--record` records their figures) and the project's own checks |
| `make release` | after `make signoff`: both levels' release runs, with the own checks' faults |
| `make handoff` | after `make signoff`: every hand-off view, with a manifest of sizes and checksums, under `build/handoff` |
| `make checks`, `make checks-bad` | the own checks, and each check on its bad input |
| `make budget-table` | the partition's budgets against flat timing; fails on a budget outside the rule or on a difference between the budget table and the sign-off configuration |
| `make ci` | the test command: what `.ci/run` runs on every landing |

The test command is `make ci`. It runs the sign-off command's function checks
(lock, design, bench, coverage and mutants) on both levels, in the background
at 4 cores, beside the flow at full size through detailed routing (8 threads)
and the steps that read its layout: the early constraint checks on the placed levels,
the layout checks, equivalence of the routed netlists with the RTL, and the
floorplan check, which is also shown to reject a floorplan with planted
faults.
