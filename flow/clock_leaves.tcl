# Leaves of a built clock tree

# Buffers of the tree that drive scan flops of the given clock port
proc leaf_buffers {clock_port} {
  set leaves [dict create]
  foreach flop [instances_of SDFH*] {
    set clock_pin [$flop findITerm CLK]
    set driver [net_driver [$clock_pin getNet]]
    if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set buffer [$driver getInst]
    if {![dict exists $leaves [$buffer getName]] && [clock_source $clock_pin] eq $clock_port} {
      dict set leaves [$buffer getName] $buffer
    }
  }
  return [dict values $leaves]
}

# Hangs a macro's clock pins on a buffer of their own, fed from the net that
# feeds the leaf buffer nearest to them. The pins then arrive with the flops
# of that leaf, and their load, many times a flop's, slows no flop.
proc hang_on_own_buffer {iterms clock_port master name} {
  set block [ord::get_db_block]
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [pin_centre $iterm] pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set x [expr {$x / [llength $iterms]}]
  set y [expr {$y / [llength $iterms]}]

  set nearest ""
  set nearest_distance 0
  foreach leaf [leaf_buffers $clock_port] {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "no leaf of $clock_port for $name"
  }

  set feed [[$nearest findITerm A] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  # Beside the pins, outside the macro's halo; legal placement takes it from there
  $buffer setLocation [expr {$x - 3 * [[ord::get_db_block] getDbUnitsPerMicron]}] $y
  $buffer setPlacementStatus PLACED
  puts "clock: $name on [$feed getName], beside [$nearest getName], [format %.1f [microns $nearest_distance]] um from the pins"
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
