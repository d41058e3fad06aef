# Top scan chains
# Each chain takes the south-strip flops of its clock before partition 0,
# out along the strip and back, and the north-strip flops after partition 5,
# east to west towards its scan_out pin. The flops of each strip are dealt
# out to the chains in order of x, so that every chain leaves partition 5
# for one of the easternmost flops.

set block [ord::get_db_block]
set partitions [instances_of ted_partition]
set first [lindex $partitions 0]
set last [lindex $partitions end]
set strip_top [inst_y $first]

set groups [scan_flops_by_clock]
set unknown [lsort [dict keys [dict remove $groups core_clk ring_clk]]]
if {[llength $unknown] > 0} {
  error "scan flops on other clocks: $unknown"
}

proc by_x {flops} {
  return [lsort -command {apply {{a b} {expr {[inst_x $a] - [inst_x $b]}}}} $flops]
}

proc strip_halves {flops strip_top} {
  set south {}
  set north {}
  foreach flop $flops {
    if {[inst_y $flop] < $strip_top} {
      lappend south $flop
    } else {
      lappend north $flop
    }
  }
  return [list $south $north]
}

set chains [dict create]
foreach {clock_name chain_list} {core_clk {0 1 2 3 4 5 6 7} ring_clk {8}} {
  set count [llength $chain_list]
  set flops [expr {[dict exists $groups $clock_name] ? [dict get $groups $clock_name] : {}}]
  lassign [strip_halves $flops $strip_top] south north
  set south_bands [deal_west_to_east $south $count]
  set north_bands [deal_west_to_east $north $count]
  foreach chain $chain_list south_band $south_bands north_band $north_bands {
    # South: the lower half of the band eastwards, the upper half back west
    set half [expr {[llength $south_band] / 2}]
    set by_y [lsort -command {apply {{a b} {expr {[inst_y $a] - [inst_y $b]}}}} $south_band]
    set outward [by_x [lrange $by_y 0 [expr {$half - 1}]]]
    set back [lreverse [by_x [lrange $by_y $half end]]]
    set south_chain [concat $outward $back]
    set north_chain [lreverse $north_band]

    # Both halves end at a pin that leaves the top's strip, partition 0's
    # scan input or the scan output, so neither may end on a synchronizer's
    # first stage
    if {[llength $south_chain] > 0} {
      set south_chain [avoid_chain_end $south_chain $sync_first_stage]
    }
    if {[llength $north_chain] > 0} {
      set north_chain [avoid_chain_end $north_chain $sync_first_stage]
    }
    dict set chains ${chain}_south $south_chain
    dict set chains ${chain}_north $north_chain

    if {[llength $south_chain] > 0} {
      set entry [$first findITerm scan_in\[$chain\]]
      set net [$entry getNet]
      $entry disconnect
      $entry connect [link_chain $net $south_chain]
    }
    if {[llength $north_chain] > 0} {
      set exit [$last findITerm scan_out\[$chain\]]
      set readers [$exit getNet]
      set chain_net [odb::dbNet_create $block scan_north_$chain]
      $exit disconnect
      $exit connect $chain_net
      move_loads $readers [link_chain $chain_net $north_chain]
    }
  }
}
write_chain_report $report_dir/scan_chains.txt $chains
