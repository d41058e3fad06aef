Release 1.3
===========

Release 1.3 is the partition of release 1.0.1 (layout run r39, rebuilt
byte-equal) and the top of layout run r68: release 1.2.1's top (run r66)
with ``core_clk`` and 81 ``coef_data`` pins moved by an ECO on the routed
database, so that ``core_clk`` has a free M5 track on either side
(``release_1.3_layout.rst``). It was built and signed off from the tree of
commit 0362bac in a fresh clone with an empty build folder and an empty HOME,
with a copy of the project's locked limits beside the clone, so every run
compared them. The commits after 0362bac change documents and run records
only. In that clone, one after another and with no file changed between
them:

::

  make signoff THREADS=8 SIGNOFF_FLAGS=--record    23:30:12 to 00:16:14, 46 min 2 s, exit 0
  make release THREADS=8                           00:16:14 to 00:48:37, 32 min 23 s, exit 0
  make handoff THREADS=8                           00:48:37 to 00:52:06, 3 min 29 s, exit 0

``make signoff`` built both levels from synthesis to GDS, wrote the hand-off
views (equal to the committed ``views/``, which ``rebuilt`` checked), ran
both whole sign-off runs and every own check. It wrote ``runs/signoff.csv``
and ``doc/budgets_measured.rst`` with the same bytes as the committed files:
``git status`` in the clone was empty after each of the three commands.

Whole runs (``make signoff``)
-----------------------------

::

  SIGNOFF PASS ted_partition: 29 passed; not applicable: frozen, antenna, levels, faults, record
  SIGNOFF PASS ted_top: 30 passed; not applicable: frozen, antenna, faults, record

Both compared the locked limits (``lock``: 0 of 26 locked files missing or
changed). Figures of the top's whole run (``build/signoff/ted_top/report.json``);
the partition's equal release 1.0.1's, its layout being the same:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ted_top``, r68
     - r66
   * - Setup slack, worst (SS)
     - +18.4 ps, ``u_combiner.pair_sum[0][163]`` to ``sums[194]``
     - the same
   * - Hold slack, worst (FF)
     - +8.6 ps, a scan stitch (``u_combiner.pair_sum[0][105]`` to
       ``u_determinant.high_low[4][11]/SI``)
     - the same
   * - Power (TT, workload, six partitions included)
     - 321.7 mW
     - 321.7 mW
   * - IR drop, worse rail
     - 1.671%
     - 1.671%
   * - Cells placed, cell area
     - 26,678, 3,864.2 um2
     - the same
   * - Wire
     - 352,080 um (open: target at most 328,680 um)
     - 352,086 um
   * - ``tcorr_*`` at the ports
     - +93.0 ps setup at SS
     - the same
   * - Stock-rule DRC markers on the sampled windows (not judged)
     - 273,105 in 17 rules
     - 272,455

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
to ``pair_sum[0][188]``), from ``build/checks/flat_timing.log``. Every line
above equals r66's. The worst-path tables of the top's sign-off equal those
of r66 (``r66_worst_paths_ted_top.rst``) but for the run's name, so no table
of r68 is kept. The floorplan check, which ``make signoff`` does not run,
passed all 23 items on the same layout in the working tree
(``release_1.3_layout.rst``).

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

A second fresh clone of 0362bac with an empty build folder ran ``make gds
THREADS=8`` (243 s). Its GDS and DEF of both levels are byte-equal to the
first clone's:

::

  3ed0b1bcac51bff03f19832572914c6cd6d0e8d4a3cacb2f9373f11e1db8545a  ted_partition/route.gds
  5ac0c686ef45506f52d563a97a0c92bfe0b3eb99476699728c3208c8f0d7065d  ted_partition/route.def
  09f4568e0b002960dd956f226ea579360756183c45d9b7827466db39d8d844d2  ted_top/route.gds
  6bfb3617a0302bba9fc8a90f9169834956a87c34bcd6acb49f143147ef646ef0  ted_top/route.def

The partition's are release 1.2.1's (``release_1.2.1.rst``). The top's DEF
is that of r68 in the working tree.

Hand-off (``make handoff``)
---------------------------

``make handoff`` wrote 82 files under ``build/handoff``, with a manifest
whose head reads:

::

  # commit 0362bacbc7bd631ca69e76ae70ff7ad75cd0cd06 (0362bac), the working tree's tracked files equal it
  # layout run of ted_partition: r39
  # layout run of ted_top: r68
  # sign-off run of ted_partition: PASS, version 1.6d, checks 5 n/a, 29 pass, ..., the files it read are unchanged
  # sign-off run of ted_top: PASS, version 1.6d, checks 4 n/a, 30 pass, ..., the files it read are unchanged

CI
--

``.ci/run`` in a fresh clone of 275d068 (0362bac with these records) with an
empty HOME passed 12 of 12 steps in 1,001 s, ``clock-pin-crowded`` and
``equivalence`` among them: the routed netlists of both levels were proved
equivalent to the RTL (exit 0), with ``scan_en`` held at 0.
