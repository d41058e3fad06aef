# Top routing: repair settings of the layout tool

# On global routes the repair sizes every cell together, for slack and area,
# even where only a dozen ends fail, and in run r21 that swapped 2,564 cells
# to SLVT, past the 35% share. -few_cells changes the cells of failing paths
# alone.
set ::route_repair_options {-few_cells}

# Hold repair by default also pads ends that meet the hold margin narrowly.
# Against the partition budget bound that padded pins 60 to 120 ps beyond
# need (runs r25 to r30), at 1,500 buffers for 64 ends that missed the
# margin. -hold_missed_only repairs the ends that miss it and no others.
set ::hold_repair_options {-hold_missed_only}
