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

![Top level, routed (run r20)](runs/r20_ted_top.png)

## Status

Signed off: the whole sign-off command gives SIGNOFF PASS at both levels,
`ted_partition` (27 checks passed) and `ted_top` (29 passed, the levels
check included), on the build of run r20, made from the tree of commit
a618d97 (RTL of commit 54805b9). The project's own checks pass on the same
build. The figures below come from the runs named in each row;
`runs/README.rst` has every run, `runs/r20_top_grid.rst` the last one, and
`signoff/pending` lists no open item.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 677.97 ps (1.475 GHz) at SS | setup slack +16.6 ps partition, +20.3 ps top | sign-off, r20 |
| Hold, SS and FF, 5% OCV | met on every path | +9.0 ps partition, +10.9 ps top | sign-off, r20 |
| Flat timing across both levels | met in both modes at SS and FF | worst setup +12.2 ps, worst hold +10.1 ps; between levels +91.0 ps setup, +12.0 ps hold | own flat timing, r20 |
| Clock skew, SRAM clock pins included | 120 ps | 53.4 ps (core_clk), 30.9 ps (ring_clk) | own clock table, r20 |
| Insertion delay at every flop and SRAM clock pin | 640 ps | 282.1 ps (core_clk), 306.2 ps (ring_clk) | own clock table, r20 |
| Hold buffers | under 7% of cell area | 5.08% partition, 2.89% top | own check, r20 |
| SLVT cells | at most 35% | 14.9% partition, 27.2% top | own check, r20 |
| Static IR drop | 1% partition, 2% top, 3% together | 0.60% partition, 1.78% top (VSS; VDD 1.61%), 2.38% together | sign-off and own sum, r20 |
| Power at the signed-off period | (estimate) | 54.7 mW a partition, 341.3 mW in all | sign-off, r20 |
| Loop latency | 45 cycles | 37 cycles | bench, workload |
| Correction interval | 12 cycles | 12 cycles | bench, workload |
| Cells | about 45,000 a partition, 30,000 top | 30,666 and 17,166 synthesized; 201,050 over both levels | sign-off, r20 |
| Partition outline at 64% start | about 62 x 125 um | 62.208 x 125.820 um; die 461.328 x 154.170 um | r09 |

The partitions came out a third smaller in cells than the plan's estimate at
two lanes, without padding or cutting the function; their cells are larger
than the plan assumed, so the outline is the planned one. Sign-off counts
each SRAM at its Liberty power plus the specification's 1.5 mW (9.6 mW in
all), which makes its IR figures conservative. Figures that rest on the
SRAM's typical-only Liberty or on the partition's timing view at the top are
estimates.

What sign-off itself says it left out, as its notes in the r20 runs read:
its DRC deck ran on a sample of windows (36 of the partition's 91 and 151 of
the top's 752; a second run of drc alone with `--seed 2` drew other windows
and passed too), and markers in rules that stock blocks break too are not
judged; ASAP7 has no LVS deck, so LVS traced metal and vias to the cells'
pins without extracting devices; the top's equivalence rests on 20,000
random cycles for 18 of its 14,147 compare points; power leaves out glitches.

Closed: the specification, model, RTL at full size, testbench (12 runs,
coverage and mutants pass at both levels), constraints by mode, the flow
through routing, ECO step and GDS at both levels, equivalence of both routed
netlists with the RTL, scan chains stitched and simulated, the four-state
reset run, the whole sign-off of both levels and the own checks above.

`make signoff` rebuilt both levels from a fresh clone of commit 50a34d9
with an empty build folder and passed as one command in 84 minutes on 8
threads: both whole runs gave SIGNOFF PASS (the record check then compared
every figure with `runs/signoff.csv`), and every own check passed with the
figures above.

Open: nothing on the pending list. Known weaknesses of the bench, among them
the mutants that survive sign-off's mutant check, are listed in
`doc/verification.rst`.

RTL freeze: the RTL is frozen at commit 54805b9, and with it the outline
derived in `doc/plan.rst` (partition 62.208 x 125.820 um, die 461.328 x
154.170 um). A later RTL change needs a reason from a report, a review or a
failing test. Coverage (90% of lines and branches) runs in CI from the
freeze on.

## Documents

- `doc/plan.rst`: the specification, with the arithmetic bit for bit, the
  pipeline, the floorplan and the clocking.
- `doc/interface.rst`: ports, ring registers, resets and where requests meet.
- `doc/verification.rst`: the testbench, its vectors and runs.
- `doc/budgets.rst`: the partition's port and clock-latency budgets.
- `doc/checks.rst`: the project's own checks beside sign-off.
- `doc/design_review.rst`: the review of the plan and where each finding is
  covered.
- `doc/integration.rst`: placing, clocking, powering and testing `ted_top` in the chip.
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
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the project's own checks |
| `make ci` | the test command: what `.ci/run` runs on every landing |

The test command is `make ci`. It runs the sign-off command's function checks
(lock, design, bench, coverage and mutants) on both levels, the flow at full size
through detailed routing, the early constraint checks on the placed levels,
the layout checks, equivalence of the routed netlists with the RTL, and the
floorplan check, which is also shown to reject a floorplan with planted
faults.
