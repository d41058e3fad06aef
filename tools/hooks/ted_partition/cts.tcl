# Partition clock tree: limits of the layout tool's tree builder

# The tree builder spends skew on data paths unless it is bounded. 30 ps at
# the flops leaves room in the partition's 50 ps for the SRAMs' clock pins,
# which are hung on the tree afterwards.
set ::tree_limits {-max_skew 30}
