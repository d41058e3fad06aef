r08 and r09: scan order in the top's strips
===========================================

r08 moved the partition's ``ring_clk`` chain pins beside the ring's own pins
(they had been fixed 4 um below the north edge), on the same RTL and
constraints as r07. The partition changed little (+15.8 ps), but the top's
worst path became a scan shift path:

::

  u_normalize.normalized[57]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  630.56  666.05  -35.49 (VIOLATED)

It starts at partition 5's lockup latch, which launches on the falling edge,
so the hop to the top's first north-strip flop has half a core period in the
flow constraints, which time shift paths at the functional period. The top's
chains took their north-strip flops in bands of y, each band from east to
west, and chain 2's band had no flop east of the normaliser, 200 um from
partition 5. Seven buffers took 223 ps of the 339 ps. r07 had the same hop,
but with a smaller miss.

r09 deals the flops of each strip out to the chains in order of x, so that
every chain spans the strip and the first flop after partition 5 is among
the easternmost. It also reads the constraints in the floorplan stage after
the scan swap, since the swap makes each flop anew and exceptions that name
a register were dropped with the old one (warnings STA-3294 and STA-3471 in
the floorplan log; the placement stage reads the constraints afresh and was
not affected).

.. list-table::
   :header-rows: 1

   * - Top
     - WNS (ps)
     - TNS (ps)
     - Failing ends
   * - r08, chains by bands
     - -35.5
     - -80.0
     - 3
   * - r09, chains dealt by x
     - -17.7
     - -35.4
     - 2

The shift paths no longer appear among the failing ends. In sign-off they
are timed in the shift mode at 10 ns, where half a period is 5 ns.
