# Drivers without parasitics that have loads, which would be timed as ideal wires
proc unannotated_drivers {} {
  with_output_to_variable text [list report_parasitic_annotation -report_unannotated]
  set count 0
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    foreach pin [get_pins -quiet $name] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        incr count
      }
    }
  }
  return $count
}
