Release 1.2
===========

Release 1.2 is the partition of release 1.0.1 (layout run r39, rebuilt
byte-equal) and the top laid out again to its floorplan with the integrator
preset of release 1.1 folded into the source, layout run r54
(``release_1.2_layout.rst``). It was built and signed off from the tree of
commit 25200da in a fresh clone with an empty build folder and an empty HOME,
with a copy of the project's locked limits beside the clone, so every run
compared them. The commits after 25200da change documents, run records,
``signoff/pending`` (three more open rows), CI's region check, the run name
of the budget document and a picture target, with a refactor of
``scripts/top_units.py`` that writes the same unit table; none of them
changes the layout. In that clone, one after another and with no file changed between
them:

::

  make signoff THREADS=8 SIGNOFF_FLAGS=--record    03:21:16 to 04:07:46, 46 min 30 s, exit 2
  make release THREADS=8                           04:07:46 to 04:41:27, 33 min 41 s, exit 0
  make handoff THREADS=8                           04:41:27 to 04:44:54, 3 min 27 s, exit 0

``make signoff`` built both levels from synthesis to GDS, wrote the hand-off
views (equal to the committed ``views/``, which ``rebuilt`` checked), ran
the partition's and the top's whole sign-off runs and the own checks. It
exited 2 on one own check, the budget table. Its changes to the clone were
``runs/signoff.csv`` and ``doc/budgets_measured.rst``, both committed since.

Whole runs (``make signoff``)
-----------------------------

::

  SIGNOFF PASS ted_partition: 29 passed; not applicable: frozen, antenna, levels, faults, record
  SIGNOFF PASS ted_top: 30 passed; not applicable: frozen, antenna, faults, record

Figures of the top's whole run (``build/signoff/ted_top/report.json``); the
partition's equal release 1.0.1's (setup +19.6 ps, hold +10.2 ps, 36,062
cells placed), since its layout is the same:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ted_top``, r54
   * - Setup slack, worst (SS)
     - +9.8 ps, ``u_combiner.corr_data_q[104]`` to ``pair_sum[0][134]``
   * - Hold slack, worst (FF)
     - +8.8 ps, a scan shift input (``u_combiner.sums[134]/SI``)
   * - Power (TT, workload, six partitions included)
     - 321.8 mW
   * - IR drop, worse rail
     - 1.672%
   * - Cells synthesized / placed, cell area
     - 17,451 / 27,534, 3,944.8 um2
   * - Wire
     - 352,108 um
   * - Bench: loop latency, correction interval
     - 37, 12 cycles
   * - Gate-level runs
     - 24 of 24

The stage into the ``tcorr_*`` registers keeps +88.6 ps at SS
(``u_loop_filter.proportional[0]`` to ``tcorr_data[4]``) and the registers
to the ``tcorr_*`` pins +57.8 ps (``tcorr_data[11]``), from sign-off's
timing table ``timing/func/SS/sta.tsv``.

Own checks (``make signoff``)
-----------------------------

::

  PASS flat_timing: worst slack between levels hold 46.00 ps (func FF, top -> u_partition_2), anywhere setup 5.73 ps (func SS, u_combiner.pair_sum[0][134]$_DFF_P_/D)
  PASS clock_table: insertion at most 296.8 ps (limit 640), skew 25.5 ps (limit 120), core_clk 277.7/25.5, ring_clk 296.8/18.6, clock-latency budgets 0 of 52 missed
  PASS hold_buffers: worst level 4.51% (limit under 7.0%)
  PASS slvt_cells: worst level 22.46% (limit 35.0%)
  PASS ir_drop_sum: 2.269% (limit 3.0%)
  PASS scan_shift: 9 chains of 613 to 4453 flops, 4462 shifted and 39885 unloaded bits checked, 15770 flops captured new data, SRAM enables of 18 macros checked, 0 errors
  PASS xprop: 0 unknown samples of tcorr_valid, ring_out_frame and scan_out in 389 core and 33 ring cycles after reset, 4 corrections, 1 unknown before reset
  PASS top_model: worst difference +5.7 ps at core_rst_n (SS setup), tolerance 8 ps optimistic and 20 ps pessimistic, 0 of 38 groups beyond it, 3714 port checks
  PASS partition_model: worst difference +11.9 ps at ring_in_data[4] (SS setup), tolerance 8 ps optimistic and 20 ps pessimistic, 0 of 42 groups beyond it, 1930 port checks
  FAIL budget_table: 6 of 42 budgets outside the rule, written to doc/budgets_measured.rst

