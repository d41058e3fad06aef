Layout runs
===========

Each run was made with ``make`` from the Makefile at the root, at full size,
on the SS libraries (0.63 V, 100 C) with 5% derates, 20 ps of setup and 8 ps
of hold uncertainty, and scan flops and clock gates in the netlist. Until the
clock tree is built, clocks are ideal, so the hold figures before it only show
what hold repair will have to do. Slack is in picoseconds at the end of the
stage reached. Overflow is the global placer's final density overflow, and
the routing estimate (the share of routing capacity used by the most crowded
1% of the die) is given in the records. The DRC count is the router's, for
the one routed run.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - r01
     - partition
     - synthesis, three Vt prices
     - +14 (estimate)
     -
     -
     -
     -
     - 4710
     - r01_vt_mix.rst
   * - r02
     - partition
     - placement
     - +17.6
     - 0
     - -93.2
     - 0.099
     -
     - 4978
     - r02_first_placement.rst
   * - r02
     - top
     - placement
     - -158.2
     - -16105
     - +17.6
     - 0.099
     -
     - 3168
     - r02_first_placement.rst
   * - r03
     - top
     - placement
     - -162.3
     - -397
     - +17.9
     - 0.099
     -
     - 3287
     - r03_top_repair.rst
   * - r04
     - partition
     - placement
     - +20.8
     - 0
     - -80.7
     - 0.099
     -
     - 4993
     - r04_scan_enable_budget.rst
   * - r04
     - top
     - placement
     - -135.7
     - -320
     - +17.6
     - 0.099
     -
     - 3325
     - r04_scan_enable_budget.rst
   * - r05
     - partition
     - placement
     - +21.5
     - 0
     - -64.5
     - 0.099
     -
     - 4966
     - r04_scan_enable_budget.rst
   * - r05
     - top
     - placement
     - -22.3
     - -111
     - +17.7
     - 0.099
     -
     - 3321
     - r04_scan_enable_budget.rst
   * - r06
     - partition
     - clock tree
     - +11.9
     - 0
     - +10.1
     - 0.099
     -
     - 5108
     - r06_partition_clock_tree.rst
   * - r07
     - partition
     - placement
     - +16.7
     - 0
     - -79.2
     - 0.099
     -
     - 5005
     - r07_placement.rst
   * - r07
     - top
     - placement
     - -15.6
     - -45.6
     - +17.9
     - 0.099
     -
     - 3286
     - r07_placement.rst
   * - r08
     - partition
     - placement
     - +15.8
     - 0
     - -82.8
     - 0.099
     -
     - 4983
     - r08_scan_order.rst
   * - r08
     - top
     - placement
     - -35.5
     - -80.0
     - +17.8
     - 0.098
     -
     - 3266
     - r08_scan_order.rst
   * - r09
     - partition
     - placement
     - +15.8
     - 0
     - -82.8
     - 0.099
     -
     - 4983
     - r09_placement.rst
   * - r09
     - top
     - placement
     - -17.7
     - -35.4
     - +18.0
     - 0.098
     -
     - 3349
     - r09_placement.rst

   * - r10
     - partition
     - clock tree
     - +11.7
     - 0
     - +10.0
     - 0.099
     -
     - 5091
     - r10_partition_route.rst
   * - r10
     - partition
     - detailed routing, extracted
     - +9.8
     - 0
     - +13.8
     - 0.099
     - 0
     - 5103
     - r10_partition_route.rst
   * - r11
     - top
     - clock tree
     - -25.4
     - -102.9
     - +12.4
     - 0.098
     -
     - 3397
     - r11_top_clock_tree.rst
   * - r12
     - top
     - detailed routing, extracted
     - +26.1
     - 0
     - +21.5
     - 0.098
     - 0
     - 4,095
     - r12_top_route.rst
   * - r13
     - partition
     - detailed routing, extracted
     - +7.6
     - 0
     - +10.2
     - 0.099
     - 0
     - 5,349
     - r13_two_corners.rst
   * - r13
     - top
     - detailed routing, extracted
     - -37.1
     - -515.4
     - +13.0
     - 0.098
     - 0
     - 4,131
     - r13_two_corners.rst
   * - r14
     - partition
     - detailed routing, extracted
     - +9.5
     - 0
     - +10.1
     - 0.099
     - 0
     - 5,344
     - r14_power_grid.rst
   * - r14
     - top
     - detailed routing, extracted
     - +6.0
     - 0
     - +12.8
     - 0.098
     - 0
     - 4,015
     - r14_power_grid.rst
   * - r15
     - partition
     - detailed routing, sign-off
     - +13.4
     - 0
     - +10.3
     - 0.099
     - 0
     - 5,343
     - r14_power_grid.rst
   * - r15
     - top
     - detailed routing, extracted
     - +17.1
     - 0
     - +12.6
     - 0.098
     - 0
     - 4,017
     - r14_power_grid.rst
   * - r16
     - partition
     - detailed routing, sign-off
     - +8.8
     - 0
     - +10.1
     - 0.099
     - 0
     - 5,316
     - r17_signoff.rst
   * - r17
     - top
     - detailed routing, sign-off
     - +17.7
     - 0
     - +12.0
     - 0.098
     - 0
     - 4,056
     - r17_signoff.rst
   * - r18
     - partition
     - detailed routing, extracted
     - +12.2
     - 0
     - +10.1
     - 0.099
     - 0
     - 5,332
     - r17_signoff.rst
   * - r18
     - top
     - detailed routing, extracted
     - +12.5
     - 0
     - +11.7
     - 0.100
     - 0
     - 3,973
     - r17_signoff.rst
   * - r20
     - partition
     - detailed routing, extracted (rebuilt, as r18)
     - +12.2
     - 0
     - +10.1
     - 0.099
     - 0
     - 5,332
     - r20_top_grid.rst
   * - r20
     - top
     - detailed routing, extracted
     - +17.0
     - 0
     - +11.0
     - 0.099
     - 0
     - 3,994
     - r20_top_grid.rst
   * - r21
     - partition
     - detailed routing, extracted with via resistance; rebuilt budgets
     - +12.0
     - 0
     - +10.1
     - 0.099
     - 0
     - 5,238
     - r22_closure.rst
   * - r21
     - top
     - detailed routing, extracted with via resistance
     - +20.3
     - 0
     - +11.2
     - 0.099
     - 0
     - 3,878
     - r22_closure.rst
   * - r22
     - partition
     - detailed routing; frozen netlist; release 1.0
     - +10.5
     - 0
     - +10.2
     - 0.099
     - 0
     - 5,318
     - r22_closure.rst, release_1.0.rst
   * - r22
     - top
     - detailed routing; chain ends kept off synchronizers; release 1.0
     - +19.3
     - 0
     - +12.3
     - 0.099
     - 0
     - 3,889
     - r22_closure.rst, release_1.0.rst
   * - r23 to r38
     - both
     - detailed routing; one table of partition budgets, bounded in the top's layout
     - see record
     -
     - see record
     -
     -
     -
     - r39_budget_bound.rst
   * - r39
     - partition
     - detailed routing; budgets within the rule; release 1.0.1
     - +15.5
     - 0
     - +10.9
     - 0.100
     - 0
     - 5,311
     - r39_budget_bound.rst, release_1.0.1.rst
   * - r39
     - top
     - detailed routing; partition pins held to the budgets; release 1.0.1
     - +5.4
     - 0
     - +10.2
     - 0.100
     - 0
     - 3,831
     - r39_budget_bound.rst, release_1.0.1.rst
   * - e01 to e20
     - top
     - functional ECO of release 1.1 on the routed top of r39
     - see record
     -
     - see record
     -
     - see record
     -
     - release_1.1_eco.rst
   * - e21
     - top
     - functional ECO of release 1.1, routed; release 1.1
     - +8.3 (sign-off)
     - 0
     - +7.7 (sign-off)
     - 
     - 0
     - 3,874.1
     - release_1.1_eco.rst
   * - r40 to r53
     - top
     - floorplan to routing, release 1.2's placement to regions
     - see record
     -
     - see record
     - see record
     - see record
     -
     - release_1.2_layout.rst
   * - r54
     - top
     - routed; release 1.2
     - +9.8 (sign-off)
     - 0
     - +8.8 (sign-off)
     -
     - 0
     - 3,944.8
     - release_1.2_layout.rst, release_1.2.rst
   * - r55 to r65
     - top
     - clock tree to routing on r54's placement, against the partition
       budgets
     - see record
     -
     - see record
     -
     - see record
     -
     - release_1.2.1_layout.rst
   * - r66
     - top
     - routed; release 1.2.1
     - +18.4 (sign-off)
     - 0
     - +8.6 (sign-off)
     -
     - 0
     - 3,864.2
     - release_1.2.1_layout.rst, release_1.2.1.rst
   * - r67
     - top
     - floorplan to routing with release 1.3's pins; not taken further
     - +12.9 (sign-off)
     - 0
     - +9.8 (sign-off)
     - 0.094
     - 0
     - 3,817.7
     - release_1.3_layout.rst
   * - r68
     - top
     - r66 with 82 pins moved by ECO and their nets routed again; release 1.3
     - +18.4 (sign-off)
     - 0
     - +8.6 (sign-off)
     -
     - 0
     - 3,864.2
     - release_1.3_layout.rst, release_1.3.rst

From r13 on, every layout stage loads the slow and the fast corner (SS and
FF): WNS and TNS are then at SS, and Hold is the worse of the two corners,
which has been FF in every run. The global router ended with no overflow in
every routed run, and its figures are in the records.

The ECO runs e01 to e21 start from r39's routed top and place and route
only the change: they have no global placement, so no overflow, and their
slack is sign-off's, not the flow's.

Runs r55 to r66 and r68 reuse r54's placement, whose stage is not run again,
so they have no overflow of their own; their slack is sign-off's for r66 and
r68 and the flow's in the record for the others. r67 placed the top afresh,
and its slack is that of sign-off's timing checks run alone.

The cell area counts standard cells without taps and fill. Each partition
also holds three SRAMs (306 um2 by their LEF outlines), and the top's figure
leaves out its six partitions.
