r13: repair at both corners, the SRAMs' clock buffers, ECO step, GDS and the partition's sign-off
================================================================================================

Following r12, every layout stage now loads the slow and the fast corner
(SS and FF) and repairs hold at both; the timing views are still written
one corner a session. We also changed four more things before this run:

* The SRAMs' clock pins, taken off the net while the tree is built, now
  hang on a buffer of their own (BUFx12f) beside their pins, fed from the
  net that feeds the nearest leaf buffer. r10 had hung them on that leaf
  itself, whose flops then carried 50 fF more and the SRAMs came last.
* The routing stage ends with the level's ECO file (``flow/LEVEL/eco.tcl``),
  which repairs setup and hold on the extracted parasitics and routes the
  changed nets again. In this run it added 470 hold buffers in the
  partition, for 7 ends that missed at FF on extracted wires, and 407 at the
  top.
* The GDS of each level is merged by KLayout from the routed DEF and the
  cells' layouts (``make gds``), the partition's GDS into the top's.
* ``make equivalence`` proves each routed netlist equal to its RTL. Both
  levels were EQUIVALENT (partition 40 s, top 9 s).

.. list-table::
   :header-rows: 1

   * - Routed, extracted
     - Partition (r10)
     - Partition (r13)
     - Top (r13)
   * - WNS, TNS SS (ps)
     - +9.8, 0
     - +7.6, 0
     - -37.1, -515.4
   * - Hold WNS SS (ps)
     - +13.8
     - +29.0
     - +33.0
   * - WNS FF (ps)
     - not timed
     - +109.6
     - +128.8
   * - Hold WNS FF (ps)
     - -51.5 (timed after r12)
     - +10.2
     - +13.0
   * - Cell area (um2)
     - 5,103
     - 5,349
     - 4,131
   * - SLVT cells
     - 13.3%
     - 13.4%
     - 33.8%
   * - Router violations
     - 0
     - 0
     - 0

Hold at FF cost the partition about 2,000 more hold buffers, most of them
on the SRAM inputs and the scan inputs, whose budget of -40 ps lets the data
come before the internal clock.

The partition's clock tree, by the timer at SS with late derates on the
routed partition: flops 144.4 to 155.4 ps (mean 149.0), the SRAMs' clock
pins 155.1 to 166.9 ps, so 22.5 ps of spread with the SRAMs (59 ps in r10).
The tree stage's own report, with early and late derates, gave 44.7 ps
against the partition's 50 ps.

The top's only misses were the hops of the scan chains from one partition
to the next, which start at a lockup latch on the falling edge and were
timed at the functional period in the flow constraints:

::

  u_partition_2/scan_in[6] (ted_partition)  647.31  692.10  -44.79 (VIOLATED)

The partition's scan budgets (300 ps in, 150 ps out) do not fit in half a
period, and these paths run at 10 ns in sign-off's shift mode. The
constraints now keep only the hold check of these hops in the flow, and the
run of r14 has none of them.

Sign-off of the partition
-------------------------

``signoff run signoff/ted_partition.toml -j 8`` on this layout took
22 min 26 s:

::

  SIGNOFF FAIL ted_partition (not signed off): 22 passed; failed: ir, drc, lvs, slack, clocks; open: record
  fail drop/VDD: 2.429 % (at most 1), 17 mV at u_sram.g_macro[0].u_regfile (58.088, 9.648)
  fail drop/VSS: 2.6116 % (at most 1), 18.3 mV at u_sram.g_macro[1].u_regfile (58.088, 25.68)
  fail wells: 2667 n-wells reach no tap (fill every row)
  figures: ... cell_area_um2=5349 wire_length_um=1.6285e+05 power_mw=54.69 setup_slack_ns=0.013378 hold_slack_ns=0.005186

Slack, clocks and drc failed only on pending rows that no longer fail
(hold at TT and FF, clock slew at TT, and the run rows); equivalence, the
bench on the netlist, routing, electrical, crossings and mutants passed.
Two faults were the flow's:

* The rows had no fill, so the n-well of a cell that abuts no other reached
  no tap. The routing stage now places fill cells of every threshold
  voltage after detailed routing (no decap cells, which placed after
  routing can break spacing to wires), and the ECO takes them out and puts
  them back around its repair.
* The drop sits at the SRAMs, which draw 9.6 mW each in sign-off (their
  Liberty power and the 1.5 mW of the configuration) through M4 rails that
  one M5 strap of each net crossed, a single via a rail. r14 gives the
  SRAMs M5 straps of their own.
