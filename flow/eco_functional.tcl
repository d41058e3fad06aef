# Functional ECO on a routed level: the patch of scripts/netlist_patch.py put
# into the released database, placed beside its logic, clocked and stitched,
# repaired, and routed incrementally

source flow/common.tcl
source flow/scan.tcl

set eco_dir $::env(ECO_BUILD_DIR)
set report_dir $eco_dir/reports
file mkdir $report_dir

read_libraries
read_db $::env(ECO_START)
source flow/$design/setup.tcl
set ::hold_repair_options {}
set ::eco_setup_options {}
hook eco_functional
source $::env(ECO_PATCH)
source $::env(ECO_SETTINGS)

set db [ord::get_db]
set block [ord::get_db_block]

# Released state
remove_fillers
set released_insts [dict create]
foreach inst [$block getInsts] {
  dict set released_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
proc net_terms_of {net} {
  set terms {}
  foreach iterm [$net getITerms] {
    lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend terms [$bterm getName]
  }
  return [list [lsort $terms]]
}

proc net_terms {} {
  set terms_of [dict create]
  foreach net [[ord::get_db_block] getNets] {
    dict set terms_of [$net getName] [lindex [net_terms_of $net] 0]
  }
  return $terms_of
}

set released_nets [net_terms]
global_route -start_incremental

# Net references of the patch: a new net, an existing pin's net, or a port
proc eco_net {reference} {
  set block [ord::get_db_block]
  lassign $reference kind name pin
  switch $kind {
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    pin {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: no instance $name"
      }
      return [output_net [$inst findITerm $pin]]
    }
    port {
      # An input port that drives a buffer alone gives the buffer's output,
      # so that the new loads stand behind the port's buffer as the old do
      set net [[$block findBTerm $name] getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} {
          set net [[$buffer findITerm Y] getNet]
        }
      }
      return $net
    }
  }
  error "eco: unknown reference $reference"
}

proc scan_master {master} {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> drive vt]} {
    error "eco: no scan twin for $master"
  }
  return SDFHx[expr {max($drive, $::eco_flop_drive)}]_ASAP7_75t_$vt
}

# New registers, as scan flops like the rest
set new_flops {}
set flop_peers [dict create]
foreach entry $eco_new_registers {
  lassign $entry name master group peers
  set flop [odb::dbInst_create $block [$db findMaster [scan_master $master]] $name]
  lappend new_flops $flop
  dict set flop_peers $name [list $group $peers]
}

# Loads that move from a released register to a new one, scan aside
foreach entry $eco_rewires {
  lassign $entry old_name new_name
  set from [[$block findInst $old_name] findITerm QN]
  set to [output_net [[$block findInst $new_name] findITerm QN]]
  set moved 0
  foreach iterm [[$from getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
      $iterm disconnect
      $iterm connect $to
      incr moved
    }
  }
  puts "eco: $moved loads of $old_name moved to $new_name"
}

# New cells
set new_cells {}
foreach entry $eco_cells {
  lassign $entry name master pins
  set cell [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "eco: cannot make $name ($master)"
  }
  lappend new_cells $cell
}
foreach entry $eco_cells {
  lassign $entry name master pins
  set cell [$block findInst $name]
  foreach {pin reference} $pins {
    [$cell findITerm $pin] connect [eco_net $reference]
  }
}

