# Top supplies, fed from the chip's bumps, 50 um apart for each rail (VDD
# from 25 um, VSS from 50 um in both directions), each modelled as points
# every 4 um along the M9 straps of its rail under its 16 um pad

set source_size 1.6
set pad 16.0
set sources [dict create]
set die [[ord::get_db_block] getDieArea]
foreach net {VDD VSS} origin {25.0 50.0} {
  set straps {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}] [microns [$box yMin]] [microns [$box yMax]]
    }
  }
  set points {}
  set unfed 0
  for {set bump_y $origin} {$bump_y < [microns [$die yMax]]} {set bump_y [expr {$bump_y + 50.0}]} {
    for {set bump_x $origin} {$bump_x < [microns [$die xMax]]} {set bump_x [expr {$bump_x + 50.0}]} {
      set fed 0
      foreach {x low high} $straps {
        if {abs($x - $bump_x) > $pad / 2} {
          continue
        }
        for {set y [expr {max($low, $bump_y - $pad / 2)}]} {$y <= min($high, $bump_y + $pad / 2)} {set y [expr {$y + 4.0}]} {
          lappend points $x $y
          set fed 1
        }
      }
      if {!$fed} {
        incr unfed
      }
    }
  }
  puts "power: $net [expr {[llength $points] / 2}] feed points, $unfed bumps without an M9 strap of $net under the pad"
  dict set sources $net $points
}
