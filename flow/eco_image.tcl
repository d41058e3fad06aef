# Picture of the region that a functional ECO changed, its new cells marked

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# The power grid and the routing would cover the cells: their wires are
# left out of the picture
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# The change's cells are those that the released layout does not hold
set released [dict create]
set names [open $::env(RELEASED_CELLS)]
while {[gets $names line] >= 0} {
  dict set released $line 1
}
close $names
set added {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $released [$inst getName]] && ![string match FILLER* [[$inst getMaster] getName]]} {
    lappend added [$inst getName]
  }
}
puts "eco image: [llength $added] cells added"
foreach name $added {
  select -type Inst -name $name -highlight 0
}
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
save_image -area $::env(IMAGE_AREA) -width 1200 $::env(IMAGE_FILE)
exit
