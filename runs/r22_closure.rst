r21 and r22: budgets rebuilt from flat timing, and both levels signed off again
================================================================================

r21 is the layout of the trees of commits 792e5f0 to 2728529, and r22 that
of commit 16105d0 and later (RTL of commit 54805b9, outline of the RTL
freeze), each built at 8 threads in a fresh clone with an empty build folder.
r21 differs from r20 in four ways, each found in a report of its
predecessors; r22 mends the two checks that r21's whole sign-off failed.

Port budgets
------------

``make budget-table`` measured on r20 what the top takes of each partition
budget in flat timing. Three budgets were missed (``coef_*`` by 70 ps, shift
``scan_en`` by 90 ps, the ``bin_data`` minimum by 2 ps) and most others kept
far more than the top used. The budgets were rebuilt by the rule in *Port
budgets and constraints* and both levels laid out again. The top, laid out
against the partition's timing model rather than its budgets, then took what
the partition left on ``coef_*`` and ``scan_en``, so the budgets were rebuilt
once more from r21, in the partition's sign-off constraints only; the table
of both rounds is in *Port budgets and constraints*, "Rebuilt from flat
timing". The partition's hold buffers fell from 5.08% to 4.58% of its cell
area (615 of them had served the ``coef_*`` minimum of -40 ps).

Extraction with via resistance
------------------------------

The flow's extraction gave every via zero resistance, since the technology
LEF has none and extraction reads it from the database. The top's timing
model written from that extraction was up to 33 ps off flat timing on
sign-off's parasitics at ``ring_in_*``. ``flow/route.tcl`` now gives the cut
layers the platform's via resistance before extracting, as sign-off does, and
the flow's ``route.spef`` agrees with sign-off's.

SLVT share of the top
---------------------

With the new parasitics the top's repair on global routes sized 4,250 cells
and swapped 2,564 to SLVT, although only 12 ends failed, and the top came out
at 35.5% SLVT against the specification's 35%. The layout tool sizes every
cell together at that step unless told to change only failing paths, which
the top's route hook now asks for (``tools/hooks/ted_top/route.tcl``). The
top's ECO also repairs ends within 20 ps of a miss.

Coefficient hold in flat timing
-------------------------------

Flat timing then missed hold by 0.29 ps at FF from ``coef_data[31]`` to its
pin register. In flat timing the top's port budgets count from the mean over
both levels' registers, which lies about 15 ps earlier than the top's own
mean that its layout and sign-off use. Layout now holds the coefficient
inputs 20 ps longer than the specification's minimum of 0; the sign-off
constraints keep 0.

r22: the frozen netlist, and scan chain ends
--------------------------------------------

r21's whole sign-off failed at both levels. At the partition, the comparison
with the RTL paired none of the Jones stages' 1,696 registers, which
synthesis names by their packed dimensions, so it could not prove the 1,056
product registers that they feed::

  FAIL  rtl          5 of 6 items passed, 1432 s
        fail registers: 1056 of 3631 registers' next states differ from the RTL: ...

The netlist was synthesized to the rebuilt budgets; the frozen netlist of
r20, synthesized to the freeze's budgets, had paired and passed. The
partition is now synthesized to its own constraints, the freeze's budgets
(``constraints/ted_partition_synth.sdc``), which gives back the frozen
netlist (30,666 cells), while layout and sign-off take the rebuilt budgets.
At the top, the crossing check found the first stages of two synchronizers
ending the south halves of chains 5 and 8, feeding partition 0's scan
inputs, where a chain's end had only been kept off such a flop on the north
halves::

  FAIL  crossings    7 of 8 items passed, 272 s
        fail synchroniser/u_ring_node.reload_request: ... stage 1 of 2
        (u_ring_node.u_snapshot_acknowledge_sync.first_stage) must feed one flip-flop
        of its own clock and nothing else, and feeds u_partition_0.scan_in[8], ...

Both levels were laid out again as r22. Its flat timing measured the top's
share of the budgets once more, and the sign-off budgets were rebuilt from
it (*Port budgets and constraints*). The clock-latency windows of ``ring_clk``
at SS were widened after r22's trees came 2 to 10 ps earlier than r20's and
r21's.

.. list-table::
   :header-rows: 1

   * - Figure
     - r20
     - r21
     - r22
   * - Partition, flow WNS at SS / hold at FF (ps)
     - +12.2 / +10.1
     - +12.0 / +10.1
     - +10.5 / +10.2
   * - Top, flow WNS at SS / hold at FF (ps)
     - +17.0 / +11.0
     - +20.3 / +11.2
     - +19.3 / +12.3
   * - SLVT share, partition / top
     - 14.9% / 27.2%
     - 14.5% / 24.6%
     - 13.8% / 29.6%
   * - Hold buffers, partition / top (share of cell area)
     - 5.08% / 2.89%
     - 4.58% / 2.42%
     - 5.19% / 1.97%
   * - Cell area, partition / top (um2)
     - 5,332 / 3,994
     - 5,238 / 3,878
     - 5,318 / 3,889
   * - Synthesized cells, partition
     - 30,666
     - 30,339
     - 30,666

