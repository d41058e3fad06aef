r12: the top on its capture registers, and its first routing
=============================================================

The combiner now registers each partition's ``corr_*`` at the top before
the pair sums (RTL of 54805b9). We ran the top again from synthesis, on the
partition of r10 and its routed timing views, by ``make place``, ``make cts``
and then the routing stage, which the Makefile now has for the top as well
(``make route``). The flow still repaired at the slow corner alone.

.. list-table::
   :header-rows: 1

   * - Top
     - Placement (r09)
     - Placement
     - Clock tree
     - Routed, extracted
   * - WNS, TNS (ps)
     - -17.7, -35.4
     - +19.7, 0
     - +26.7, 0
     - +26.1, 0
   * - Hold WNS (ps)
     - +18.0 (ideal)
     - +17.8 (ideal)
     - +16.3
     - +21.5
   * - Cell area (um2)
     - 3,349
     - 3,839
     - 3,975
     - 4,095
   * - SLVT cells
     - 18.4%
     - 20.6%
     - 26.1%
     - 29.7%

The pair sums no longer miss: the capture registers sit beside the
partitions' north edges, and the adders start from a register of the top.
The 1,260 capture flops cost about 490 um2.

Routing of the top
------------------

Over the partitions the top has M7 alone, which runs north and south, so
every east-west wire of the top lies in the strips: the coefficient bus and
the clock trunk in the south strip, the correlation buses, the pair sums and
the centre sum in the north strip. That is what the placer's estimate of
1.32 in the most crowded 1% (r09) counted. The global router's first routes
overflowed by 15,807 tracks on 7,214 gcell edges. Its rounds of rip-up took
that to none in seven rounds, without any change of layers, density or pins:

::

  [INFO GRT-9038] Overflow of the first routes: 15807 tracks on 7214 gcell edges, 7214 edges short of tracks.
  [INFO GRT-9038] Overflow: 4 tracks on 4 gcell edges, 4 edges short of tracks.
  [INFO GRT-9011] Tightest area (237.1, 137.9) (239.4, 140.2) um: 119% of what detailed routing can fill; 1.9% of the die is above 100%.

  Layer         Resource        Demand        Usage (%)
  M2              891413        106467           11.94%
  M4              837529        146879           17.54%
  M6              545792         81842           15.00%
  M7             1695852         42510            2.51%

The tightest places are the north strip at the centre, where the pair sums
from both sides meet the centre sum, the normalization and the determinant,
and the channel between partitions 2 and 3 below it, which the placer fills
with their overflow. Detailed routing finished with no violation in 29 s,
323,298 um of wire (18,568 um on M7, none above it), and check_antennas
found none (ASAP7 has no antenna rules). Hold repair added 895 buffers.

What this run missed
--------------------

The flow repaired hold at SS alone. Timed at FF on the same routed
databases, the partition missed hold by 51.5 ps (TNS -5,569 ps), on the
coefficient registers and the scan inputs, while the top met it by 2.9 ps.
Sign-off times hold at SS and FF, so r13 repairs both corners in every
stage.
