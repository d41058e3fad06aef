# Partition clock trees

# The SRAMs' clock pins come off the net while the tree is built, since the
# tree builder would give them a tree of their own, clocked well ahead of the
# flops. Each is hung afterwards on the leaf of the register tree nearest to it.
set sram_clock_pins {}
foreach sram [instances_of fakeregfile_32x46] {
  foreach pin {rclk wclk} {
    set iterm [$sram findITerm $pin]
    lappend sram_clock_pins $iterm [clock_source $iterm]
    $iterm disconnect
  }
}

# Budget of 250 ps insertion and 50 ps skew, SRAM pins included
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_SL \
  -buf_list {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  {*}$::tree_limits

foreach {iterm clock_port} $sram_clock_pins {
  hang_on_nearest_leaf $iterm $clock_port
}
