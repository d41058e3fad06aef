Release 1.2.1
=============

Release 1.2.1 is the partition of release 1.0.1 (layout run r39, rebuilt
byte-equal) and the top of layout run r66: release 1.2's placement, with the
clock tree, routing and ECO laid out again against the partition budgets
(``release_1.2.1_layout.rst``). It was built and signed off from the tree of
commit 63b3324 in a fresh clone with an empty build folder and an empty HOME,
with a copy of the project's locked limits beside the clone, so every run
compared them. The tree read by these runs holds the final
``signoff/pending`` (the top's wire alone). The commits after 63b3324 change
documents and run records only. In that clone, one after another and with no
file changed between them:

::

  make signoff THREADS=8 SIGNOFF_FLAGS=--record    09:54:18 to 10:37:19, 43 min 1 s, exit 0
  make release THREADS=8                           10:37:19 to 11:05:40, 28 min 21 s, exit 0
  make handoff THREADS=8                           11:05:40 to 11:08:47, 3 min 7 s, exit 0

``make signoff`` built both levels from synthesis to GDS, wrote the hand-off
views (equal to the committed ``views/``, which ``rebuilt`` checked), ran
both whole sign-off runs and every own check. It wrote ``runs/signoff.csv``
and ``doc/budgets_measured.rst`` with the same bytes as the committed files:
``git status`` in the clone was empty after it, and the hand-off manifest
says so.

Whole runs (``make signoff``)
-----------------------------

::

  SIGNOFF PASS ted_partition: 29 passed; not applicable: frozen, antenna, levels, faults, record
  SIGNOFF PASS ted_top: 30 passed; not applicable: frozen, antenna, faults, record

Figures of the top's whole run (``build/signoff/ted_top/report.json``); the
partition's equal release 1.0.1's, its layout being the same:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ted_top``, r66
   * - Setup slack, worst (SS)
     - +18.4 ps, ``u_combiner.pair_sum[0][163]`` to ``sums[194]``
   * - Hold slack, worst (FF)
     - +8.6 ps, a scan stitch (``u_combiner.pair_sum[0][105]`` to
       ``u_determinant.high_low[4][11]/SI``)
   * - Power (TT, workload, six partitions included)
     - 321.7 mW
   * - IR drop, worse rail
     - 1.671%
   * - Cells placed, cell area
     - 26,678, 3,864.2 um2
   * - Wire
     - 352,086 um (open: target at most 328,680 um)
   * - ``tcorr_*`` at the ports
     - +93.0 ps setup at SS, +94.7 ps hold at FF

Own checks (``make signoff``)
-----------------------------

::

  PASS flat_timing: worst slack between levels hold 40.94 ps (func FF, top -> u_partition_2), anywhere hold 10.32 ps (func FF, u_determinant.high_low[4][11]$_DFF_P_/SI)
  PASS clock_table: insertion at most 306.5 ps (limit 640), skew 35.5 ps (limit 120), core_clk 288.7/35.5, ring_clk 306.5/27.2, clock-latency budgets 0 of 52 missed
  PASS hold_buffers: worst level 4.51% (limit under 7.0%)
  PASS slvt_cells: worst level 26.22% (limit 35.0%)
  PASS ir_drop_sum: 2.268% (limit 3.0%)
  PASS scan_shift: 9 chains of 613 to 4453 flops, 4462 shifted and 39885 unloaded bits checked, 15770 flops captured new data, SRAM enables of 18 macros checked, 0 errors
  PASS xprop: 0 unknown samples of tcorr_valid, ring_out_frame and scan_out in 389 core and 33 ring cycles after reset, 4 corrections, 1 unknown before reset
  PASS top_model: worst difference -4.9 ps at scan_in[7] (SS hold), tolerance 8 ps optimistic and 20 ps pessimistic, 0 of 38 groups beyond it, 3714 port checks
  PASS partition_model: worst difference +11.9 ps at ring_in_data[4] (SS setup), tolerance 8 ps optimistic and 20 ps pessimistic, 0 of 42 groups beyond it, 1930 port checks
  PASS budget_table: 42 rows written to doc/budgets_measured.rst, every budget within the rule; least margin +15.8 ps (ring_in_* func min, u_partition_3)

Flat timing's worst setup is +13.57 ps (func SS, ``u_combiner.corr_data_q[156]``
to ``pair_sum[0][188]``), from ``build/checks/flat_timing.log``. The top's
hold buffers are 2.79% of its cell area (1,357 buffers).

Release runs (``make release``)
-------------------------------

::

  SIGNOFF PASS ted_partition: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS ted_top: 32 passed; not applicable: frozen, antenna

Both compared the locked limits (``lock`` 3 of 3) and the record of the
whole runs (``record`` 18 of 18 at each level); the top's release planted
the five faults of the own checks and caught each (``faults`` 5 of 5), and
its goals passed (7 of 7).

GDS of two clean builds
-----------------------

A second fresh clone of 63b3324 with an empty build folder ran ``make gds
THREADS=8`` (204 s). Its GDS and DEF of both levels are byte-equal to the
first clone's:

::

  3ed0b1bcac51bff03f19832572914c6cd6d0e8d4a3cacb2f9373f11e1db8545a  ted_partition/route.gds
  5ac0c686ef45506f52d563a97a0c92bfe0b3eb99476699728c3208c8f0d7065d  ted_partition/route.def
  52f1e2fc210fd66f66304b13cd7637b626afbdfcb880333c7914b1b6c274bb7d  ted_top/route.gds
  96f0f79e576f1198730f0cadebcb1b42e5e153ee95ef7347819a9b1ac4154de5  ted_top/route.def

The partition's are release 1.2's (``release_1.2.rst``).

Hand-off (``make handoff``)
---------------------------

``make handoff`` wrote 82 files under ``build/handoff``, with a manifest
whose head reads:

::

  # commit 63b33249c35179c8c8b8fbfe3dbc160a742c709c (63b3324), the working tree's tracked files equal it
  # layout run of ted_partition: r39
  # layout run of ted_top: r66
  # sign-off run of ted_partition: PASS, version 1.6d, checks 5 n/a, 29 pass, ..., the files it read are unchanged
  # sign-off run of ted_top: PASS, version 1.6d, checks 4 n/a, 30 pass, ..., the files it read are unchanged

Checksums of the large views:

::

  5ac0c686ef45506f52d563a97a0c92bfe0b3eb99476699728c3208c8f0d7065d  ted_partition/ted_partition.def
  3ed0b1bcac51bff03f19832572914c6cd6d0e8d4a3cacb2f9373f11e1db8545a  ted_partition/ted_partition.gds
  bf32bfc5973b812087a98902cc9b1c6a491429c5e7da1c574ae7bca427380caa  ted_partition/ted_partition.lef
  96f0f79e576f1198730f0cadebcb1b42e5e153ee95ef7347819a9b1ac4154de5  ted_top/ted_top.def
  52f1e2fc210fd66f66304b13cd7637b626afbdfcb880333c7914b1b6c274bb7d  ted_top/ted_top.gds
  8c675d734a21c12b782e7c1e9c106a6e8c9c4ecce4cd8bbbe16999f43866c942  ted_top/ted_top.lef
  6c80c24a16a935f10900aeef01a4c8f2bd768a1afd76ca3df0637b0fb123707f  ted_top/ted_top_SS.spef

CI
--

``.ci/run`` (``make ci``) from a fresh clone of 63b3324 with an empty HOME,
beside the release run: 11 of 11 steps passed in 894 s (899 s with the
packages), exit 0.
