# Partition scan chains
# Eight core_clk chains, each a band of flops from west to east, and one
# ring_clk chain; a lockup latch ends each before its scan_out pin.

set groups [scan_flops_by_clock]
set unknown [lsort [dict keys [dict remove $groups core_clk ring_clk]]]
if {[llength $unknown] > 0} {
  error "scan flops on other clocks: $unknown"
}

set chains [dict create]
set bands [bands_west_to_east [dict get $groups core_clk] 8]
for {set chain 0} {$chain < 8} {incr chain} {
  dict set chains $chain [lindex $bands $chain]
}
dict set chains 8 [lindex [bands_west_to_east [dict get $groups ring_clk] 1] 0]

dict for {chain flops} $chains {
  set flops [avoid_chain_end $flops $sync_first_stage]
  dict set chains $chain $flops
  set net [link_chain [port_net scan_in\[$chain\]] $flops]
  set net [lockup_latch scan_lockup_$chain $net [lindex $flops end]]
  drive_port scan_out\[$chain\] $net
}
write_chain_report $report_dir/scan_chains.txt $chains
