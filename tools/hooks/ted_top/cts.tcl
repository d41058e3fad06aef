# Top clock tree: limits of the layout tool's tree builder

# The tree builder spends skew on data paths unless it is bounded; 40 ps
# keeps the top within its 50 ps.
set ::tree_limits {-max_skew 40}

# Hold repair after the tree: only the ends that miss the margin (see route.tcl)
set ::hold_repair_options {-hold_missed_only}