# Register inputs onto their new cones; each new flop's clock is joined to
# its register group's clock net after placement
set old_drivers {}
foreach entry $eco_connections {
  lassign $entry name pin reference
  if {$pin eq "CLK"} {
    continue
  }
  set iterm [[$block findInst $name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set driver [net_driver $old]
    if {$driver ne ""} {
      lappend old_drivers [$driver getInst]
    }
    $iterm disconnect
  }
  $iterm connect [eco_net $reference]
}
foreach entry $eco_ports {
  lassign $entry port reference
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  set driver [net_driver $old]
  if {$driver ne ""} {
    lappend old_drivers [$driver getInst]
  }
  $bterm disconnect
  $bterm connect [eco_net $reference]
}

# Old logic that drives nothing any more, cell by cell back through its inputs
set removed {}
set candidates $old_drivers
while {[llength $candidates] > 0} {
  set next {}
  foreach inst $candidates {
    if {[lsearch -exact $removed [$inst getName]] >= 0 || [$inst isDoNotTouch]} {
      continue
    }
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|DLL|ICG|TAP|FILL)} [$master getName]]} {
      continue
    }
    set used 0
    set inputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm isSpecial]} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
          set used 1
        }
      } elseif {[$iterm isInputSignal]} {
        lappend inputs $net
      }
    }
    if {$used} {
      continue
    }
    lappend removed [$inst getName]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal] && ![$iterm isSpecial]} {
        $iterm disconnect
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
      if {[info commands $net] ne "" && ![catch {$net getName}]} {
        set driver [net_driver $net]
        if {$driver ne ""} {
          lappend next [$driver getInst]
        }
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
    }
  }
  set candidates $next
}
puts "eco: [llength $new_flops] flops and [llength $new_cells] cells added, [llength $removed] cells removed"

# Each new cell starts at the mean place of the cells that it connects to,
# over a few rounds, since new cells also connect to each other; the clock
# and the shift enable, which reach everywhere, do not count
set added [concat $new_flops $new_cells]
set position [dict create]
foreach inst $added {
  set group [dict exists $flop_peers [$inst getName]]
  if {$group} {
    set xs {}
    set ys {}
    foreach peer [lindex [dict get $flop_peers [$inst getName]] 1] {
      lassign [[$block findInst $peer] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    dict set position [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
}
# A register group's cells may be given a box of their own (um), where the
# strip beside their logic has no tracks to spare
set cell_owner [dict create]
foreach entry $eco_cells {
  dict set cell_owner [lindex $entry 0] [lindex $entry 3]
}
foreach flop $new_flops {
  dict set cell_owner [$flop getName] [string map {\\ ""} [$flop getName]]
}
proc owner_box {name} {
  set owner [dict get $::cell_owner $name]
  foreach {patterns box} $::eco_regions {
    foreach pattern $patterns {
      if {[string match $pattern $owner]} {
        return [lmap value $box {expr {int($value * [[ord::get_db_block] getDbUnitsPerMicron])}}]
      }
    }
  }
  return {}
}
proc clamp_position {name x y} {
  set box [owner_box $name]
  if {$box ne ""} {
    lassign $box x_min y_min x_max y_max
    set x [expr {min(max($x, $x_min), $x_max)}]
    set y [expr {min(max($y, $y_min), $y_max)}]
  }
  return [list $x $y]
}

# A new cell's input on a released buffer tree, a net that repair fanned
# out through buffers, may take any net of that tree: it takes the one whose
# driver lies nearest to the cell's neighbours on its other nets. The patch
# names a tree by the net that kept synthesis's name, which for the core
# reset was a leaf 150 um from the change; that pulled the new config flops
# 70 um from their peers and left the config gate's enable 160 ps short in
# the layout tool's timing (run e15). Chosen from the cell's own place, the
# tap held the cell where the first far tap had pulled it (run e18).
proc buffer_tree_nets {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || ![dict exists $::released_insts [$inst getName]]} {
      break
    }
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL" || [llength [$input getBTerms]] > 0} {
      break
    }
    set net $input
  }
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
          && [dict exists $::released_insts [$inst getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && [lsearch -exact $nets $output] < 0} {
          lappend nets $output
        }
      }
    }
  }
  return $nets
}
# The mean place of a cell's neighbours on its other nets, or its own place
proc other_neighbours {inst skipped} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq $skipped || [$iterm isSpecial] || [llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      set name [$neighbour getName]
      if {$neighbour eq $inst} {
        continue
      } elseif {[dict exists $::position $name]} {
        lassign [dict get $::position $name] x y
      } elseif {[dict exists $::released_insts $name]} {
        lassign [$neighbour getLocation] x y
      } else {
        continue
      }
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    return [dict get $::position [$inst getName]]
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
proc retap_buffered_inputs {} {
  set retapped 0
  foreach inst $::added {
    if {![dict exists $::position [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"
          || ![dict exists $::released_nets [$net getName]]} {
        continue
      }
      lassign [other_neighbours $inst $net] x y
      set best $net
      set best_distance ""
      foreach candidate [buffer_tree_nets $net] {
        set driver [net_driver $candidate]
        if {$driver eq ""} {
          continue
        }
        lassign [[$driver getInst] getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $candidate
          set best_distance $distance
        }
      }
      if {$best ne $net} {
        $iterm disconnect
        $iterm connect $best
        incr retapped
      }
    }
  }
  puts "eco: $retapped new inputs moved to a nearer net of their buffer tree"
}

# Places from the cells' neighbours, then again from the flops' peers with
# each round's inputs retapped, so that a far tap chosen from the first
# places does not hold the cells where it pulled them
set peer_position $position
foreach pass {first retapped} {
  if {$pass eq "retapped"} {
    set position $peer_position
  }
  for {set round 0} {$round < 8} {incr round} {
    if {$pass eq "retapped"} {
      retap_buffered_inputs
    }
    foreach inst $added {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isSpecial] || [llength [$net getITerms]] > 40} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} {
            continue
          }
          set name [$neighbour getName]
          if {[dict exists $position $name]} {
            lassign [dict get $position $name] x y
          } elseif {[dict exists $released_insts $name]} {
            lassign [$neighbour getLocation] x y
          } else {
            continue
          }
          lappend xs $x
          lappend ys $y
        }
      }
      if {[llength $xs] > 0} {
        dict set position [$inst getName] [clamp_position [$inst getName] \
          [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
      }
    }
  }
}
foreach inst $added {
  lassign [dict get $position [$inst getName]] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Only the new cells move in legalization
proc hold_released {status} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::released_insts $name]} {
      $inst setPlacementStatus [expr {$status eq "" ? [lindex [dict get $::released_insts $name] 2] : $status}]
    }
  }
}
# The new cells keep free sites beside them, so that their wires find
# tracks in the crowded strip
hold_released LOCKED
set_placement_padding -instances $added -left $eco_padding -right $eco_padding
detailed_placement -max_displacement $eco_max_displacement
set_placement_padding -instances $added -left 0 -right 0
hold_released ""

