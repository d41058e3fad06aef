r19 and r20: the top's IR drop, and the grid of M8 and M9
=========================================================

r19 was the first whole sign-off of the top, on the layout of r18 (tree of
commit f5504db), run by
``signoff run signoff/ted_top.toml -j 6 --record --out build/signoff/ted_top``
after the partition's whole run had passed. Every check that had finished
when the session running it was cut off had passed, but for ir; drc,
mutants, levels, goals and record had not finished, and its report was lost
with that machine's build folder. The ir lines read:

::

  drop/VDD: 2.841 % (at most 2), at the supply pins of u_partition_4, at mid-height
  drop/VSS: 3.4006 % (at most 2), at the supply pins of u_partition_1, at mid-height

Cause
-----

The six partitions draw 328 mW of the top's 341 mW (each at the 54.72 mW of
its own whole run), and all of it passes from the bumps down the top's M9,
M8 and M7 straps to the partitions' M6 pins. The top's signals stop at M7,
so M8 and M9 carry only the supply, yet r18 gave each rail one M8 strap of
1.6 um every 10.8 um (15% of the layer) and one M9 strap of 1.6 um every
16.64 um (10%). Sign-off reads the kit's resistances, about 0.4 ohm a square
on M7 to M9, so by a rough estimate the mesh between the bumps (each rail's 50 um
apart, points under a 16 um pad) acts as a sheet of about 2.7 ohm a square east to west
(M8 alone) and 2 ohm a square north to south (M9 beside M7). With about
25 mA a bump, a point-fed sheet of that resistance drops some 15 to 25 mV
half-way between bumps, which is where the worst places lay (mid-height,
between the VSS bump rows at 50 and 100 um, and the VDD rows at 25 and
75 um). The M7 straps and the partitions' own grid do not set this figure.

r20: M8 and M9 at their densest legal straps
--------------------------------------------

The only change (``flow/ted_top/floorplan.tcl``): M8 and M9 straps of 2.0 um,
the largest width that the technology LEF (M8) and the rule deck (M9) allow,
at 1.04 um apart, above the 1.0 um that the wide-metal spacing asks, so that
each rail has a strap every 6.08 um on both layers (33% of each layer). Two
or three M9 straps of each rail now lie under every bump pad, and
``scripts/bump_sources.py`` wrote 360 feed points for VDD and 299 for VSS
into ``signoff/ted_top.power.toml`` (135 and 117 before). The sheet falls to
about 1.2 ohm a square east to west and 0.9 north to south, so the drop was
expected to fall a little over half.

The partition was rebuilt from the same tree and is unchanged: its whole
sign-off gave exactly r18's figures (``runs/signoff.csv`` unchanged).

.. list-table::
   :header-rows: 1

   * - Top
     - r18 / r19
     - r20
   * - Global route overflow, router violations
     - 0, 0
     - 0, 0
   * - WNS at SS, hold WNS at FF, by the flow (ps)
     - +12.5, +11.7
     - +17.0, +11.0
   * - Cell area (um2), SLVT share
     - 3,973, 27.4%
     - 3,994, 27.2%
   * - Flow's own drop of the top's cells, VDD and VSS (``make ir``)
     - 3.8%, 3.2%
     - 2.52%, 2.22%
   * - Sign-off drop, VDD (limit 2%)
     - 2.84%, u_partition_4
     - 1.61%, 11.3 mV at u_partition_4 (342.0, 70.6)
   * - Sign-off drop, VSS (limit 2%)
     - 3.40%, u_partition_1
     - 1.78%, 12.5 mV at u_partition_1 (119.4, 70.2)
   * - Sum with the partition's 0.60% (limit 3%)
     - 4.0%
     - 2.38%

The sign-off figures of r20 come from
``signoff run signoff/ted_top.toml --only power,ir -j 6`` on the routed top,
with the partition's whole run of the same build in ``build/signoff``:

::

  PASS  power        4 of 4 items passed, 330 s
        note: each ted_partition counts with the 54.72 mW of its own run
  pass drop/VDD: 1.6144 % (at most 2), 11.3 mV at u_partition_4 (342, 70.572)
  pass drop/VSS: 1.7839 % (at most 2), 12.5 mV at u_partition_1 (119.393, 70.188)
  figures: power_mw=341.34

