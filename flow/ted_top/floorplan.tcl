# Top floorplan

set block [ord::get_db_block]
set partitions [instances_of ted_partition]
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]

# Outline
# Six partitions in a row above the south strip, 12 um channels and 14 um at
# each side; the north strip holds the combiner, phase and loop filter. Side
# margins and strips are whole sites and rows.
set channel 12.0
set side 14.04
set south_strip 8.1
set north_strip 20.25
set margin 1.08
set die_width [expr {6 * $partition_width + 5 * $channel + 2 * $side}]
set die_height [expr {$south_strip + $partition_height + $north_strip}]
puts "floorplan: partitions [format %.3f $partition_width] x [format %.3f $partition_height] um, die [format %.3f $die_width] x [format %.3f $die_height] um"
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Partitions, west to east, all R0
set partition_x {}
foreach partition $partitions {
  set x [expr {$side + [llength $partition_x] * ($partition_width + $channel)}]
  place_macro -macro_name [$partition getName] -location [list $x $south_strip] -orientation R0
  lappend partition_x $x
}

# Pins
# Chip integration holds the top's LEF, so every pin keeps release 1.1's
# layer and centre: core_clk at the south edge's centre, the narrow core
# buses beside it, each partition's bins under that partition, and the ring,
# scan, test and reset pins on the west edge.
set pin_table [open flow/ted_top/pins_release_1.1.txt]
while {[gets $pin_table line] >= 0} {
  if {[regexp {^\s*(#|name\s|$)} $line]} {
    continue
  }
  lassign $line name direction edge layer x y
  set pin_size [expr {$edge in {south north} ? {0.024 0.084} : {0.084 0.024}}]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $pin_size
}
close $pin_table
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    error "pin [$bterm getName] is not in release 1.1's pin table"
  }
}

# Taps
tapcell -distance 20 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1 -halo_width_y 1

# Power grid
# The strips and channels get rails and M5/M6 straps as in a partition. M7
# straps cross the whole die and meet the partitions' M6 pins; M8 and M9
# carry the supply from the bumps, and no signal uses them. The partitions
# draw their whole current through the top's M7, M8 and M9, whose sheet
# resistance sets the top's drop (run record r20): M8 and M9 are therefore
# as dense as their rules allow, straps of the largest width (2 um) at the
# wide-metal spacing (1 um, here 1.04), a strap of each rail every 6.08 um.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.728
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.04 -pitch 6.08 -offset 1.0
# Each rail's bumps are 50 um apart, VDD from x = 25 um and VSS from 50 um;
# two or three M9 straps of each rail lie under every 16 um pad.
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.04 -pitch 6.08 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts stand 45 nm apart at least, more than pdngen's default array gives
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name partition -macro -cells ted_partition -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen
