r16 and r17: both levels routed, and their sign-off
===================================================

The partition of r16 (the grid of r14) and the top of r17, which has M5, M7
and M8 straps at half the pitch of r16's top. Both were built by
``make route routed-views gds`` (the top again by
``make build/ted_top/route.gds`` after its grid changed), then signed off by
``signoff run signoff/ted_partition.toml -j 8 --out build/signoff/ted_partition``
and the same for the top, one after the other. ``make equivalence`` proved
both routed netlists equal to their RTL.

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition (r16)
     - Top (r17)
   * - Cells without taps and fill
     - 35,930
     - 28,290
   * - Cell area (um2)
     - 5,316
     - 4,056
   * - Utilization of the core
     - 75.7%
     - 73.1% (partitions included)
   * - SLVT cells
     - 14.4%
     - 27.5%
   * - Hold buffers, their share of the cell area
     - 3,499, 5.1%
     - 1,379, 2.7%
   * - Global route overflow, tightest place
     - 0, 94% of capacity
     - 0, 118% of capacity (north strip, centre)
   * - Router violations, antenna violations
     - 0, 0
     - 0, 0
   * - Wire (um)
     - 163,162
     - 319,472
   * - The flow's WNS, TNS at SS (ps)
     - +8.8, 0
     - +17.7, 0
   * - The flow's hold WNS at SS and FF (ps)
     - +29.1, +10.1
     - +31.6, +12.0
   * - The flow's WNS at FF (ps)
     - +106.4
     - +200.8

Clocks
------

By the timer at SS with late derates on the routed databases: the
partition's flops are clocked 144 to 155 ps after its ``core_clk`` pin and
its SRAMs' clock pins 155 to 166 ps after it (r15), against 250 ps and a
spread of 50 ps planned. The top reaches the six partition pins in 91 to
108 ps and its own registers in 252 to 265 ps (r15), so that its registers
are clocked about 9 ps after the mean of the partitions' registers (about
248 ps). Across both levels, registers and SRAM clock pins lie between 235
and 274 ps, against 120 ps of skew and 640 ps of insertion allowed. These
figures add the partition's routed timing view to the top's tree, not flat
timing, and rest on the SRAM's typical-only Liberty: they are estimates.
``ring_clk`` has its own tree from the west edge, 243 to 265 ps at the top's
registers.

Sign-off of the partition
-------------------------

27 min 49 s, with the top's layout being built beside it:

::

  SIGNOFF FAIL ted_partition (not signed off): 21 passed; failed: rtl, ir, drc, lvs, slack, clocks; open: record
  fail registers: 288 of 3983 registers' next states differ from the RTL: g_lane[0].u_lane.u_lower_jones.im_rounded[0][0], ...
  note: 1344 registers of the RTL have no partner: g_lane[0].u_lane.u_upper_jones.re_low[1][22], ...
  figures: cell_area_um2=5315.5 wire_length_um=1.6316e+05 power_mw=54.57 setup_slack_ns=0.013916 hold_slack_ns=0.009248
           ir_drop_pct=0.599 clock_latency_ns=0.143 clock_skew_ns=0.0096 port_skew_ns=0.0050 clock_slew_ps=30.2

.. list-table::
   :header-rows: 1

   * - Sign-off, partition
     - SS
     - TT
     - FF
   * - Setup slack, func (ps)
     - +13.9
     - +98.7
     - +123.5
   * - Hold slack, func (ps)
     - +28.2
     - +16.5
     - +9.2
   * - Setup slack, shift (ps)
     - +215.6
     - +366.5
     - +420.2

The drop is 0.59% on VDD and 0.60% on VSS against the partition's 1%. ir,
drc, lvs, slack and clocks failed only on rows of the pending list that no
longer fail. The rtl check failed where it had passed on r15, whose
netlist came from the same synthesis: the Jones stages' registers are named
by their packed dimensions in the netlist (``re_low[0][0][0]``) and not in
the elaborated RTL (``re_low[1][22]``), 1,344 of them on each side, so the
check pairs them by random runs, which this time found 288 registers whose
next states it could not match. The equiv check against the synthesized
netlist passed, and the equivalence checker proved the routed netlist equal to the RTL.
Nothing of the layout was changed for this.

Sign-off of the top
-------------------

37 min 38 s, most of it in drc:

::

  SIGNOFF FAIL ted_top (not signed off): 23 passed; failed: crossings, lvs, slack, electrical; open: ir, levels, record
  fail port_buffers: 1 ports meet logic with no buffer or pad between: ring_rst_n
  error drop/VDD: power.sources: ['M9', 32.52, 17.0] lies on no wire of VDD
  fail ted_partition: build/signoff/ted_partition/report.json says FAIL
  figures: cell_area_um2=3950.4 wire_length_um=3.1947e+05 power_mw=340.65 setup_slack_ns=0.013544 hold_slack_ns=0.012075
           all_levels_cells=201050 clock_skew_ns=0.0262 port_skew_ns=0.0141 clock_slew_ps=29.9

.. list-table::
   :header-rows: 1

   * - Sign-off, top
     - SS
     - TT
     - FF
   * - Setup slack, func (ps)
     - +13.5
     - +154.9
     - +206.2
   * - Hold slack, func (ps)
     - +30.8
     - +18.9
     - +12.1
   * - Setup slack, shift (ps)
     - +235.5
     - +357.6
     - +421.5
   * - Mean arrival of ``core_clk`` at the top's registers (ps)
     - 226.6
     - 175.9
     - 149.2

Routing, drc, clocks, equiv, rtl, gatesim and mutants passed. crossings,
lvs and slack failed only on pending rows that no longer fail. The port
buffer of ``ring_rst_n`` is mended in r18. The ir check did not run: the
feed points of the configuration were written from the M9 straps of an
earlier grid (``VDD`` at x = 32.52 um), and lie on no wire of this one;
they have to be written again from this layout's DEF. The levels check
stays open until the partition passes.

r18: the layout after the constraints' commit
---------------------------------------------

The constraints were committed while these runs went on, and the partition's
constraints changed under r16, so ``make route routed-views gds`` rebuilt both
levels (r18). The same run also gave ``ring_rst_n`` and ``scan_en`` at the top
a buffer of their own: sign-off's electrical check of r17 had found

::

  fail port_buffers: 1 ports meet logic with no buffer or pad between: ring_rst_n

since buffer_ports had left ``ring_rst_n`` driving two reset synchronizer
flops and a gate directly. The placement stage now buffers every input port
that still reaches logic after repair, and keeps that buffer from later
repairs.

.. list-table::
   :header-rows: 1

   * - r18, routed and extracted
     - Partition
     - Top
   * - Cells, cell area (um2)
     - 36,418, 5,332
     - 27,525, 3,973
   * - SLVT cells
     - 14.9%
     - 27.4%
   * - WNS, TNS at SS (ps)
     - +12.2, 0
     - +12.5, 0
   * - Hold WNS at SS, FF (ps)
     - +28.0, +10.1
     - +30.8, +11.7
   * - WNS at FF (ps)
     - +106.6
     - +205.4
   * - Router violations, antenna violations
     - 0, 0
     - 0, 0

On r18, ``signoff run signoff/ted_partition.toml --only slack,electrical``
passed both checks (setup +16.6 ps at SS, hold +9.0 ps at FF, shift setup
+256.9 ps at SS). The rest of the partition's sign-off and any of the top's
have not been run on r18: their figures above are those of r16 and r17.
On the top of r18 the same two checks gave electrical passed and slack
failed only on a pending row (setup +12.2 ps, hold +11.3 ps), and
``make equivalence`` proved both r18 netlists equal to their RTL.
