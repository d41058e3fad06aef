Release 1.0.1
=============

Release 1.0.1 is layout run r39 (``r39_budget_bound.rst``), built and
signed off from the tree of commit 7c26806 in a fresh clone with an empty
build folder (a link to an empty folder on the large disk). The commits
after 7c26806 change only documents and run records: the README, the
documents in ``doc/`` but ``budgets_measured.rst``, which the clone wrote
again unchanged, and ``runs/``, with ``runs/signoff.csv`` as the clone's
whole runs recorded it. In that clone, one after another and with no file
changed between them:

::

  make signoff THREADS=8 SIGNOFF_FLAGS=--record    02:42:38 to 03:26:29, 43 min 51 s, exit 0
  make release THREADS=8                           03:27:31 to 04:03:45, 36 min 14 s, exit 0
  make handoff THREADS=4 HANDOFF_RUN=r39           04:06:57 to 04:12:35, 5 min 38 s, exit 0

``make signoff`` rebuilt both levels from synthesis to GDS, wrote the
hand-off views (each level's extraction by sign-off's parasitics check
alone, and the models from it), ran the partition's and then the top's whole
sign-off run, and then every own check. Its only change to the clone was
``runs/signoff.csv``. The clone stood where sign-off found no locked limits
beside it during ``make signoff``, so the whole runs' lock check was not
applicable; a copy of the project's locked limits was put beside the clone
before ``make release``, whose runs compared them (``lock`` PASS at both
levels).

Whole runs (``make signoff``)
-----------------------------

::

  SIGNOFF PASS ted_partition: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
  SIGNOFF PASS ted_top: 29 passed; not applicable: lock, frozen, antenna, faults, record

Figures of the whole runs (``report.json``):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ted_partition``
     - ``ted_top``
   * - Setup slack, worst (SS)
     - +19.6 ps
     - +11.1 ps
   * - Hold slack, worst (FF)
     - +10.2 ps
     - +8.5 ps
   * - Power (TT, workload)
     - 51.35 mW
     - 322.3 mW, the six partitions included
   * - IR drop, worse rail
     - 0.598% (VSS, 4.19 mV)
     - 1.679% (VSS, 11.8 mV)
   * - Cells, synthesized / placed
     - 30,666 / 36,062
     - 17,166 / 26,490
   * - DRC markers judged
     - 0 (24,836 in 12 rules that stock blocks break, not judged)
     - 0 (260,584 in 15 such rules)
   * - Mutants caught
     - 100% of 30, control 20 of 20
     - 29 of 30, control 20 of 20

Own checks (``make checks`` inside ``make signoff``)
----------------------------------------------------

::

  PASS flat_timing: worst slack between levels hold 35.65 ps (func FF, u_partition_1 -> top), anywhere setup 8.24 ps (func SS, u_combiner.pair_sum[0][161]$_DFF_P_/D)
  PASS clock_table: insertion at most 301.2 ps (limit 640), skew 44.3 ps (limit 120), core_clk 275.8/44.3, ring_clk 301.2/36.4
  PASS clock_table: ..., clock-latency budgets 0 of 52 missed
  PASS hold_buffers: worst level 4.51% (limit under 7.0%)
  PASS slvt_cells: worst level 27.62% (limit 35.0%)
  PASS ir_drop_sum: 2.277% (limit 3.0%)
  PASS scan_shift: 9 chains of 579 to 4450 flops, 4490 shifted and 39858 unloaded bits checked, 14785 flops captured new data, SRAM enables of 18 macros checked, 0 errors
  PASS xprop: 0 unknown samples of tcorr_valid, ring_out_frame and scan_out in 389 core and 33 ring cycles after reset, 4 corrections, 1 unknown before reset
  PASS top_model: worst difference +6.1 ps at core_rst_n (SS setup), tolerance 8 ps optimistic and 20 ps pessimistic, 0 of 38 groups beyond it, 3714 port checks
  PASS partition_model: worst difference +11.9 ps at ring_in_data[4] (SS setup), tolerance 8 ps optimistic and 20 ps pessimistic, 0 of 42 groups beyond it, 1930 port checks
  PASS budget_table: 42 rows written to doc/budgets_measured.rst, every budget within the rule; least margin +17.4 ps (ring_in_* func min, u_partition_2)

