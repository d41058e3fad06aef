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

![Top level, routed (run r17)](runs/r17_ted_top.png)

## Status

Not signed off. Both levels are routed and have GDS, and every whole
sign-off check passes at the partition but the register check that the last
configuration change addresses and the run record, while the top's IR drop
is above its share. The figures below come from the runs named in each row,
made from the tree of commit f54641e (RTL of commit 54805b9); `runs/README.rst`
has every run and `signoff/pending` every open item.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 677.97 ps (1.475 GHz) at SS | setup slack +13.9 ps partition, +13.5 ps top | sign-off r16, r17 |
| Hold, SS and FF, 5% OCV | met on every path | +9.2 ps partition, +12.1 ps top (FF) | sign-off r16, r17 |
| Flat timing across both levels | met in both modes at SS and FF | worst setup +9.8 ps, worst hold +10.1 ps; between levels +56.1 ps setup, +20.4 ps hold | own flat timing, build of 09:30 |
| Clock skew, SRAM clock pins included | 120 ps | 36.3 ps (core_clk), 34.4 ps (ring_clk) | own clock table, build of 09:30 |
| Insertion delay at every flop and SRAM clock pin | 640 ps | 261.2 ps (core_clk), 292.8 ps (ring_clk) | own clock table, build of 09:30 |
| Hold buffers | under 7% of cell area | 5.08% partition, 2.77% top | own check, build of 09:30 |
| SLVT cells | at most 35% | 14.9% partition, 27.4% top | r18 |
| Static IR drop | 1% partition + 2% top = 3% | 0.60% partition; top not signed off (the flow's own analysis reads 3.8%) | sign-off r16; r18 |
| Loop latency | 45 cycles | 37 cycles | bench, workload |
| Correction interval | 12 cycles | 12 cycles | bench, workload |
| Cells | about 45,000 a partition, 30,000 top | 30,666 and 17,166 synthesized | r18 |
| Partition outline at 64% start | about 62 x 125 um | 62.208 x 125.820 um; die 461.328 x 154.170 um | r09 |

The partitions came out a third smaller in cells than the plan's estimate at
two lanes, without padding or cutting the function; their cells are larger
than the plan assumed, so the outline is the planned one. Sign-off counts
each SRAM at its Liberty power plus the specification's 1.5 mW (9.6 mW in
all), which makes its IR figures conservative. Figures that rest on the
SRAM's typical-only Liberty or on the partition's timing view at the top are
estimates.

Closed: the specification, model, RTL at full size, testbench (12 runs,
coverage and mutants pass at both levels), constraints by mode, the flow
through routing, ECO step and GDS at both levels, equivalence of both routed
netlists with the RTL, scan chains stitched and simulated, the four-state
reset run, and the own checks above.

Open: the top's IR drop (grid work), the partition's register-name check
on the new configuration and the first recorded whole runs
(`runs/signoff.csv`), after which the top's levels check can pass. Known
weaknesses of the bench are listed in `doc/verification.rst`.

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
