# Picture of a placed or routed level

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# The power grid would cover the cells: its wires are left out of the picture
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}
# Where nets are named, only their wires are drawn
if {[info exists ::env(IMAGE_NETS)]} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL" && [lsearch -exact $::env(IMAGE_NETS) [$net getName]] < 0} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
if {[info exists ::env(IMAGE_AREA)]} {
  save_image -area $::env(IMAGE_AREA) -width 1200 $::env(IMAGE_FILE)
} else {
  save_image -width 1200 $::env(IMAGE_FILE)
}
