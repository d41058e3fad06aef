# Partition clock trees

# The SRAMs' clock pins come off the net while the tree is built, since a
# tree builder may give macros a tree of their own, clocked well ahead of the
# flops. Each SRAM's pair is hung afterwards on a buffer of its own beside
# the nearest leaf of the register tree.
set sram_clock_pins {}
foreach sram [instances_of fakeregfile_32x46] {
  set iterms {}
  foreach pin {rclk wclk} {
    set iterm [$sram findITerm $pin]
    set clock_port [clock_source $iterm]
    lappend iterms $iterm
    $iterm disconnect
  }
  lappend sram_clock_pins $sram $iterms $clock_port
}

# Budget of 250 ps insertion and 50 ps skew, SRAM pins included
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_SL \
  -buf_list {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  {*}$::tree_limits

set index 0
foreach {sram iterms clock_port} $sram_clock_pins {
  hang_on_own_buffer $iterms $clock_port BUFx12f_ASAP7_75t_SL clkbuf_sram_$index
  incr index
}