Release runs (``make release``)
-------------------------------

Both runs, one after the other in the clone, with the release bars and
nothing open in ``signoff/pending``. The partition's run compares its
figures with ``runs/signoff.csv`` as the whole runs recorded it, and so does
the top's. The top's configuration plants five faults of the own checks (flat
timing, clock latency, hold buffers, SLVT share, IR sum), each in a copy of
the project and its build: each check passed on the clean copy and failed,
with its message, on the copy with the fault.

ted_partition, about 10 minutes:

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      6 of 6 items passed, 2 s
  PASS  slack        36 of 36 items passed, 88 s
  PASS  drc          3 of 3 items passed, 497 s
  PASS  ir           2 of 2 items passed, 542 s
  PASS  mutants      2 of 2 items passed, 548 s
  PASS  rtl          7 of 7 items passed, 604 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS ted_partition: 30 passed; not applicable: frozen, antenna, levels, faults

ted_top, about 26 minutes:

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      8 of 8 items passed, 4 s
  PASS  slack        42 of 42 items passed, 113 s
  PASS  ir           2 of 2 items passed, 572 s
  PASS  mutants      2 of 2 items passed, 1080 s
  PASS  drc          3 of 3 items passed, 1199 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       5 of 5 items passed, 355 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS ted_top: 32 passed; not applicable: frozen, antenna

Every other check of both runs passed as well (the lists above are
excerpts).

Hand-off views (``make handoff``)
---------------------------------

``make handoff`` wrote the views of both levels again (equal to the
committed ones in ``views/``, byte for byte, as the release runs' ``rebuilt``
checks also found), the GDS, DEF, netlists, sign-off's SPEF of the whole
runs, the power feed table and the manifest. The manifest names commit
7c26806 with the clone's ``runs/signoff.csv`` rewritten by the whole runs'
``--record`` (``dirty``), and both whole runs with no input changed since.
Checksums of the large views and the committed ones (sha256, first 16
digits) and bytes:

::

  5ac0c686ef45506f   37887494  build/handoff/ted_partition/ted_partition.def
  51122d6ea6f80b06   42261404  build/handoff/ted_partition/ted_partition.gds
  c68a2e89c0333fa0    4093219  build/handoff/ted_partition/ted_partition.v
  a374fad7fec8a099   48496862  build/handoff/ted_partition/ted_partition_SS.spef (and _FF, the same file)
  a95b826ca74ae36f    9110969  build/handoff/ted_partition/ted_partition_physical.v
  bf32bfc5973b8120      78704  views/ted_partition.lef
  c1306c63c896a943    1359303  views/ted_partition_ss.lib
  23a2aa19c24b7d32    1400565  views/ted_partition_tt.lib
  b4dc0c1e3deb4b12    1320102  views/ted_partition_ff.lib
  84cd50473e051e2d   89281554  build/handoff/ted_top/ted_top.def
  95b47da459d42799  126658090  build/handoff/ted_top/ted_top.gds
  8d73fd9ea801eede    2991325  build/handoff/ted_top/ted_top.v
  2b11b687343047e3   61545452  build/handoff/ted_top/ted_top_SS.spef (and _FF, the same file)
  c2fd44b14f8aeb3c   40488646  build/handoff/ted_top/ted_top_physical.v
  d19d71cf58fbbf4b    2324891  build/handoff/ted_top/ted_top_scan_order.txt
  8c675d734a21c12b     149265  views/ted_top.lef
  96a460e479583091    2280387  views/ted_top_ss.lib
  bceae15fda2605a6    2346928  views/ted_top_tt.lib
  21e55ce8a2b73b27    2372994  views/ted_top_ff.lib

Worst paths
-----------

The ten worst setup and hold endpoints of each level, from the whole runs'
timing tables, are in ``r39_worst_paths_ted_partition.rst`` and
``r39_worst_paths_ted_top.rst`` (written by ``scripts/worst_paths.py``). All
twenty at each level lie inside the level: the partition's worst setup runs
from the pair stage into a lane's lower Jones stage, the top's from a
correlation register into a pair adder of the combiner, and the worst hold
ends are register-to-register copies: the partition's coefficient table
into its active copy, the top's combiner sums into the normalizer.
