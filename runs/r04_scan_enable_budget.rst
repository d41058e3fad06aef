r04 and r05: the scan enable's budget across the levels
=======================================================

r04 ran both levels on the RTL of 0d40ab38088c (the SHA-256 of the RTL files
in name order). The partition met its clock (+20.8 ps) and so did the top's
``core_clk`` (+1.4 ps), but the top's worst slack stayed at -135.7 ps, on
``scan_en`` into partitions 2 to 5:

::

  u_partition_5/scan_en (ted_partition)  148.25  283.96 -135.71 (VIOLATED)
  u_partition_4/scan_en (ted_partition)  148.44  258.48 -110.04 (VIOLATED)
  u_partition_3/scan_en (ted_partition)  149.81  220.75  -70.94 (VIOLATED)
  u_partition_2/scan_en (ted_partition)  150.43  153.50   -3.08 (VIOLATED)

The flow constraints bounded ``scan_en`` and ``test_mode`` to one core period
at both levels. Inside the partition that bound reaches every scan flop, and
the partition's timing view turned its internal tree (about 470 ps) into a
required time of about 148 ps at the pin. The top needs about 280 ps to reach
partition 5 from the west edge, so the two bounds could not both hold.

In r05 we gave the partition a bound of 340 ps on the two test inputs, in a
scratch copy of its constraints, and ran both levels again. The partition
still met (+21.5 ps), and the ``scan_en`` paths at the top passed, the
tightest (partition 5) with 74 ps to spare. The top's worst slack became
-22.3 ps, on the combiner's pair sums from ``corr_data``, and ``ring_in_frame``
of partitions 1 to 5 missed by 13.8 ps. Both were timed under the crossing
exceptions from the registers of each clock, since the partition's timing
view is a register of both clocks, so the setup check of ``core_clk`` did
not apply there. Both findings went to the constraints. They now bound the test inputs
to 2000 ps at both levels and take the crossing exceptions from the top's own
registers only (r07).