# Clocks: each new flop on the clock net of the nearest flop of its own
# register group, the gated net where the group is gated
foreach flop $new_flops {
  lassign [dict get $flop_peers [$flop getName]] group peers
  set best ""
  set best_distance 0
  foreach peer $peers {
    set other [$block findInst $peer]
    set distance [expr {abs([inst_x $other] - [inst_x $flop]) + abs([inst_y $other] - [inst_y $flop])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no flop of group $group for [$flop getName]"
  }
  [$flop findITerm CLK] connect [[$best findITerm CLK] getNet]
  [$flop findITerm SE] connect [[$best findITerm SE] getNet]
  puts "eco: [$flop getName] clocked with [$best getName] ($group)"
}

# Scan: the new flops of each clock join one chain of that clock, between
# the two neighbours in it that add the least wire
set chains [dict create]
set chain_file [open $::env(ECO_CHAINS_IN)]
while {[gets $chain_file line] >= 0} {
  if {[regexp {^chain (\S+) } $line -> chain]} {
    dict set chains $chain {}
  } elseif {[string trim $line] ne ""} {
    dict lappend chains $chain [string trim $line]
  }
}
close $chain_file

set by_clock [dict create]
foreach flop $new_flops {
  dict lappend by_clock [clock_source [$flop findITerm CLK]] $flop
}
dict for {clock_name flops} $by_clock {
  if {![dict exists $eco_chains $clock_name]} {
    error "eco: no chain named for clock $clock_name"
  }
  set segments [dict get $eco_chains $clock_name]
  set best ""
  set best_cost 0
  set center_x [expr {[tcl::mathop::+ {*}[lmap flop $flops {inst_x $flop}]] / [llength $flops]}]
  set center_y [expr {[tcl::mathop::+ {*}[lmap flop $flops {inst_y $flop}]] / [llength $flops]}]
  foreach segment $segments {
    set members [dict get $chains $segment]
    for {set index 1} {$index < [llength $members]} {incr index} {
      set previous [$block findInst [lindex $members [expr {$index - 1}]]]
      set following [$block findInst [lindex $members $index]]
      if {[clock_source [$previous findITerm CLK]] ne $clock_name} {
        error "eco: chain $segment holds [$previous getName], not on $clock_name"
      }
      set cost [expr {abs([inst_x $previous] - $center_x) + abs([inst_y $previous] - $center_y)
        + abs([inst_x $following] - $center_x) + abs([inst_y $following] - $center_y)}]
      if {$best eq "" || $cost < $best_cost} {
        set best [list $segment $index]
        set best_cost $cost
      }
    }
  }
  lassign $best segment index
  set members [dict get $chains $segment]
  set previous [$block findInst [lindex $members [expr {$index - 1}]]]
  set following [$block findInst [lindex $members $index]]

  # Nearest neighbour order from the flop before the gap
  set order {}
  set left $flops
  set here $previous
  while {[llength $left] > 0} {
    set nearest [lindex [lsort -command [list apply {{here a b} {
      expr {(abs([inst_x $a] - [inst_x $here]) + abs([inst_y $a] - [inst_y $here]))
        - (abs([inst_x $b] - [inst_x $here]) + abs([inst_y $b] - [inst_y $here]))}
    }} $here] $left] 0]
    lappend order $nearest
    set left [lsearch -all -inline -not -exact $left $nearest]
    set here $nearest
  }
  set shift_in [$following findITerm SI]
  set into [$shift_in getNet]
  $shift_in disconnect
  $shift_in connect [link_chain $into $order]
  dict set chains $segment [concat [lrange $members 0 [expr {$index - 1}]] \
    [lmap flop $order {$flop getName}] [lrange $members $index end]]
  puts "eco: [llength $order] $clock_name flops into chain $segment after [$previous getName]"
}
set report [open $report_dir/scan_chains.txt w]
dict for {name members} $chains {
  puts $report "chain $name [llength $members]"
  foreach member $members {
    puts $report "  $member"
  }
}
close $report

# Released nets that the change gave loads keep their released loads alone.
# A clock net's new flops get a twin of its driver on the same inputs
# beside them where the driver is a tree buffer; behind a clock gate they
# stay on its output (below). A data net's new loads get a buffer beside its
# driver, which repair may then size and extend: the new preset resets and
# the gate enable on a released hold buffer's net gave it a 369 ps edge and
# the gate's enable a 151 ps miss (run e13). Scan inputs and tie nets stay
# as they are, and so do nets with fewer new loads than four, a net for each
# bit of the new registers' data, which buffers would only slow.
set split_min_loads 4
set split_buffer BUFx4f_ASAP7_75t_SL
proc new_loads {net} {
  if {![dict exists $::released_nets [$net getName]]} {
    return {}
  }
  set released [dict get $::released_nets [$net getName]]
  set loads {}
  foreach iterm [$net getITerms] {
    set term "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI" && [lsearch -exact $released $term] < 0} {
      lappend loads $iterm
    }
  }
  return $loads
}
# Which nets gained loads is read before any twin is made, whose inputs
# join released nets as loads of their own
set gained {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set loads [new_loads $net]
  set driver [net_driver $net]
  if {[llength $loads] == 0 || $driver eq "" || ![dict exists $released_insts [[$driver getInst] getName]]
      || [regexp {^TIE} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lappend gained [list $net $driver $loads]
}
set twins 0
set splits 0
foreach entry $gained {
  lassign $entry net driver loads
  set driver_inst [$driver getInst]
  if {[llength $loads] < $split_min_loads} {
    continue
  }
  set xs [lmap iterm $loads {inst_x [$iterm getInst]}]
  set ys [lmap iterm $loads {inst_y [$iterm getInst]}]
  set center_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set center_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set clock_loads [llength [lsearch -all [lmap iterm $loads {[$iterm getMTerm] getName}] CLK]]
  if {$clock_loads == [llength $loads]} {
    if {[string match ICG* [[$driver_inst getMaster] getName]]} {
      # Behind a clock gate the new flops stay on the gate's output: a
      # second gate is a clock-gate register that the RTL does not hold,
      # and equivalence found no partner for it (run e19); a buffer behind
      # the gate clocked them 34 ps later than the top's latency window
      # allows (run e20). Placed beside their peers, the 41 flops keep the
      # gate's edge (run e21); placed 70 um away, they did not (run e13).
      continue
    }
    set twin [odb::dbInst_create $block [$driver_inst getMaster] "eco_twin_$twins"]
    set twin_net [odb::dbNet_create $block "eco_twin_net_$twins"]
    $twin_net setSigType CLOCK
    foreach iterm [$driver_inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$twin findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    [$twin findITerm [[$driver getMTerm] getName]] connect $twin_net
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $twin_net
    }
    $twin setLocation [expr {int($center_x)}] [expr {int($center_y)}]
    $twin setPlacementStatus PLACED
    lappend added $twin
    incr twins
    puts "eco: [llength $loads] new flops of [$net getName] on [[$twin getMaster] getName] beside [$driver_inst getName]"
  } else {
    set buffer [odb::dbInst_create $block [$db findMaster $split_buffer] "eco_split_$splits"]
    set split_net [odb::dbNet_create $block "eco_split_net_$splits"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $split_net
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $split_net
    }
    $buffer setLocation [inst_x $driver_inst] [inst_y $driver_inst]
    $buffer setPlacementStatus PLACED
    lappend added $buffer
    incr splits
    puts "eco: [llength $loads] new loads of [$net getName] behind a buffer"
  }
}
puts "eco: $twins clock drivers twinned, $splits released nets split"
if {$twins + $splits > 0} {
  hold_released LOCKED
  detailed_placement -max_displacement $eco_max_displacement
  hold_released ""
}

# Constraints once the new flops are clocked, since the crossing exceptions
# collect registers by clock, and with the tree built, since port budgets
# count from the mean clock arrival
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Repair on the new cells and the nets that changed, the released ones held
# Nets whose pins differ from a reference, the released layout by default
proc changed_nets {{reference ""}} {
  if {$reference eq ""} {
    set reference $::released_nets
  }
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $reference $name] || [dict get $reference $name] ne [lindex [net_terms_of $net] 0]} {
      lappend changed $net
    }
  }
  return $changed
}
# A net that feeds scan inputs alone carries no function, so hold repair
# may buffer it where the new flops' loads on a gated clock's leaves moved
# the released shift paths
proc shift_only {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      if {[[$iterm getMTerm] getName] ne "SI"} {
        return 0
      }
      incr loads
    }
  }
  return [expr {$loads > 0 && [llength [$net getBTerms]] == 0}]
}