The worst places are still at mid-height over the partitions, now with
0.2% of margin on VSS. More of it would need bumps closer than 50 um, or
a thicker top layer, neither of which the plan or the kit gives.

Whole sign-off of both levels on r20
------------------------------------

Both whole runs were made on the r20 build, the partition's by
``signoff run signoff/ted_partition.toml -j 6 --record --out build/signoff/ted_partition``
(25 min 50 s) and then the top's by
``signoff run signoff/ted_top.toml -j 8 --record --out build/signoff/ted_top``
(45 min, most of it in drc and mutants). Their figures are the rows of
``runs/signoff.csv``.

::

  SIGNOFF PASS ted_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  figures: synth_cells=30666 cell_area_um2=5332 power_mw=54.716 setup_slack_ns=0.016643 hold_slack_ns=0.008997
  PASS  ir           2 of 2 items passed
        note: static, with ideal supplies: VDD over its 29 pin shapes on M6; VSS over its 29 pin shapes on M6
  PASS  drc          3 of 3 items passed
        note: the deck ran on 36 of the die's 91 windows; --seed draws others

  SIGNOFF PASS ted_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  figures: synth_cells=17166 cell_area_um2=3993.9 wire_length_um=3.1841e+05 power_mw=341.34
           setup_slack_ns=0.020333 hold_slack_ns=0.010874 timed_endpoints=23938
  setup/func/SS 0.020333 ns (at least 0), u_combiner.corr_data_q[546]$_DFF_P_/QN to u_combiner.pair_sum[1]...
  hold/func/FF 0.010874 ns (at least 0), u_coef_fanout.pin_data[21]$_DFF_P_/QN to u_coef_fanout.pin_data[...
  min_period/func/SS 0.012152 ns (at least 0), u_partition_0/core_clk
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
        note: the deck ran on 151 of the die's 752 windows; --seed draws others
  PASS  levels       1 of 1 items passed

The project's own checks (``make checks``) on the same build:

::

  PASS flat_timing: worst slack between levels hold 12.03 ps (func FF, top -> u_partition_0), anywhere hold 10.07 ps
  PASS clock_table: insertion at most 306.2 ps (limit 640), skew 53.4 ps (limit 120), core_clk 282.1/53.4, ring_clk 306.2/30.9
  PASS hold_buffers: worst level 5.08% (limit under 7.0%)
  PASS slvt_cells: worst level 27.19% (limit 35.0%)
  PASS ir_drop_sum: 2.382% (limit 3.0%)
  PASS scan_shift: 9 chains of 579 to 4450 flops, 4490 shifted and 39858 unloaded bits checked, 16431 flops captured new data, 0 errors
  PASS xprop: 0 unknown samples of tcorr_valid, ring_out_frame and scan_out in 389 core and 33 ring cycles after reset, 4 corrections, 1 unknown before reset

Flat timing's worst setup anywhere is +12.2 ps (``func``, SS, inside
partition 1's upper Jones stage), and between the levels +91.0 ps setup and
+12.0 ps hold. The top's clock skew across both levels rose from 36.3 ps (the
build of 09:30 on the same day) to 53.4 ps, with its registers now reached
later than the partitions' (282.1 ps at the latest, against 228.7 ps at the
earliest in a partition); it stays under the 120 ps limit and was not worked
on here.

Rebuilt from a clean checkout, and DRC on other windows
-------------------------------------------------------

``make signoff THREADS=8`` in a fresh clone of commit 50a34d9, with an empty
build folder, rebuilt both levels to GDS and ran both whole sign-off runs and
the own checks in 84 minutes, exit status 0:

::

  SIGNOFF PASS ted_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS ted_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  PASS  record       18 of 18 items passed

The record check compared the figures with ``runs/signoff.csv`` and found
them equal, and the own checks printed the figures above, to the last
digit. Sign-off's DRC reads a sample of windows; ``signoff run ... --only drc
--seed 2`` on the r20 build drew other windows and passed at both levels
(36 of 91 at the partition, 151 of 752 at the top).
