Release 1.1
===========

Release 1.1 is release 1.0.1 (layout run r39) with the integrator preset
put into its routed top by the functional ECO ``integrator_preset``, layout
run e21 (``release_1.1_eco.rst``). It was built and signed off from the tree
of commit ddb1fe0 in a fresh clone with an empty build folder, on the large
disk. The commits after ddb1fe0 change only documents and run records: the
README, the documents in ``doc/`` and ``runs/``, with ``runs/signoff.csv`` as
the clone's whole runs recorded it. A copy of the project's locked limits
stood beside the clone from before the first sign-off run, so every run
compared them. In that clone, one after another and with no file changed
between them:

::

  make signoff THREADS=8 SIGNOFF_FLAGS=--record    20:43:10 to 21:54:21, 71 min 11 s, exit 0
  make release THREADS=8                           21:54:21 to 22:44:26, 50 min 5 s, exit 0
  make handoff THREADS=4 HANDOFF_RUN=e21           22:44:26 to 22:52:38, 8 min 12 s, exit 0

``make signoff`` rebuilt release 1.0.1 (both levels from synthesis to GDS),
wrote its hand-off views, ran the partition's and the top's whole sign-off
runs and the own checks, and then release 1.1: the ECO's layout (``make
eco``: synthesis of the patched top, the netlist difference, the layout
step and the GDS), its hand-off views, sign-off's whole run of
``signoff/ted_top_eco.toml`` and the own checks on the ECO's database
(``make eco-checks``). Its only change to the clone was
``runs/signoff.csv``, whose rows of release 1.0.1 came out as committed and
whose rows of ``ted_top_eco`` replaced those of the working build's run e20.

Whole runs (``make signoff``)
-----------------------------

::

  SIGNOFF PASS ted_partition: 29 passed; not applicable: frozen, antenna, levels, faults, record
  SIGNOFF PASS ted_top: 30 passed; not applicable: frozen, antenna, faults, record
  SIGNOFF PASS ted_top_eco: 31 passed; not applicable: antenna, faults, record

Figures of the ECO's whole run (``build/signoff/ted_top_eco/report.json``),
beside the top's of release 1.0.1 from the same clone:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ted_top`` (1.0.1, r39)
     - ``ted_top_eco`` (1.1, e21)
   * - Setup slack, worst (SS)
     - +11.1 ps
     - +8.3 ps
   * - Hold slack, worst (FF)
     - +8.5 ps
     - +7.7 ps
   * - Power (TT, workload, six partitions included)
     - 322.3 mW
     - 322.3 mW
   * - IR drop, worse rail
     - 1.679% (VSS)
     - 1.679% (VSS, 11.8 mV)
   * - Cells synthesized / placed
     - 17,166 / 26,490
     - 17,451 / 26,797
   * - Frozen: ports, pins, pin order, outline, placement
     - 
     - 0 changes
   * - Goals: cells added, removed, moved
     -
     - 307 (at most 320), 0, 0
   * - Goal: released nets rerouted
     -
     - 551 (at most 601; 858 with the new nets)
   * - Bench: loop latency, correction interval
     - 37, 12 cycles
     - 37, 12 cycles
   * - Gate-level runs
     - 
     - 24 of 24, the preset cases among them
   * - DRC markers judged
     - 0
     - 0 (261,440 in rules that stock blocks break, not judged)
   * - Mutants caught
     - 29 of 30, control 20 of 20
     - 29 of 30 (one proved equivalent), control 19 of 20 (one proved
       equivalent)

Own checks on release 1.1 (``make eco-checks`` inside ``make signoff``)
-------------------------------------------------------------------------

::

  PASS flat_timing: worst slack between levels hold 35.99 ps (func FF, u_partition_1 -> top), anywhere setup 2.14 ps (func SS, u_loop_filter.integrator[21]$_DFFE_PP_/D)
  PASS clock_table: insertion at most 302.3 ps (limit 640), skew 53.7 ps (limit 120), core_clk 287.0/53.7, ring_clk 302.3/37.5
  PASS clock_table: ..., clock-latency budgets 0 of 52 missed
  PASS hold_buffers: worst level 4.51% (limit under 7.0%)
  PASS slvt_cells: worst level 27.47% (limit 35.0%)
  PASS ir_drop_sum: 2.277% (limit 3.0%)
  PASS scan_shift: 9 chains of 613 to 4470 flops, 4615 shifted and 40038 unloaded bits checked, 16244 flops captured new data, SRAM enables of 18 macros checked, 0 errors
  PASS xprop: 0 unknown samples of tcorr_valid, ring_out_frame and scan_out in 389 core and 33 ring cycles after reset, 4 corrections, 1 unknown before reset
  PASS top_model: worst difference +6.1 ps at core_rst_n (SS setup), tolerance 8 ps optimistic and 20 ps pessimistic, 0 of 38 groups beyond it, 3714 port checks
  PASS partition_model: worst difference +11.9 ps at ring_in_data[4] (SS setup), tolerance 8 ps optimistic and 20 ps pessimistic, 0 of 42 groups beyond it, 1930 port checks
  PASS budget_table: 42 rows written to build/eco/integrator_preset/budgets/budgets_measured.rst, every budget within the rule; least margin +17.4 ps (ring_in_* func min, u_partition_2)

