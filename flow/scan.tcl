# Scan flops, chains and lockup latches

# Each DFFHQN becomes the SDFH of the same drive and threshold voltage, under
# the same name and nets, its shift enable on the net of the scan_en port.
# The two masters have different pin counts, so the flop is made anew.
proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> drive vt]} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
        lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    foreach {pin net} $nets {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $enable
    incr swapped
  }
  puts "scan: $swapped flops swapped"
  if {[llength [instances_of DFFHQN*]] > 0} {
    error "plain flops remain after the swap"
  }

  # Flops with an asynchronous reset have no scan twin and stay out of the chains
  set report [open $::report_dir/scan_excluded.txt w]
  foreach inst [instances_of DFF*] {
    puts $report "[$inst getName] [[$inst getMaster] getName] asynchronous reset, no scan twin"
  }
  close $report
}

# The clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Scan flops grouped by the clock port that reaches them
proc scan_flops_by_clock {} {
  set groups [dict create]
  foreach inst [instances_of SDFH*] {
    dict lappend groups [clock_source [$inst findITerm CLK]] $inst
  }
  return $groups
}

proc inst_x {inst} {
  return [lindex [$inst getLocation] 0]
}

proc inst_y {inst} {
  return [lindex [$inst getLocation] 1]
}

# The net on an output pin, made if the pin has none
proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# Links a list of scan flops behind the net "from" and returns the net of the
# last one's output.
proc link_chain {from flops} {
  set net $from
  foreach flop $flops {
    set shift_in [$flop findITerm SI]
    $shift_in disconnect
    $shift_in connect $net
    set net [output_net [$flop findITerm QN]]
  }
  return $net
}

# A DLLx1 after the last flop of a chain, on that flop's clock, opens while
# the clock is low, so the next stage sees the shifted bit half a cycle late.
proc lockup_latch {name from last_flop} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_L] $name]
  [$latch findITerm D] connect $from
  [$latch findITerm CLK] connect [[$last_flop findITerm CLK] getNet]
  set out [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $out
  $latch setLocation [inst_x $last_flop] [inst_y $last_flop]
  $latch setPlacementStatus PLACED
  return $out
}

# Moves an output port onto the net "from". The constant that held the port
# low goes, with its buffers, where nothing else reads it.
proc drive_port {port from} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  $bterm disconnect
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
    set net NULL
  }
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(TIE|BUF|HB)} $master]} {
      error "$port was driven by [$inst getName] ($master), not by a constant"
    }
    set upstream NULL
    if {![string match TIE* $master]} {
      set upstream [[$inst findITerm A] getNet]
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    if {$upstream eq "NULL"} {
      break
    }
    set net $upstream
  }
  $bterm connect $from
  if {[$block findNet $port] eq "NULL"} {
    $from rename $port
  }
}

# Moves every reader of net "from", ports too, onto net "to"
proc move_loads {from to} {
  foreach iterm [$from getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $to
    }
  }
  foreach bterm [$from getBTerms] {
    $bterm disconnect
    $bterm connect $to
  }
  if {[llength [$from getITerms]] == 0} {
    odb::dbNet_destroy $from
  }
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc port_net {port} {
  return [[[ord::get_db_block] findBTerm $port] getNet]
}

# Splits flops into groups of nearly equal size by y, each then sorted west to east
proc bands_west_to_east {flops count} {
  set by_y [lsort -integer -command {apply {{a b} {expr {[inst_y $a] - [inst_y $b]}}}} $flops]
  set total [llength $by_y]
  set bands {}
  for {set band 0} {$band < $count} {incr band} {
    set first [expr {$band * $total / $count}]
    set last [expr {($band + 1) * $total / $count - 1}]
    set members [lrange $by_y $first $last]
    lappend bands [lsort -command {apply {{a b} {expr {[inst_x $a] - [inst_x $b]}}}} $members]
  }
  return $bands
}

# Deals flops sorted west to east out to a number of chains, so that every
# chain spans the whole row and each begins among the westernmost flops
proc deal_west_to_east {flops count} {
  set dealt [dict create]
  set index 0
  foreach flop [lsort -command {apply {{a b} {expr {[inst_x $a] - [inst_x $b]}}}} $flops] {
    dict lappend dealt [expr {$index % $count}] $flop
    incr index
  }
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    lappend chains [expr {[dict exists $dealt $chain] ? [dict get $dealt $chain] : {}}]
  }
  return $chains
}

# Moves the chain's last flop away from a flop that must not end it (the
# first stage of a synchronizer), taking the nearest other flop as the end.
proc avoid_chain_end {flops pattern} {
  set last [lindex $flops end]
  if {![regexp $pattern [$last getName]]} {
    return $flops
  }
  for {set index [expr {[llength $flops] - 2}]} {$index >= 0} {incr index -1} {
    set other [lindex $flops $index]
    if {![regexp $pattern [$other getName]]} {
      set flops [lreplace $flops $index $index $last]
      return [lreplace $flops end end $other]
    }
  }
  error "every flop of a chain matches $pattern"
}

proc write_chain_report {file chains} {
  set report [open $file w]
  dict for {name flops} $chains {
    puts $report "chain $name [llength $flops]"
    foreach flop $flops {
      puts $report "  [$flop getName]"
    }
  }
  close $report
}
