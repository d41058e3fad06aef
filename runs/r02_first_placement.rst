r02: first placement of both levels
===================================

The first run of the whole flow at full size: synthesis, floorplan with the
scan swap, placement with scan stitching, the partition's abstract and timing
view, and the top placed around six copies of it.

Synthesis and outline
---------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Cell area (um2)
     - Plan
   * - ``ted_partition``
     - 30,745
     - 5,322
     - 4,710
     - 45,000 cells, 7,750 um2 with SRAMs at 64%
   * - ``ted_top``
     - 16,573
     - 2,927
     - 2,332
     - 30,000 cells

At 64% of the core, with the three SRAMs at their LEF area, the partition
came out at 62.208 x 125.820 um and the top at 461.328 x 154.170 um, 2.99
times as wide as tall. Cells are fewer than planned, but a cell is larger than
the plan's 0.1 um2 (0.15 um2 here), so the outline is the plan's.

Placement
---------

The partition met its clock with 17.6 ps to spare. The top missed by
158.2 ps. Two kinds of path failed there.

* ``scan_en`` to the scan flops of partitions 2 to 5 (-158.2 ps). The flow
  constraints bound ``scan_en`` to one core period at each level, and the
  partition's own tree took 477 ps of it, since its repair had slack to spend
  there and used RVT buffers. The top was left 131 ps to cross 450 um.
  This is taken up in r04.
* The phase stage and the determinant (-106.2 ps in ``core_clk``). A typical
  path, ``u_phase.y[3][17]`` to ``u_phase.x[4][13]``, was two CORDIC
  iterations of 18-bit adds with their selects, 740 ps of logic with almost
  no wire. Most of its cells were LVT. The log said why repair stopped:

  ::

    RSZ-9960 The target was taken to be out of reach: at the pace of the
    first steps over 10 % of the period would stay missed. Fewer steps were
    taken, so a run at a longer period can end with shorter paths.
    RSZ-9933 Room was not short (16854 um^2 free, 507.6 % of the cells)

The top's strips have five times its cell area free, so area costs little
there. r03 lets repair spend it.

Scan chains were stitched in both levels: eight ``core_clk`` chains of 656
or 657 flops and one ``ring_clk`` chain of 68 in the partition, and at the top
52 south-strip and 292 north-strip flops per core chain. The four flops of the
top's reset synchronizers have an asynchronous reset and no scan twin, and
stay out of the chains (``scan_excluded.txt``).
