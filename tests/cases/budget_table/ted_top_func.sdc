# The top's functional constraints with the partitions' last cells before
# their correlation outputs switched off, so that no corr_* pin is timed
source constraints/ted_top_func.sdc
foreach pin [get_pins u_partition_*/corr_*] {
  set inner [get_nets [get_full_name $pin]]
  set_disable_timing [get_cells -of_objects [get_pins -of_objects $inner -filter "is_hierarchical == 0 && direction == output"]]
}