Flat timing's worst hold anywhere is +10.1 ps (func FF, into
``u_combiner.pair_sum[1][6]/SI``), from ``build/checks/flat_timing.rst``.
The top's hold buffers are 3.27% of its cell area (1,644 buffers) and its
SLVT cells 22.46%; the partition's are 4.51% and 15.97%. The six budgets
outside the rule and their figures are in ``doc/budgets_measured.rst`` and
``signoff/pending``.

The floorplan check on the clone's layout is CI's ``floorplan`` step; on the
same layout (run r54) all 22 of its items pass (``runs/regions_release_1.2.rst``).

Release runs (``make release``)
-------------------------------

::

  SIGNOFF PASS ted_partition: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS ted_top: 32 passed; not applicable: frozen, antenna

Both compared the locked limits (``lock`` 3 of 3) and the record of the
whole runs (``record`` 18 of 18 at each level); the top's release also
planted the five faults of the own checks, and each was caught (``faults``
5 of 5), and its goals passed (7 of 7). The release runs read the
``signoff/pending`` of 25200da, which listed the top's setup margin and wire
as open; the rows for flat timing and the budget table were added after.

GDS of two clean builds
-----------------------

A second fresh clone of 25200da with an empty build folder ran ``make gds
THREADS=8`` (218 s). Its GDS and DEF of both levels are byte-equal to the
first clone's:

::

  3ed0b1bcac51bff03f19832572914c6cd6d0e8d4a3cacb2f9373f11e1db8545a  ted_partition/route.gds
  65bbf00f72ff5300d338def8a60b745298fff41fbd4d4502810141534c2e2117  ted_top/route.gds

Hand-off (``make handoff``)
---------------------------

``make handoff`` wrote 42 files under ``build/handoff`` with a manifest
that names layout run r39 for the partition and r54 for the top; the small
views are equal to the committed ``views/``. The manifest notes that the
clone's tree differs from its commit, in the two files that ``make signoff``
wrote (``runs/signoff.csv`` and ``doc/budgets_measured.rst``). Checksums:

::

  5ac0c686ef45506f52d563a97a0c92bfe0b3eb99476699728c3208c8f0d7065d  ted_partition/ted_partition.def
  3ed0b1bcac51bff03f19832572914c6cd6d0e8d4a3cacb2f9373f11e1db8545a  ted_partition/ted_partition.gds
  bf32bfc5973b812087a98902cc9b1c6a491429c5e7da1c574ae7bca427380caa  ted_partition/ted_partition.lef
  d5bd25bd09a5b0cc2b47d1c40eeb174bf959f1c1ccfffb55e79a4115896185f2  ted_top/ted_top.def
  65bbf00f72ff5300d338def8a60b745298fff41fbd4d4502810141534c2e2117  ted_top/ted_top.gds
  8c675d734a21c12b782e7c1e9c106a6e8c9c4ecce4cd8bbbe16999f43866c942  ted_top/ted_top.lef
  0420eca6e9c2353cd125214aaa7fbf14a552b4e8c3b704f94e30462818d51066  ted_top/ted_top_SS.spef

The partition's GDS is now the same bytes in every clean build; the
checksums of release 1.0.1's GDS in ``release_1.0.1.rst`` were of files
that carried their write time.

CI
--

``.ci/run`` (``make ci``) from a fresh clone of 2931c2d with an empty HOME,
beside the release run: 11 of 11 steps passed in 938 s. Its tree differs
from 25200da in CI's region check, which now also plants a region off the
centre channel, and in documents. On a fresh clone of 455d722, after the
release runs, 11 of 11 passed in 781 s.