The flow's figures are its own, on its extraction; r21's top figures are of
its last layout, after the coefficient inputs were held longer, but for the
hold buffers, counted before. The hold buffers that the rebuilt ``coef_*``
minimum saved in r21 (3,065 against r20's 3,499 in a partition) came back
with the frozen netlist in r22 (3,470), since the rest of the partition's
hold repair changed with it; we did not find out where.

Sign-off of r22
---------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of
16105d0 with an empty build folder took 82 minutes. The clone was pulled to
87880e4 while the top's run was in progress (sign-off budgets, clock-latency
windows, views of the partition's constraints), so the own checks ran on
87880e4's files, and the partition's whole run is that of 16105d0's budgets;
its release run below is that of 87880e4's. ``runs/signoff.csv`` holds the
whole runs' figures. The make exited with an error on the top-model check
alone. Excerpts of the reports:

::

  ted_partition, whole run (16105d0)
  PASS  rtl          7 of 7 items passed, 722 s
        note: not a full proof: 1739 of 16566 compare points rest on 20000 random cycles
  PASS  slack        36 of 36 items passed
  PASS  ir           2 of 2 items passed
        drop/VSS 0.59829 % (at most 1), 4.19 mV at u_sram.g_macro[1].u_regfile
  PASS  goals        1 of 1 items passed
  SIGNOFF PASS ted_partition: 29 passed; not applicable: frozen, antenna, levels, faults, record

  ted_top, whole run (16105d0, own checks on 87880e4)
  PASS  crossings    8 of 8 items passed, 285 s
  PASS  slack        42 of 42 items passed, 228 s
        note: timed by the project's Liberty views as given, not flat: ted_partition
  PASS  ir           2 of 2 items passed
        drop/VSS 1.6557 % (at most 2), 11.6 mV at u_partition_1 (119.393, 70.188)
  PASS  mutants      2 of 2 items passed, 1962 s
        note: survivor 12 (all): rtl/ted_sram.sv:27: u_partition_0.u_sram.test_mode stuck at 0
  SIGNOFF PASS ted_top: 30 passed; not applicable: frozen, antenna, faults, record

  own checks
  PASS flat_timing: worst slack between levels hold 31.20 ps (func FF, top -> u_partition_3),
       anywhere hold 10.30 ps (func FF, u_partition_3/u_coef_table.active[9][39]$_SDFF_PP0_/D)
  PASS clock_table: insertion at most 295.7 ps (limit 640), skew 25.8 ps (limit 120),
       core_clk 260.2/25.8, ring_clk 295.7/20.8, clock-latency budgets 0 of 52 missed
  PASS hold_buffers: worst level 5.19% (limit under 7.0%)
  PASS slvt_cells: worst level 29.59% (limit 35.0%)
  PASS ir_drop_sum: 2.254% (limit 3.0%)
  PASS scan_shift: 9 chains of 579 to 4450 flops, ... SRAM enables of 18 macros checked, 0 errors
  PASS xprop: 0 unknown samples of tcorr_valid, ring_out_frame and scan_out in 389 core and 33 ring cycles
  FAIL top_model: worst difference +34.8 ps at ring_in_frame (SS setup), tolerance 8 ps optimistic
       and 20 ps pessimistic, 9 of 38 groups beyond it, 3714 port checks

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - r20
     - r22
   * - Setup slack, partition / top (ps)
     - +16.6 / +20.3
     - +14.5 / +22.9
   * - Hold slack, partition / top (ps)
     - +9.0 / +10.9
     - +8.9 (release run; +9.0 whole run) / +11.9
   * - IR drop, partition / top VSS (%)
     - 0.60 / 1.78
     - 0.60 / 1.66
   * - Power, partition / all (mW)
     - 54.7 / 341.3
     - 50.7 / 318.5
   * - Placed cells, partition / top
     - 36,418 / 27,602
     - 36,122 / 27,129

The partition's setup margin fell by 2.1 ps, on an internal path from the
pair stage's matrix register into the lower Jones stage of lane 1, which the
new placement made longer; its hold margin in the release run, 8.9 ps, is
``core_rst_n`` into its first register, whose minimum budget is now 15 ps
against the layout's 20. The top gained 2.6 ps of setup and 1.0 ps of hold.
The ten worst setup and hold endpoints of each level, with their class, are
in ``r22_worst_paths_ted_partition.rst`` and ``r22_worst_paths_ted_top.rst``
(written by ``scripts/worst_paths.py`` from sign-off's timing tables); all
ten of the top's worst setup ends lie inside the level, and the partition's
worst hold end is a port. The layout pictures are ``r22_ted_partition.png``
and ``r22_ted_top.png``.
