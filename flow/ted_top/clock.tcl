# Top clock trees
# The partitions' timing views carry their internal clock latency, and the
# tree builder balances the partitions' clock pins against the top's own
# registers with it, so that the top's registers are clocked with the
# partitions' registers and not a partition's latency ahead of them.

clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  {*}$::tree_limits
