Release 1.1: the integrator preset as a functional ECO
=====================================================

Each run below is ``make eco THREADS=8`` (synthesis of the patched top,
``scripts/netlist_patch.py``, and ``flow/eco_functional.tcl`` on the routed
top of release 1.0.1, run r39, as make rebuilds it from the frozen tree),
judged by sign-off's run of ``signoff/ted_top_eco.toml`` or, where the table
says so, by the layout tool's own timing. Runs e01 to e12 were made on
earlier trees of the patch and the ECO stage, e13 on commit 3d949ec, e14
to e19 on working trees between 3d949ec and c4d9cfc, e20 on c4d9cfc and e21
on ddb1fe0. Slack is in ps.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Result
     - Decision
   * - e01
     - first ECO: patch cells legalized without padding
     - 1,863 detailed-router violations in the south strip
     - keep free sites beside each new cell (``eco_padding``)
   * - e02
     - constraints read before the new flops were clocked
     - setup -257 (crossing exceptions missed the new flops)
     - read the constraints after the clock and scan edits
   * - e03
     - constraints read after the edits
     - setup -99.5 into the integrator
     - rewire the loop enable's loads, and reuse one-gate patches
   * - e04
     - rewire and one-gate patches
     - setup -116; the global router's overflow cure took partition 0's
       coefficient nets from 75 to 323 um
     - bound the router's congestion rounds
   * - e05
     - a region for the ring side in the channel between partitions 0 and 1
     - setup -179.8, 168 repair buffers on the long wires back
     - no region (``eco_regions`` empty)
   * - e06
     - larger patch, router congestion rounds 0
     - 651 detailed-router violations after iteration 0
     - smaller patch (shallow inner patch)
   * - e07
     - inner patch of the integrator
     - setup -29.1
     - shallower patch
   * - e08
     - inner patch, 8 levels
     - setup -41.7
     - patch only shallow levels
   * - e09
     - shallow inner patch
     - setup +4.7 in the layout tool; sign-off setup +10.75, hold +6.50
     - keep; count the nets moved
   * - e10
     - padding 2
     - 843 nets rerouted
     - more padding
   * - e11
     - padding 4, congestion rounds 0
     - routed clean
     - keep
   * - e12
     - as e11 with port buffers kept
     - about 795 nets rerouted (new nets included)
     - keep; picture ``e12_ted_top_eco_region.png``
   * - e13
     - FRESH_RELOAD in the ring node (review row CR-6)
     - sign-off: electrical failed (425 ps data edge at SS on the new gates
       on a released hold buffer's net), slack failed (setup -133 into the
       config clock gate's enable), clocks failed (123 ps clock edge: 16 new
       flops on the config gate's output, 41 loads)
     - give new flops of a gated group a twin of their gate; put a buffer
       before the new loads of a released net
   * - e14
     - a buffer before the new loads of every released net that gained any
     - 144 buffers, most for one load; stopped before routing
     - buffer only nets with four new loads or more
   * - e15
     - twins of 3 clock drivers, 15 released nets split
     - 448 cells added; the config gate's enable 160 ps short in the layout
       tool's timing: the patch named the core reset by a leaf of its buffer
       tree 150 um west, which pulled the new config flops 70 um from their
       peers
     - retap each new input to the nearest net of its buffer tree
   * - e16
     - retap from each cell's first place
     - 439 cells added; sign-off's slack, electrical and clocks pass (setup
       +11.1, hold +8.3)
     - place again from the flops' peers, retapping every round
   * - e17
     - places again with retapping
     - 371 cells added, 87 of them repair buffers, one behind nearly every
       new flop: nets over the partitions need sharper edges
     - new flops at least drive 3 (``eco_flop_drive``)
   * - e18
     - new flops SDFHx3
     - 324 cells added; the core reset's NOR gates held at x = 90 um by a
       tap chosen from their own place
     - choose the tap from the cell's neighbours on its other nets
   * - e19
     - taps from the other neighbours
     - 317 cells added, 0 moved, routed with 0 violations; sign-off's whole
       run: 28 checks pass, hold +4.5 at FF (4 ps under 1.0.1: the twin of
       the config gate loads the gate's leaf buffer, and the 25 released
       config flops are clocked later); ``make eco-equivalence`` found no
       partner for the two twin clock gates (inconclusive); with the twins
       taken out of a copy of the netlist it proved equivalent
     - behind a clock gate, a clock buffer on the gate's output instead of
       a twin gate; the goal bounds released nets rerouted (sign-off's
       nets_rerouted counts the new nets too)
   * - e20
     - clock buffers behind the config and holding gates
     - 313 cells added, 0 moved, 0 router violations; setup +11.1, hold
       +8.3; sign-off's whole run passed every check but levels, whose
       partition run in that build lacked its hand-off views; ``make
       eco-equivalence``: equivalent; but the own clock-latency check
       failed: the new flops behind the buffers were clocked at up to
       309.5 ps at SS, against the top flops' window of 225 to 295 ps (and
       200.1 against 190 at FF, 330.0 against 330 on ``ring_clk``)
     - new flops behind a clock gate stay on the gate's output, now that
       they are placed beside their peers
   * - e21
     - new flops on the gates' outputs; one tree-buffer copy and 15
       buffers before new loads of released nets remain
     - 307 cells added, 0 moved; sign-off's whole run in a fresh clone:
       SIGNOFF PASS, 31 checks (setup +8.3, hold +7.7); ``make
       eco-equivalence``: equivalent (top and partition)
     - release 1.1

