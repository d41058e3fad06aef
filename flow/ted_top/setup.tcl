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
# Each unit of the top stands in its region's boxes (regions.txt), with its
# cells found from the synthesized netlist (units.txt, written by
# scripts/top_units.py). Global placement places each unit in its region.
# The regions then leave the database, since the repairs and the tree builder
# keep their buffers out of every region: with the north strip all regions,
# the buffers between its cells stood at the channels' mouths and their
# wires overflowed the centre channel. From then on every legalization first
# moves a unit cell that stands outside its region to the nearest place inside.
proc read_regions {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set boxes [dict create]
  set region_of [dict create]
  set table [open flow/ted_top/regions.txt]
  while {[gets $table line] >= 0} {
    set words [regexp -inline -all {\S+} $line]
    switch -- [lindex $words 0] {
      region {
        lassign $words - name x0 y0 x1 y1
        dict lappend boxes $name [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
      }
      member {
        dict set region_of [lindex $words 1] [lindex $words 2]
      }
    }
  }
  close $table
  set ::region_boxes $boxes
  set ::unit_cells [dict create]
  set table [open $::build_dir/units.txt]
  while {[gets $table line] >= 0} {
    if {[string match "#*" $line]} {
      continue
    }
    lassign $line name unit
    if {[dict exists $region_of $unit]} {
      dict set ::unit_cells $name [dict get $region_of $unit]
    }
  }
  close $table
}

proc draw_regions {} {
  set block [ord::get_db_block]
  set groups [dict create]
  dict for {name boxes} $::region_boxes {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
      odb::dbBox_create $region {*}$box
    }
    dict set groups $name [odb::dbGroup_create $region $name]
  }
  set members [dict create]
  dict for {name region} $::unit_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    [dict get $groups $region] addInst $inst
    dict incr members $region
  }
  dict for {region count} $members {
    puts "regions: $region holds $count cells"
  }
}

proc drop_regions {} {
  set block [ord::get_db_block]
  foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
}

# Unit cells outside their region move to the nearest place inside it.
# Returns the number of cells moved.
set region_margin_x [expr {4 * 54}]
proc hold_to_regions {{firm 0}} {
  set block [ord::get_db_block]
  set moved 0
  dict for {name region} $::unit_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    set width [$box dx]
    set height [$box dy]
    set best {}
    foreach area [dict get $::region_boxes $region] {
      lassign $area x0 y0 x1 y1
      if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
        set best {0}
        break
      }
      # A few sites and a row inside the edge, so that legalization keeps it inside
      set x [expr {min(max([$box xMin], $x0 + $::region_margin_x), $x1 - $width - $::region_margin_x)}]
      set y [expr {min(max([$box yMin], $y0 + $height), $y1 - 2 * $height)}]
      set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $x $y]
      }
    }
    if {[lindex $best 0] > 0} {
      if {$firm} {
        foreach area [dict get $::region_boxes $region] {
          if {[free_place $inst $area]} {
            break
          }
        }
      } else {
        $inst setLocation [lindex $best 1] [lindex $best 2]
      }
      incr moved
    }
  }
  return $moved
}

read_regions
if {[llength [[ord::get_db_block] getRegions]] == 0 && $::env(STAGE) eq "floorplan"} {
  draw_regions
}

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
proc clear_channels {{firm 0}} {
  set moved 0
  set channels [partition_channels]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$inst isFixed] || [$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}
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
      set core [[ord::get_db_block] getCoreArea]
      if {$firm} {
        set south [list [expr {$x0 - 40000}] [$core yMin] [expr {$x1 + 40000}] $y0]
        set north [list [expr {$x0 - 40000}] $y1 [expr {$x1 + 40000}] [$core yMax]]
        if {2 * $y < $y0 + $y1} {
          free_place $inst $south
        } else {
          free_place $inst $north
        }
      } elseif {2 * $y < $y0 + $y1} {
        $inst setLocation [$box xMin] [expr {$y0 - 3 * [$master getHeight]}]
      } else {
        $inst setLocation [$box xMin] [expr {$y1 + 2 * [$master getHeight]}]
      }
      incr moved
      break
    }
  }
  return $moved
}

# A free legal place for a cell inside an area {x0 y0 x1 y1}, nearest to
# where it stands, from the rows and the cells already placed; used for the
# few cells that legalization keeps pushing back across an edge.
proc free_place {inst area} {
  lassign $area x0 y0 x1 y1
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set width [$box dx]
  set spans [dict create]
  foreach other [$block getInsts] {
    if {$other eq $inst || ![$other isPlaced]} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMax] <= $x0 || [$other_box xMin] >= $x1 || [$other_box yMax] <= $y0 || [$other_box yMin] >= $y1} {
      continue
    }
    for {set y [$other_box yMin]} {$y < [$other_box yMax]} {incr y [$box dy]} {
      dict lappend spans $y [list [$other_box xMin] [$other_box xMax]]
    }
  }
  set best {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set y [$row_box yMin]
    if {$y < $y0 || [$row_box yMax] > $y1} {
      continue
    }
    set site [[$row getSite] getWidth]
    set origin [$row_box xMin]
    set start [expr {max($x0, $origin)}]
    set end [expr {min($x1, [$row_box xMax])}]
    set occupied [expr {[dict exists $spans $y] ? [lsort -integer -index 0 [dict get $spans $y]] : {}}]
    lappend occupied [list $end $end]
    foreach span $occupied {
      if {$start >= $end} {
        break
      }
      set gap_start [expr {$origin + (($start - $origin + $site - 1) / $site) * $site}]
      set gap_end [expr {min([lindex $span 0], $end) - $width}]
      if {$gap_end >= $gap_start} {
        set x [expr {min(max([$box xMin], $gap_start), $gap_end)}]
        set x [expr {$origin + (($x - $origin) / $site) * $site}]
        if {$x < $gap_start} {
          incr x $site
        }
        if {$x <= $gap_end} {
          set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $x $y [$row getOrient]]
          }
        }
      }
      set start [expr {max($start, [lindex $span 1])}]
    }
  }
  if {$best eq ""} {
    return 0
  }
  $inst setOrient [lindex $best 3]
  $inst setLocation [lindex $best 1] [lindex $best 2]
  $inst setPlacementStatus FIRM
  return 1
}

# Every legalization of the top holds the units to their regions and logic
# out of the channels. Legalization itself pushes a few cells back across an
# edge, so these move again, after the first round into a free place that
# is held while the rest is legalized. The first legalization, after global
# placement, takes the regions out of the database.
if {[info commands legalize_cells] eq ""} {
  rename detailed_placement legalize_cells
  proc detailed_placement {args} {
    drop_regions
    for {set round 0} {$round < 5} {incr round} {
      set firm [expr {$round >= 2}]
      set held [hold_to_regions $firm]
      set cleared [clear_channels $firm]
      puts "regions: $held unit cells moved into their regions and $cleared logic cells out of the channels, round $round"
      if {$held + $cleared == 0 && $round > 0} {
        break
      }
      legalize_cells {*}$args
      foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "FIRM"} {
          $inst setPlacementStatus PLACED
        }
      }
    }
  }
}
