# Top routing: repair settings of the layout tool

# On global routes the repair sizes every cell together, for slack and area,
# even where only a dozen ends fail, and in run r21 that swapped 2,564 cells
# to SLVT, past the 35% share. -few_cells changes the cells of failing paths
# alone.
set ::route_repair_options {-few_cells}
