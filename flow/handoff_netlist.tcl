# Netlists of a routed level for hand-off: the logical one, and the physical
# one with supplies, taps, fill and decap

source flow/common.tcl

set out_dir $::env(HANDOFF_DIR)
read_db $build_dir/route.odb

# Taps, fill and decap have no signal pins
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
puts "handoff: cells without signal pins: [lsort $physical]"

write_verilog -remove_cells $physical $out_dir/$design.v
write_verilog -include_pwr_gnd $out_dir/${design}_physical.v
