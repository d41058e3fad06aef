# Pins of release 1.3 on the routed top
# The floorplan and placement keep release 1.1's pins, in whose table
# core_clk stands at minimum spacing between coef_data[14] and
# coef_data[15]. Release 1.3's table moves core_clk one M5 track east and
# coef_data[15] to coef_data[95] two tracks east, so that core_clk has a
# free track on either side. The moved pins' nets lose their wires and are
# routed again from the new pins; no cell moves.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_moves {}
set pin_table [open flow/ted_top/pins_release_1.3.txt]
while {[gets $pin_table line] >= 0} {
  if {[regexp {^\s*(#|name\s|$)} $line]} {
    continue
  }
  lassign $line name direction edge layer x y
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "pin $name of release 1.3's table is not in the design"
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$centre_x != round($x * $dbu) || $centre_y != round($y * $dbu)
      || [[$box getTechLayer] getName] ne $layer} {
    lappend pin_moves [list $name $edge $layer $x $y]
  }
}
close $pin_table

# Every move is eastward along the south edge, so the eastmost pin moves
# first and each later one lands on a track that the one before has left
foreach move $pin_moves {
  lassign $move name edge
  if {$edge ne "south"} {
    error "pin $name moves on the $edge edge, which this ECO does not order"
  }
}
set pin_moves [lsort -real -decreasing -index 3 $pin_moves]

global_route -start_incremental
foreach move $pin_moves {
  set wire [[[$block findBTerm [lindex $move 0]] getNet] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
foreach move $pin_moves {
  lassign $move name edge layer x y
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.024 0.084}
}
global_route -end_incremental
detailed_route -output_drc $report_dir/pin_eco_drc.rpt -verbose 0
puts "eco: [llength $pin_moves] pins moved to release 1.3's table, their nets routed again"
