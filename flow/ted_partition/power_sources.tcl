# Partition supplies, fed over their M6 pins, a point every 2 um along each

set source_size 0.288
set sources [dict create]
foreach net {VDD VSS} {
  set points {}
  foreach bterm [[[ord::get_db_block] findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M6"} {
          continue
        }
        set y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}]
        for {set x [expr {[microns [$box xMin]] + 1.0}]} {$x < [microns [$box xMax]]} {set x [expr {$x + 2.0}]} {
          lappend points $x $y
        }
      }
    }
  }
  dict set sources $net $points
}