The own checks of release 1.0.1 in the same run passed with the figures of
``release_1.0.1.rst``, each equal to it. Flat timing's worst setup fell from
+8.2 ps (1.0.1) to +2.1 ps, on the path that also sets sign-off's worst
setup of the ECO (a ``GAIN`` bit of the core copy into the integrator
through the preset's load multiplexer, +8.3 ps in sign-off): flat timing
reads the layout tool's extraction, which gives more wire capacitance than
sign-off's (*Own checks*). Its worst hold anywhere is +9.2 ps (a new
master flop's scan input), against +10.3 ps. The core clock's skew rose
from 44.3 to 53.7 ps, with the config gate's 41 flops; every clock-latency
window is met.

Release runs (``make release``)
-------------------------------

The three runs, one after the other in the clone, with the release bars and
nothing open in ``signoff/pending``. Each compares its figures with
``runs/signoff.csv`` as the whole runs recorded it, and each compared the
locked limits (``lock`` PASS: 0 of 26 locked files missing or changed). The
top's run planted the five faults of the own checks, as in release 1.0.1.

::

  SIGNOFF PASS ted_partition: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS ted_top: 32 passed; not applicable: frozen, antenna
  SIGNOFF PASS ted_top_eco: 32 passed; not applicable: antenna, faults

From the ECO's release run: ``rebuilt`` 8 of 8 (the committed views of
``views/release_1.1`` equal to those that ``make signoff`` wrote in the
clone), ``frozen`` 5 of 5, ``levels`` 1 of 1, ``goals`` 11 of 11, ``record``
19 of 19, ``drc`` 3 of 3 and ``mutants`` 2 of 2. Its configuration plants
no fault of its own: the own checks' bad inputs are planted in the top's
release run of release 1.0.1, not again on the ECO's database.

Hand-off (``make handoff``)
---------------------------

``make handoff`` wrote release 1.0.1's views and layouts again and then
release 1.1's (``make eco-handoff``): the changed top's views, equal byte
for byte to the committed ones in ``views/release_1.1``, its GDS, DEF,
netlists, sign-off's SPEF of the ECO's whole run, the power feed table and
the manifest (``build/handoff/release_1.1/manifest.txt``, 24 files). The
manifest names commit ddb1fe0 with the clone's ``runs/signoff.csv``
rewritten by the whole runs' ``--record`` (``dirty``), the partition's and
the ECO's whole runs, and the layout run by the ECO's name
(``integrator_preset``), which is run e21. Release 1.0.1's DEF files came
out byte for byte as in ``release_1.0.1.rst``; its GDS files have other
checksums than there, which was not looked into further here. Checksums of release 1.1 (sha256, first 16 digits) and
bytes:

::

  15c24020b3470040   89809722  build/handoff/release_1.1/ted_top/ted_top.def
  36d79fc2fe34c909  127460786  build/handoff/release_1.1/ted_top/ted_top.gds
  2671e6e57cf50c27    3046477  build/handoff/release_1.1/ted_top/ted_top.v
  d990d85d85a561d4   62890869  build/handoff/release_1.1/ted_top/ted_top_SS.spef (and _FF, the same file)
  859c02b6469cba99   40459816  build/handoff/release_1.1/ted_top/ted_top_physical.v
  75719ad87ca3ba6d      13971  build/handoff/release_1.1/ted_top/ted_top_power.txt
  4f6e9f6fb896fea9    2327261  build/handoff/release_1.1/ted_top/ted_top_scan_order.txt
  4e9659105b9debbb     149294  views/release_1.1/ted_top.lef
  22eac204c9139cec    2280612  views/release_1.1/ted_top_ss.lib
  9386ec85bd8fbf94    2348170  views/release_1.1/ted_top_tt.lib
  02665d41814fcfc6    2373698  views/release_1.1/ted_top_ff.lib
  77318d9d1e14950e    1001559  views/release_1.1/ted_top_func.sdc
  7ca3f57ebd58e98b     999257  views/release_1.1/ted_top_shift.sdc
  74e5104a7f48acf3      98572  views/release_1.1/ted_top_pins.txt
  d053d971ff2092eb       5764  views/release_1.1/ted_top_scan.txt

Worst paths
-----------

The ten worst setup and hold endpoints of the ECO's whole run are in
``e21_worst_paths_ted_top_eco.rst``. All twenty lie inside the top. The
worst setup is the new path from a ``GAIN`` bit of the core copy into the
integrator through the preset's load multiplexer (+8.3 ps), then the
combiner paths of release 1.0.1 (+10.9 ps on); the worst hold is the
released combiner-to-normalizer copy (+7.7 ps at FF).
