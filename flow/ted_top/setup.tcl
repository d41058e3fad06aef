# Top settings

set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

set place_density 0.65

# Fill after routing, in each threshold voltage, since a gap takes the
# fill of its neighbours' implant
set fill_cells {}
foreach vt {L SL R} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# First stages of synchronizers, which no chain may end on
set sync_first_stage {\.first_stage}

# The platform gives M8 and M9 no resistance, which the grid analysis needs:
# the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Unit regions
# Each unit of the top is held to its region's boxes (regions.txt), with
# its cells found from the synthesized netlist (units.txt, written by
# scripts/top_units.py). The regions are drawn once, after the scan swap.
# They are inclusive: the repairs place their buffers outside every
# exclusive fence, and with the north strip all fences, buffers between
# north strip cells went down the channels.
proc draw_regions {} {
  set block [ord::get_db_block]
  if {[llength [$block getRegions]] > 0} {
    return
  }
  set dbu [$block getDbUnitsPerMicron]
  set regions [dict create]
  set region_of [dict create]
  set table [open flow/ted_top/regions.txt]
  while {[gets $table line] >= 0} {
    set words [regexp -inline -all {\S+} $line]
    switch -- [lindex $words 0] {
      region {
        lassign $words - name x0 y0 x1 y1
        if {![dict exists $regions $name]} {
          set region [odb::dbRegion_create $block $name]
          $region setRegionType INCLUSIVE
          dict set regions $name [odb::dbGroup_create $region $name]
        }
        odb::dbBox_create [$block findRegion $name] \
          [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
      }
      member {
        dict set region_of [lindex $words 1] [lindex $words 2]
      }
    }
  }
  close $table

  set members [dict create]
  set table [open $::build_dir/units.txt]
  while {[gets $table line] >= 0} {
    if {[string match "#*" $line]} {
      continue
    }
    lassign $line name unit
    if {![dict exists $region_of $unit]} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "unit cell $name is not in the netlist"
    }
    set region [dict get $region_of $unit]
    [dict get $regions $region] addInst $inst
    dict incr members $region
  }
  close $table
  dict for {region count} $members {
    puts "regions: $region holds $count cells"
  }
}
draw_regions

# Channels between partitions, {x0 y0 x1 y1} in database units
proc partition_channels {} {
  set boxes {}
  foreach partition [instances_of ted_partition] {
    set box [$partition getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set boxes [lsort -integer -index 0 $boxes]
  set channels {}
  foreach west [lrange $boxes 0 end-1] east [lrange $boxes 1 end] {
    lappend channels [list [lindex $west 2] [expr {max([lindex $west 1], [lindex $east 1])}] \
      [lindex $east 0] [expr {min([lindex $west 3], [lindex $east 3])}]]
  }
  return $channels
}

# Logic whose centre stands in a channel moves straight out to the strip beside it,
# since the channels hold only buffers, inverters, clock cells and hold
# buffers. Returns the number of cells moved.
proc clear_channels {} {
  set moved 0
  set channels [partition_channels]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$inst isFixed] || [$master isBlock] || [$master getType] ne "CORE"
        || [regexp {^(BUF|INV|HB|ICG|CKINV)} [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach channel $channels {
      lassign $channel x0 y0 x1 y1
      if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} {
        continue
      }
      if {2 * $y < $y0 + $y1} {
        set y [expr {$y0 - 2 * [$master getHeight]}]
      } else {
        set y [expr {$y1 + [$master getHeight]}]
      }
      $inst setLocation [$box xMin] $y
      incr moved
      break
    }
  }
  return $moved
}

# Every legalization of the top keeps the channel rule, and a cell that
# legalization itself pushes into a channel moves out again.
if {[info commands legalize_cells] eq ""} {
  rename detailed_placement legalize_cells
  proc detailed_placement {args} {
    for {set pass 0} {$pass < 5} {incr pass} {
      set moved [clear_channels]
      legalize_cells {*}$args
      puts "channels: $moved logic cells moved out before legalization $pass"
      if {$moved == 0} {
        break
      }
    }
  }
}
