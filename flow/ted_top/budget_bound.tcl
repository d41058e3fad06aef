# The top's share of the partition's port budgets, bounded in the top's layout

source constraints/ted_partition_budgets.sdc

set budget_margin(max) 15.0
set budget_margin(min) 15.0

# The ring chain's scan input, whose hold flat timing reads about 16 ps
# later than the layout does
set budget_margin_min_of(scan_in\[8\]) 2.0

# Setup and hold uncertainty, as the top's constraints set them
set budget_uncertainty(max) 20.0
set budget_uncertainty(min) 8.0

if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  puts "budget bound: none before the tree is built"
  return
}
foreach file $::env(PARTITION_CLOCK_FILES) {
  source $file
}

# The rows that the top's layout bounds, and the checks of each
proc budget_bound_rows {} {
  set rows {}
  foreach row [partition_budget_rows func] {
    lassign $row ports clock modes direction low high
    if {[string match scan_* [lindex $ports 0]]} {
      continue
    }
    if {$direction eq "output" && $clock eq "ring_clk"} {
      continue
    }
    lappend rows [list $ports $clock $direction $low $high [expr {$direction eq "input" ? {max min} : {max}}]]
  }
  foreach row [partition_budget_rows shift] {
    lassign $row ports clock modes direction low high
    if {$direction eq "input" && [string match scan_* [lindex $ports 0]]} {
      lappend rows [list $ports $clock $direction $low $high {min}]
    }
  }
  return $rows
}

set budget_pins 0
foreach partition [lsort [lmap cell [get_cells * -filter "ref_name == ted_partition"] { get_full_name $cell }]] {
  foreach row [budget_bound_rows] {
    lassign $row ports clock direction low high checks
    set pins [get_pins [lmap port $ports { string cat $partition/ $port }]]
    foreach check $checks {
      set budget [expr {$check eq "max" ? $high : $low}]
      set period [get_property [get_clocks $clock] period]
      set corner [expr {$check eq "max" ? "ss" : "ff"}]
      set insertion $::partition_clock_mean($clock,$corner)
      set reference [list -clock $clock -reference_pin [get_pins $partition/$clock]]
      set margin $budget_margin($check)
      if {$check eq "min" && [info exists budget_margin_min_of($ports)]} {
        set margin $budget_margin_min_of($ports)
      }
      set uncertainty $budget_uncertainty($check)
      if {$direction eq "input" && $check eq "max"} {
        # Arrival at the pin no later than the mean plus the budget less the margin
        set delay [expr {$period - $uncertainty - $insertion - ($high - $margin)}]
        set_output_delay {*}$reference -max $delay $pins
      } elseif {$direction eq "input"} {
        # Arrival at the pin no earlier than the mean plus the budget and the margin
        set delay [expr {$uncertainty - $insertion - ($low + $margin)}]
        if {$::env(STAGE) ne "route"} {
          # Before routing: a hold check at the pin that any arrival meets
          set delay $period
        }
        set_output_delay {*}$reference -min $delay $pins
      } elseif {$check eq "max"} {
        # The top's paths from the pin met with the output valid this late
        set delay [expr {$period + $insertion - $uncertainty - $high + $margin}]
        set_input_delay {*}$reference -max $delay $pins
      }
    }
    incr budget_pins [llength $pins]
  }
}
puts "budget bound: from each copy's mean insertion, $budget_pins partition pins"
