r14 to r16: fill, and the partition's grid at the SRAMs
=======================================================

Three runs on the findings of r13, each by ``make route routed-views gds``
from the same RTL and constraints, judged by sign-off's ir and lvs checks
on the partition.

* r14 placed fill cells after routing, gave each SRAM M5 straps of its own
  every 1.08 um (the core's M5 grid stops at the SRAMs' halo and had left
  one strap of each net over each SRAM), and moved the top's M9 straps onto
  the bumps (below).
* r15 halved the pitch of the SRAMs' straps to 0.54 um.
* r16 halved the pitch of the partition's M5 straps to 2.16 um, at an
  offset that puts a strap of each net within 0.6 um of the ends of the rows
  beside the SRAMs.

.. list-table::
   :header-rows: 1

   * - Partition
     - r13
     - r14
     - r15
     - r16
   * - Sign-off drop VDD, VSS (limit 1%)
     - 2.43%, 2.61%
     - 1.37%, 1.18%
     - 1.31%, 1.18%
     - 0.59%, 0.60%
   * - Worst place
     - SRAM 0 and 1
     - row ends beside SRAM 0 and 1
     - row ends beside SRAM 0 and 1
     - SRAM 1
   * - Drop at the SRAMs, VDD and VSS (mV)
     - 17.0, 18.3 (worst)
     - 5.5 to 5.9, 5.4 to 6.7
     - 3.8 to 4.1, 3.4 to 4.2
     - 3.8 to 4.1, 3.4 to 4.2
   * - n-wells without a tap
     - 2,667
     - 0
     - 0
     - 0
   * - WNS SS, hold FF (ps)
     - +7.6, +10.2
     - +9.5, +10.1
     - +13.4, +10.3
     - +8.8, +10.1
   * - Cell area (um2)
     - 5,349
     - 5,344
     - 5,343
     - 5,316

Sign-off powers each SRAM at 9.6 mW, its Liberty's power and the 1.5 mW of
the configuration, and feeds the partition over its 29 M6 pin shapes of
each net. In r14 the SRAMs' own drop fell from 17 to 18 mV to about 6 mV
(about 4 mV in r15), and the worst place moved to the rows beside the
SRAMs:

::

  fail drop/VDD: 1.366 % (at most 1), 9.56 mV at clkbuf_sram_0 (52.11, 16.47)
  fail drop/VSS: 1.1769 % (at most 1), 8.24 mV at clkbuf_sram_1 (52.11, 33.48)

Those rows end 2 um short of the SRAMs, at x = 53.03 um, and the core's M5
straps nearest to them stood at 53.16 (VSS) and 53.35 um (VDD), past the
rails' ends. Each rail there was fed from one side only, from the strap
4 um to the west (the M1 and M2 rails are 18 nm wide). r15 changed only the
SRAMs' straps and left this place as it was. r16 moves a strap pair to
52.49 and 52.68 um and halves the pitch; in the flow's own analysis
(``make ir``, at TT with the timer's default activity, which gives 185 mW
against sign-off's 55 mW, so only the comparison counts) the worst drop
away from the SRAMs fell from 13.3 to 6.3 mV, and the partition still
routed with no violation.

The top's M9 straps
-------------------

The top's supplies come from bumps 50 um apart for each rail, VDD from
(25, 25) um and VSS from (50, 50) um, each modelled as points along the M9
straps of its rail under its 16 um pad. With M9 straps 21.6 um apart for
each rail, 9 of the 54 bumps had no strap of their own rail under the pad.
The M9 straps now come every 16.64 um for each rail, VDD centred at 25 um
and VSS half a pitch away, which puts a strap of its own rail within 0.7 um
of every bump's centre: the flow's analysis finds 135 feed points for VDD
and 117 for VSS, and no bump without one.
