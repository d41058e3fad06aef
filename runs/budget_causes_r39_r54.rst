Partition budgets outside the rule in run r54: causes, path against path with run r39
=====================================================================================

Release 1.2's top (layout run r54) left six of the partition's 42 budgets
outside the rule of "Port budgets and constraints" in flat timing. This record
compares flat timing of r54 with that of release 1.0.1's top (run r39), pin
against pin, and gives the cause of each.

What was run
------------

- r39: commit 7c26806 (release 1.0.1) in a worktree of its own with an
  empty build folder, ``make route THREADS=4`` and ``make budget-table``:
  PASS, 42 of 42 budgets within the rule, least margin +17.4 ps
  (``ring_in_*`` min, copy 2).
- r54: the build of release 1.2's clean clone of commit 25200da
  (``make signoff``), whose budget table failed on the six rows below.
- For each run, flat timing sessions with the budget table's netlists,
  parasitics, Liberty and mode constraints (``scripts/flat_design.tcl``,
  the top's ``constraints/ted_top_MODE.sdc``, trees built), with
  ``report_checks -format full_clock_expanded`` through the worst pin of
  each row, func at SS and FF and shift at FF. Arrivals at the copy's first
  cells behind the pin and each copy's mean are the budget table's own
  session figures (``build/budgets/flat/MODE_CORNER.tsv``).
- For each run, the top's own layout timing of the same pins: the routed
  top with the partition's routed timing views and the layout's budget
  bound, both corners loaded, as the routing stage reads them.

"Reference" is the clock arrival that the port's input delay counts from:
the register nearest the mean clock arrival (``at_mean_arrival``), late at
SS and early at FF. In flat timing that mean is over both levels, of whose
35,586 ``core_clk`` registers 31,572 are in the copies; in the top's own
timing it is over the top's registers alone.

Figures in ps.

The six rows
------------

``bin_data`` max (func and shift, the same paths), pin ``u_partition_1/bin_data[50]`` from port ``bin_data[178]``, SS:

.. list-table::
   :header-rows: 1

   * - Item
     - r39
     - r54
   * - Reference (late)
     - 243.5
     - 260.0
   * - Cells from the port to the pin
     - ``input7725`` BUFx4f SLVT, 18.7
     - ``input9022`` BUFx2 RVT 30.7, ``hold20235`` BUFx2 RVT 32.5
   * - Arrival at the copy's first cells
     - 534.9
     - 596.4
   * - Copy 1 mean (pin early/late)
     - 217.5 (88.6/102.2)
     - 240.8 (110.4/126.4)
   * - Measured, margin
     - 317.4, +62.6
     - 355.6, +24.4

Cause: the top's hold repair. In the top's own timing the bins count from
the top's registers (early reference at FF 145.8 in r39, 147.5 in r54), but
the copies' clock pins came 5 to 14 ps later at FF in r54 (copy 1's late
arrival from 71.2 to 85.3). The layout's bound counted each copy's arrival from its clock
pin's late arrival at FF, 5.3 ps after the copy's mean (164.1 against flat
timing's 160.2 for copy 1), and asked for 10 ps of hold margin beyond it. The
pin's unpadded arrival (160.8) then missed by 3.3 ps, and a BUFx2 (12.8 ps at
FF, 32.5 at SS) went in. In flat timing the reference moves with the copies,
since they hold most of the registers, so these pins were safe without it.
The top's hold repair put 640 buffers on the ``bin_data`` paths in r54 and
none in r39; r39's top timing read this pin's hold at +16.4 ps unpadded.
At SS the bound counted the copy from the early pin arrival, 8 ps before the
mean, so it let 363.3 ps through where flat timing reads 355.6.

``bin_valid``, ``bin_start`` max, pin ``u_partition_2/bin_start``, SS:

.. list-table::
   :header-rows: 1

   * - Item
     - r39
     - r54
   * - Reference (late)
     - 243.5
     - 260.0
   * - Cells from the port to the pin
     - ``input_bin_start`` BUFx4 LVT 36.4, ``rebuffer6`` BUFx12f 23.8, two hold buffers 72.4
     - ``rebuffer2`` BUFx6f 26.8, ``load_slew10249`` 28.6, ``rebuffer5`` 34.0, three hold buffers 87.9
   * - Arrival at the copy's first cells
     - 647.5
     - 713.5
   * - Copy 2 mean
     - 219.0
     - 241.9
   * - Measured, margin
     - 428.5 (worst pin in r39: ``bin_valid``, 452.2, +47.8)
     - 471.6, +28.4

Cause: as for ``bin_data``, one hold buffer more from the same bound, on a
path that the repairs also rebuilt from the pin.

``ring_in_*`` min (func and shift), pin ``u_partition_5/ring_in_data[0]`` from copy 4's ``ring_out_data[0]``, FF:

.. list-table::
   :header-rows: 1

   * - Item
     - r39
     - r54
   * - Launching register's clock (early)
     - 180.6
     - 181.3
   * - Cells between the copies
     - ``hold20687`` BUFx2 RVT, 14.4
     - none (0.3 ps of wire)
   * - Arrival at the copy's first cells
     - 362.5
     - 351.2
   * - Copy 5 ``ring_clk`` mean
     - 193.1
     - 195.9
   * - Measured, margin
     - 169.4, +28.4 (worst pin in r39: copy 2, +17.4)
     - 155.2, +14.2

Cause: the layout's bound on this minimum was looser than flat timing. It
counted copy 5 from its clock pin's late arrival (151.0 + 51.3 = 202.3
against flat timing's mean of 195.9), and since the launch and the check
share the ``ring_clk`` tree down to ``clkbuf_leaf_2_ring_clk`` the timer took
a common-path credit of 17.5 ps off the requirement. Net, the bound asked
11 ps less than flat timing, r54's top read +10.4 ps against its 10 ps
margin, and the hold buffer that r39 had between the copies did not go in.

``scan_en`` shift min, pin ``u_partition_0/scan_en``, FF:

.. list-table::
   :header-rows: 1

   * - Item
     - r39
     - r54
   * - Reference (early)
     - 145.8
     - 147.9
   * - Cells from the port to the pin
     - two hold buffers, ``rebuffer4047`` BUFx12f, ``rebuffer4728`` BUFx3, six hold buffers (about 128 in all)
     - twelve buffers in series (``rebuffer5027`` to ``rebuffer5025``, BUFx3 and BUFx8), about 240
   * - Arrival at the copy's first cells
     - 270.0
     - 391.0
   * - Copy 0 mean
     - 156.6
     - 160.8
   * - Measured, margin
     - 113.4, +33.4
     - 230.2, +150.2

Cause: the layout held ``scan_en`` only to 2 ns from the port and bounded
its minimum at the partitions in routing, with no upper edge. With the
top's flops now in the north strip, the repairs strung ``scan_en`` through
twelve buffers in series before it reached the first partition, and nothing
in the layout saw the window's upper edge. r39's shorter tree needed hold
buffers to reach the window; r54's chain overshot it by 110 ps.

What this gives the fix
-----------------------

- The copies' clocks are no lever: flat timing's reference for the bins
  moves with the copies, and the clock table of r54 holds both levels
  inside their latency budgets.
- The layout's bound (``flow/ted_top/budget_bound.tcl``) is to count each
  copy as flat timing does: from the midpoint of its clock pin's early and
  late arrival plus the partition's insertion, and with no common-path
  credit in its minima. It holds maxima at the rule's 30 ps, minima inside
  15 to 40 ps, and ``scan_en`` from above and below.
- The runs of release 1.2.1 and what they changed are in
  ``runs/release_1.2.1_layout.rst``.