# A released register's output that the change gave new loads may be
# buffered: a flop drives a long wire poorly, and the ring reset's register
# reached a new gate in run e12 with a 378 ps edge
proc loaded_register_output {net} {
  set driver [net_driver $net]
  if {$driver eq "" || ![regexp {^(SDF|DFF|DLL)} [[[$driver getInst] getMaster] getName]]} {
    return 0
  }
  set name [$net getName]
  return [expr {[dict exists $::released_nets $name] && [dict get $::released_nets $name] ne [lindex [net_terms_of $net] 0]}]
}

# Repair may change the new cells and the nets that they drive. Released
# nets that only gained loads (leaf clocks, the shift enable, register
# outputs) stay as they are, as do the released cells, which also keep
# their places while repair legalizes its buffers.
proc hold_released_logic {flag} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set driver [net_driver $net]
    set new_driver [expr {$driver ne "" && ![dict exists $::released_insts [[$driver getInst] getName]]}]
    $net setDoNotTouch [expr {$flag && !$new_driver && ![shift_only $net] && ![loaded_register_output $net]}]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::released_insts [$inst getName]]} {
      $inst setDoNotTouch $flag
    }
  }
  hold_released [expr {$flag ? "LOCKED" : ""}]
}
# Route what changed, then repair the new cells on the extracted wires,
# the released cells and nets held, and route again what the repair changed
proc route_changes {{reference ""}} {
  foreach net [changed_nets $reference] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  # The global router's cure for overflow reroutes released nets around the
  # change, which took partition 0's coefficient nets from 75 um to 323 um
  # where the change crowded the south strip (run e04). The settings bound
  # its rounds, and overflow left over goes to the detailed router.
  global_route -end_incremental -congestion_iterations $::eco_congestion_iterations -allow_congestion
  detailed_route -output_drc $::report_dir/eco_drc.rpt -verbose 0
}
route_changes
set routed_nets [net_terms]
filler_placement $fill_cells
set build_dir $eco_dir
save_stage route
file copy -force $eco_dir/route.odb $eco_dir/eco_routed.odb

