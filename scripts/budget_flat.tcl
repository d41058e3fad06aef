# Partition ports in flat timing against the mean clock arrival of their own copy, one mode and corner a session

source scripts/flat_design.tcl
set unannotated [unannotated_drivers]

# The top's mode constraints, with the trees built, as in the flat timing check
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_32x46]

# Setup at the slow corner, hold at the fast one
set check $::env(CHECK)
if {$check ni {max min}} {
  error "CHECK must be max or min, not $check"
}
set out [open $::env(OUT_FILE) w]
puts $out [join [list unannotated $unannotated] \t]

# Clock uncertainty as the timer applies it, read from one path captured by each clock
foreach clock [all_clocks] {
  set name [get_name $clock]
  with_output_to_variable text [list report_checks -path_delay $check -from $clock -to $clock -format full -digits 6]
  if {![regexp {\n\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty} $text -> uncertainty]} {
    error "no path captured by $name shows its clock uncertainty"
  }
  puts $out [join [list clock $name [format %.3f [sta::time_sta_ui [$clock period]]] [expr {abs($uncertainty)}]] \t]
}

# Early and late arrival of the rising edge at a pin, from the clock's rising edge
proc clock_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {[regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
    set rise [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
    return [list [expr {$early - $rise}] [expr {$late - $rise}]]
  }
  return {}
}

# Mean arrival at each copy's registers, counted as the budgets count it:
# rising-edge registers, midway between early and late, with macros and
# clock gates left out
foreach clock {core_clk ring_clk} {
  foreach partition $partitions {
    set sum($partition) 0.0
    set count($partition) 0
  }
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {![regexp {^(u_partition_[0-9]+)/} [get_full_name $pin] -> partition] || [lsearch -exact $partitions $partition] < 0} {
      continue
    }
    if {[get_property $cell is_macro]} {
      continue
    }
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set gate 1
      }
    }
    if {$gate} {
      continue
    }
    set times [clock_arrival $pin $clock]
    if {$times eq ""} {
      continue
    }
    lassign $times early late
    set sum($partition) [expr {$sum($partition) + ($early + $late) / 2.0}]
    incr count($partition)
  }
  foreach partition $partitions {
    if {$count($partition) == 0} {
      puts $out [join [list mean $partition $clock 0 none] \t]
    } else {
      puts $out [join [list mean $partition $clock $count($partition) [format %.3f [expr {$sum($partition) / $count($partition)}]]] \t]
    }
    set pin [get_pins -quiet -of_objects [get_nets $partition/$clock] -filter "is_hierarchical == 0 && direction == input"]
    foreach leaf $pin {
      set times [clock_arrival $leaf $clock]
      if {$times ne ""} {
        puts $out [join [list clock_pin $partition $clock [get_full_name $leaf] {*}[lmap time $times {format %.3f $time}]] \t]
      }
    }
  }
}

# The numbers of the report_arrival, report_required or report_slack lines,
# per launching clock edge: {{clock edge} {{rise_min rise_max fall_min fall_max} ...}}
proc tag_values {command pin} {
  with_output_to_variable text [list $command -digits 6 $pin]
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock edge rise_min rise_max fall_min fall_max]} {
      dict lappend found "$clock $edge" [list $rise_min $rise_max $fall_min $fall_max]
    }
  }
  return $found
}

proc timed {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

# Every data pin of every copy. An input is read at the leaf pins that it
# drives inside the copy, an output at the leaf pin that drives it there.
# Each line gives, per launching clock, the worst arrival (input) or
# required time (output) of the check over the tags whose slack is finite,
# and that slack; a pin with no such tag has no timed path.
set side [expr {$check eq "max" ? 1 : 0}]
foreach partition $partitions {
  foreach pin [get_pins -of_objects [get_cells $partition]] {
    set name [string range [get_full_name $pin] [string length $partition/] end]
    if {[regexp {^(core_clk|ring_clk)$} $name]} {
      continue
    }
    set direction [get_property $pin direction]
    set inner [get_nets -quiet $partition/$name]
    if {$inner eq ""} {
      puts $out [join [list pin $partition $name $direction none - - -] \t]
      continue
    }
    if {$direction eq "input"} {
      set leaves [get_pins -quiet -of_objects $inner -filter "is_hierarchical == 0 && direction == input"]
      set command report_arrival
    } else {
      set leaves [get_pins -quiet -of_objects $inner -filter "is_hierarchical == 0 && direction == output"]
      set command report_required
    }
    set written 0
    set values {}
    set slacks {}
    foreach leaf $leaves {
      set times [tag_values $command $leaf]
      set margins [tag_values report_slack $leaf]
      dict for {tag rows} $times {
        if {![dict exists $margins $tag]} {
          continue
        }
        set clock [lindex $tag 0]
        foreach row $rows slack_row [dict get $margins $tag] {
          foreach edge {0 2} {
            set time [lindex $row [expr {$edge + $side}]]
            set slack [lindex $slack_row [expr {$edge + $side}]]
            if {![timed $time] || ![timed $slack]} {
              continue
            }
            # The worst for the check: the latest arrival or earliest setup
            # requirement for max, the earliest arrival or latest hold
            # requirement for min
            set worse [expr {($direction eq "input") == ($check eq "max")}]
            if {![dict exists $values $clock]} {
              dict set values $clock $time
              dict set slacks $clock $slack
            } else {
              set old [dict get $values $clock]
              if {$worse ? $time > $old : $time < $old} {
                dict set values $clock $time
              }
              if {$slack < [dict get $slacks $clock]} {
                dict set slacks $clock $slack
              }
            }
          }
        }
      }
    }
    dict for {clock time} $values {
      puts $out [join [list pin $partition $name $direction $clock [format %.3f $time] [format %.3f [dict get $slacks $clock]] [llength $leaves]] \t]
      incr written
    }
    if {!$written} {
      puts $out [join [list pin $partition $name $direction none - - [llength $leaves]] \t]
    }
  }
}

# Worst slack of each pair of levels, grouped as in the flat timing check
if {[info exists ::env(GROUPS)] && $::env(GROUPS)} {
  set groups [level_groups $check]
  dict for {group worst} $groups {
    lassign $group from to
    lassign $worst slack start finish
    puts $out [join [list group $from $to [format %.3f $slack] $start $finish] \t]
  }
}

puts $out done
close $out
