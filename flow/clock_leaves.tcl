# Leaves of a built clock tree

# Connects a clock pin to the net of the tree's buffer nearest to it among
# those that drive the flops of the given clock port.
proc hang_on_nearest_leaf {iterm clock_port} {
  lassign [pin_centre $iterm] x y
  set best ""
  set best_distance 0
  foreach flop [instances_of SDFH*] {
    set clock_pin [$flop findITerm CLK]
    if {[clock_source $clock_pin] ne $clock_port} {
      continue
    }
    set net [$clock_pin getNet]
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of $clock_port for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  $iterm connect $best
  puts "clock: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName], [format %.1f [microns $best_distance]] um from its driver"
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
