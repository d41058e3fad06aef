r07: both levels on the revised constraints
===========================================

The first run after the constraints took up the findings of r04: the test
inputs bounded to 2000 ps at both levels, and the top's crossing exceptions
taken from its own registers. RTL of 0d40ab38088c.

.. list-table::
   :header-rows: 1

   * - Level
     - WNS (ps)
     - TNS (ps)
     - Failing ends
   * - partition
     - +16.7
     - 0
     - 0
   * - top
     - -15.6
     - -45.6
     - 4

Three of the top's failing ends were the combiner's pair sums from
``u_partition_5``, as in r09, and one was the scan shift path into
``u_normalize`` that r08 shows in full. This was also the first run with a
timing view of the partition at each corner (SS, TT and FF, each written in a
session of its own), which the top's sign-off configuration names. With them
``signoff run --early`` passed at both levels.