# Saved before extraction, which drops the router's patches
set via_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
proc extract_eco {} {
  dict for {layer ohms} $::via_ohms {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::eco_dir/route.spef
  read_parasitics $::eco_dir/route.spef
}
extract_eco

set input_buffers {}
foreach inst [$block getInsts] {
  if {[string match input_* [$inst getName]] && [$inst isDoNotTouch]} {
    lappend input_buffers $inst
  }
}
remove_fillers
set before_repair [layout_signature]
hold_released_logic 1
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin {*}$::eco_setup_options
repair_timing -hold -hold_margin $eco_hold_margin {*}$::hold_repair_options
hold_released_logic 0
foreach inst $input_buffers {
  $inst setDoNotTouch 1
}
if {[layout_signature] ne $before_repair} {
  hold_released LOCKED
  detailed_placement -max_displacement $eco_max_displacement
  hold_released ""
  check_placement

  # Only what the repair changed is routed again: each round of rerouting
  # moves released neighbours once more, and every moved net counts
  route_changes $routed_nets
  filler_placement $fill_cells
  save_stage route
  extract_eco
} else {
  global_route -end_incremental
  filler_placement $fill_cells
}
check_antennas -report_file $report_dir/eco_antennas.rpt
write_verilog $eco_dir/route.v
report_stage route
report_clocks route

set added_count 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master]} {
    continue
  }
  if {![dict exists $released_insts $name]} {
    incr added_count
    continue
  }
  lassign [dict get $released_insts $name] old_master old_location
  if {$old_master ne $master} {
    incr resized
  }
  if {$old_location ne [$inst getLocation]} {
    incr moved
    puts "eco: released cell $name moved from $old_location to [$inst getLocation]"
  }
}
set figures [open $report_dir/eco_figures.txt w]
puts $figures "cells_added $added_count"
puts $figures "cells_removed [llength $removed]"
puts $figures "cells_resized $resized"
puts $figures "cells_moved $moved"
puts $figures "flops_added [llength $new_flops]"
puts $figures "nets_changed [llength [changed_nets]]"
puts $figures "nets_total [llength [$block getNets]]"
close $figures
