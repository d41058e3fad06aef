Release 1.3: a free track on either side of the top's clock pin
================================================================

Release 1.1's pin table put the top's ``core_clk`` on the odd M5 track
between ``coef_data[14]`` and ``coef_data[15]``, 48 nm from each centre to
centre, which leaves the M5 minimum spacing of 24 nm on either side. Every
other south pin is 96 nm or more from its neighbours. The first floorplan
(release 1.0) placed the clock at the centre and let the pin placer fill the
coefficient group on the tracks around it, release 1.1's table took those
places, and every later floorplan places each pin from that table.

The floorplan check gained ``pins/clock_spacing``, which fails on a pin on a
clock pin's layer and edge less than two tracks from it. On the routed top
of release 1.2.1 (run r66, rebuilt byte-equal in this work, DEF sha256
96f0f79e...) it fails, and the partition (r39) passes:

::

  FAIL pins/clock_spacing: within 2 tracks of a clock pin: coef_data[14] 48 nm from core_clk on M5; coef_data[15] 48 nm from core_clk on M5
  PASS pins/clock_spacing: every clock pin 2 tracks or more from its neighbours: core_clk 1536 nm from bin_valid (M5 pitch 48 nm); ring_clk 96 nm from corr_valid (M5 pitch 48 nm)

Release 1.3's table (``flow/ted_top/pins_release_1.3.txt``) moves
``core_clk`` one track east, to 230.700 um (36 nm east of the die's centre),
and ``coef_data[15]`` to ``coef_data[95]`` two tracks east, to 230.796 to
238.476 um. The bus keeps its order and its 96 nm pitch. The shift goes east
because ``bin_start`` stands one pitch west of ``coef_data[0]``; east of
``coef_data[95]`` the edge is free. No other pin moves.

Both runs are ``make route THREADS=8`` followed by ``make budget-table`` and
``signoff run signoff/ted_top.toml --only timing`` on the layout. The
partition is release 1.0.1's (run r39), byte-equal, and is not laid out
again.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Budget table
     - Sign-off timing of the top
   * - r67
     - The floorplan places the pins of release 1.3's table, so the top is
       placed, clocked and routed afresh.
     - 7 outside: ``corr_*`` max +28.2 and min +11.6 ps (both modes),
       ``bin_valid``/``bin_start`` min +10.6 ps (both modes) and func max
       +60.6 ps
     - pass: setup +12.9 ps (SS), hold +9.8 ps (FF)
   * - r68
     - The floorplan keeps release 1.1's table, so floorplan, placement and
       tree are r66's. After the routing stage's ECO, ``flow/ted_top/pin_eco.tcl``
       takes the wires off the 82 pins' nets, moves the pins to release
       1.3's table (eastmost first, each onto a track the one before has
       left) and routes those nets again.
     - **42 of 42 within**, least margin +15.8 ps (``ring_in_*`` min);
       every row within 0.1 ps of r66
     - pass: setup +18.4 ps (SS), hold +8.6 ps (FF), as r66

r67 was not taken further. Its misses are those that twelve layouts of
release 1.2.1 closed on r54's placement, and a new placement brings them
back: the pin move itself changes nothing that those budgets see.

In r68 the router reports no violation after the ECO's detailed routing
(``reports/pin_eco_drc.rpt`` empty), and the same two notes as r66: 0.7 um
of one non-default-rule net written as taper at a pin, and 16 places of
metal near the north edge. The ECO's routing took under 10 s. Run on r66's
routed database alone, the same script wrote a DEF byte-equal to r68's
(sha256 6bfb3617...), so r68 is r66 with the pins moved and nothing else.
The floorplan check on r68:

::

  PASS pins/core_clk: core_clk at x = 230.70 um, centre 230.66
  PASS pins/clock_spacing: every clock pin 2 tracks or more from its neighbours: core_clk 96 nm from coef_data[14] (M5 pitch 48 nm); ring_clk 4320 nm from ring_out_data[0] (M4 pitch 48 nm)
  PASS pins/release: all 932 signal pins on the released layer and centre, within 1 nm
  floorplan ted_top: 23 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - r66
     - r67
     - r68
   * - Budgets within the rule
     - 42 of 42
     - 35 of 42
     - 42 of 42
   * - Least margin
     - +15.8 ps
     - +10.6 ps
     - +15.8 ps
   * - Setup at SS / hold at FF, sign-off
     - +18.4 / +8.6 ps
     - +12.9 / +9.8 ps
     - +18.4 / +8.6 ps
   * - Nearest pin to ``core_clk``
     - 48 nm
     - 96 nm
     - 96 nm

The pictures show the south edge from x = 229.9 to 231.5 um, with the
wires of ``core_clk`` and ``coef_data[13]`` to ``coef_data[16]`` alone
(``make clock-pin-picture``): ``runs/r66_ted_top_core_clk.png``, where
``core_clk`` stands between its neighbours at half the pitch, and
``runs/r68_ted_top_core_clk.png``, where every pin is 96 nm from the next. In
both, ``core_clk`` leaves its pin through M4 and climbs 1.4 um on M3 to the
tree's root buffer (``clkbuf_0_core_clk``). The M4 jog is 69 nm long in r68
and 117 nm in r66.

Not checked: nothing in the flow or in sign-off analyses coupling, so the
wider spacing is not seen in any timing figure; its worth is the clearance
that the chip's clock route and its coefficient routes get at the pin.
