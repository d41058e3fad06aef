Release 1.0
===========

Release 1.0 is layout run r22 (``r22_closure.rst``): the layout built from
commit 16105d0 in a fresh clone with an empty build folder, signed off with
the files of commit 87880e4, whose later commits change only documents and
run records. Both release runs were made in that clone after ``make signoff``,
one beside the other, each with its own folder:

::

  signoff run signoff/ted_partition.toml -j 6 --release --out build/signoff/release_ted_partition
  signoff run signoff/ted_top.toml -j 8 --release --out build/signoff/release_ted_top

The partition's release run compares its figures with ``runs/signoff.csv``,
written by its whole run of 16105d0's budgets, and they agreed (record 18 of
18). The own checks' faults are planted by the top's configuration: each
one's command passed on a clean copy of the project and its build and failed
on the planted copy, printing the expected line.

ted_partition
-------------

::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 40 s
  PASS  grid         7 of 7 items passed, 46 s
  PASS  size         2 of 2 items passed, 73 s
  PASS  structure    7 of 7 items passed, 81 s
  PASS  design       14 of 14 items passed, 115 s
  PASS  equiv        6 of 6 items passed, 180 s
  PASS  crossings    7 of 7 items passed, 264 s
  PASS  parasitics   3 of 3 items passed, 296 s
  PASS  electrical   13 of 13 items passed, 296 s
  PASS  corners      11 of 11 items passed, 300 s
  PASS  slack        36 of 36 items passed, 300 s
  PASS  lvs          7 of 7 items passed, 306 s
  PASS  macros       7 of 7 items passed, 350 s
  PASS  routing      6 of 6 items passed, 497 s
  PASS  bench        16 of 16 items passed, 661 s
  PASS  coverage     3 of 3 items passed, 957 s
  PASS  exceptions   3 of 3 items passed, 1032 s
  PASS  constrained  19 of 19 items passed, 1032 s
  PASS  clocks       16 of 16 items passed, 1032 s
  PASS  sdc          23 of 23 items passed, 1034 s
  PASS  power        4 of 4 items passed, 1138 s
  PASS  ir           2 of 2 items passed, 1216 s
  PASS  rtl          7 of 7 items passed, 1263 s
          note: not a full proof: 1739 of 16566 compare points rest on 20000 random cycles (g_lane[0].u_lane.u_product_xx.a_im_b_im_high[10], g_lane[0
  PASS  gatesim      24 of 24 items passed, 1294 s
  PASS  drc          3 of 3 items passed, 1348 s
          note: the deck ran on 36 of the die's 91 windows; --seed draws others
  PASS  mutants      2 of 2 items passed, 1441 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS ted_partition: 30 passed; not applicable: frozen, antenna, levels, faults

ted_top
-------

::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  PASS  rebuilt      8 of 8 items passed, 6 s
  PASS  size         2 of 2 items passed, 63 s
  PASS  structure    6 of 6 items passed, 69 s
  N/A   antenna      the kit has no antenna rules
  PASS  design       14 of 14 items passed, 108 s
  PASS  parasitics   3 of 3 items passed, 232 s
  PASS  electrical   13 of 13 items passed, 232 s
  PASS  slack        42 of 42 items passed, 240 s
  PASS  corners      11 of 11 items passed, 242 s
  PASS  equiv        6 of 6 items passed, 272 s
  PASS  bench        16 of 16 items passed, 272 s
  PASS  placement    4 of 4 items passed, 284 s
  PASS  crossings    8 of 8 items passed, 483 s
  PASS  grid         7 of 7 items passed, 488 s
  PASS  macros       7 of 7 items passed, 525 s
  PASS  rtl          7 of 7 items passed, 567 s
          note: not a full proof: 16 of 14147 compare points rest on 20000 random cycles (u_determinant.high_high[1][7], u_determinant.high_high[2][7]
  PASS  coverage     3 of 3 items passed, 580 s
  PASS  gatesim      24 of 24 items passed, 631 s
  PASS  power        4 of 4 items passed, 669 s
  PASS  routing      6 of 6 items passed, 702 s
  PASS  lvs          7 of 7 items passed, 772 s
  PASS  constrained  19 of 19 items passed, 926 s
  PASS  clocks       16 of 16 items passed, 926 s
  PASS  exceptions   3 of 3 items passed, 926 s
  PASS  sdc          23 of 23 items passed, 928 s
  PASS  ir           2 of 2 items passed, 1076 s
  PASS  mutants      2 of 2 items passed, 1565 s
          note: survivor 12 (all): rtl/ted_sram.sv:27: u_partition_0.u_sram.test_mode stuck at 0 in '~test_mode', in the logic of u_partition_0.u_sram
  PASS  drc          3 of 3 items passed, 2221 s
          note: the deck ran on 151 of the die's 752 windows; --seed draws others
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       5 of 5 items passed, 650 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS ted_top: 32 passed; not applicable: frozen, antenna

Hand-off views
--------------

``make handoff THREADS=4 HANDOFF_RUN=r22`` wrote every view of both levels,
then stopped at the manifest: the partition's whole run of 16105d0 had read
sign-off constraints that have changed since, which the manifest script
refuses. The parasitics, the power feed table and the manifest were then
written against the release runs (``make handoff-layouts handoff-power
handoff-manifest`` with ``HANDOFF_SIGNOFF_OUT`` naming a folder that links
both release runs). Checksums of the large views (sha256, first 16 digits)
and bytes:

::

  5a6939ce5f532adf  37721917  build/handoff/ted_partition/ted_partition.def
  784f3c94a0bcc55e  41959510  build/handoff/ted_partition/ted_partition.gds
  acc0b469cba2a52a  4109233  build/handoff/ted_partition/ted_partition.v
  71284d92251d6279  47994266  build/handoff/ted_partition/ted_partition_FF.spef
  71284d92251d6279  47994266  build/handoff/ted_partition/ted_partition_SS.spef
  7532b59988da896c  9119647  build/handoff/ted_partition/ted_partition_physical.v
  fde19346722c0c70  88858850  build/handoff/ted_top/ted_top.def
  cb1405f0d01ecfc1  125832040  build/handoff/ted_top/ted_top.gds
  68792212b9f3e69e  3053672  build/handoff/ted_top/ted_top.v
  60f07c86b6f1a3cc  60576266  build/handoff/ted_top/ted_top_FF.spef
  60f07c86b6f1a3cc  60576266  build/handoff/ted_top/ted_top_SS.spef
  c917376b2f527355  40397551  build/handoff/ted_top/ted_top_physical.v

The manifest names commit 87880e4 with a working tree that differs from it:
the clone's ``runs/signoff.csv``, rewritten by the whole runs' ``--record``.
The SS and FF parasitics are the same file, since sign-off extracts both
with one set of RC rules.