Before and after
----------------

Release 1.0.1 figures are sign-off's recorded row of ``ted_top`` (run r39,
``runs/signoff.csv``). Release 1.1 figures are of run e21: sign-off's whole
run of ``ted_top_eco`` in the fresh clone of ddb1fe0 (``release_1.1.rst``),
the ECO stage's own counts (``reports/eco_figures.txt``) and a comparison of
the two DEF files, both made in a working build.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0.1 (r39)
     - 1.1 (e21)
   * - cells added / removed / resized / moved
     - 
     - 307 / 0 / 0 / 0
   * - of the added: patch cells, new flops, copies of a clock-tree buffer,
       buffers before new loads of released nets, repair buffers (slew 22,
       hold 8, wire length 1)
     -
     - 205, 55, 1, 15, 31
   * - nets of the top (DEF)
     - 30,091
     - 30,398
   * - nets rerouted (sign-off), of them released (goal at most 601)
     -
     - 858, 551
   * - setup slack, func SS
     - +11.1
     - +8.3
   * - hold slack, worst (func FF)
     - +8.5
     - +7.7
   * - standard-cell area (um2)
     - 3,830.7
     - 3,874.1
   * - wire length (um)
     - 323,743
     - 328,680
   * - power at TT, six partitions included (mW)
     - 322.3
     - 322.3
   * - bench loop latency / correction interval (cycles)
     - 37 / 12
     - 37 / 12

Setup fell by 2.8 ps, more than the 2 ps that the plan allows without a
reason. The worst path is now a released ``GAIN`` bit of the core copy into
the integrator through the preset's new load multiplexer
(``config_core[24]`` to ``integrator[21]``, +8.3 ps), and the config gate,
which now clocks 41 flops where it clocked 25, gives its flops a later edge.
Run e20, with the new flops behind a buffer, kept +11.1 ps but broke the
top's clock-latency window; e19, with a second gate, kept the config
gate's load but failed equivalence. The ECO's setup repair, held to the new
cells, stopped at this path; it meets with 8.3 ps. The combiner paths of
1.0.1 follow at +10.9 to +11.1 ps. Hold moved by -0.8 ps, on the released
combiner-to-normalizer path, whose cells the ECO did not touch.

Picture
-------

``e21_ted_top_eco_region.png``: the south strip between x = 70 and 200 um,
with partitions 0 to 2 above it (partition 0 at the left edge), the
change's 307 cells marked in green (``make eco-picture RUN=e21``).

.. image:: e21_ted_top_eco_region.png

Worst paths
-----------

``e21_worst_paths_ted_top_eco.rst`` holds the ten worst setup and hold
endpoints of sign-off's whole run of e21 in the fresh clone, with their
class.
