# The top's share of the partition's port budgets, bounded in the top's layout
#
# Sourced after the top's layout constraints. Each partition pin gets the
# budget of constraints/ted_partition_budgets.sdc (functional period) less the
# margin that the rule of "Port budgets and constraints" keeps for the top: a
# maximum keeps 30 ps and a minimum 15 ps. The top's ECO repairs setup with a
# 20 ps margin of its own, so a maximum's bound asks 15 ps beyond the budget
# and the ECO the rest. Every hold repair keeps 10 ps beyond its check, so a
# minimum's bound asks the rule's 15 ps and the repair adds 10, which covers
# the few ps by which flat timing reads these pins earlier than the layout
# does (up to 7 ps at ring_in_*, run r31).
#
# The maximums hold once the tree is built, for the repairs after it, and the
# minimums from the routing stage on, where the wires are known: hold
# repaired against the bound on placement's wire estimates came out 50 to
# 100 ps later than the bound once the wires were routed (run r26). After the
# tree and before routing a minimum is set but asks nothing, in place of the
# model's hold check. Placement and the tree builder see the partition's own
# timing model: the tree builder spends skew on data paths, and on a bound
# that counts from the copy's clock pin it took the clock pins of two copies
# 25 ps earlier than the windows of the clock-latency budgets allow, to give
# the correlation paths room (run r23).
#
# The bound counts, like the budget, from the mean clock arrival at the
# copy's own registers: the arrival at the copy's clock pin (its reference
# pin) plus the partition's own mean insertion from that pin, which the
# partition's routed timing views come with (one file a corner). An input pin
# gets an output delay and an output pin an input delay. The delay takes the
# place of the model's own check at the pin, which asks no more, since the
# partition meets its budgets at its sign-off. Flat timing of the routed
# levels (make budget-table) then measures the top's share.
#
# One delay serves both corners, and the partition's insertion is about 40 ps
# longer at SS than at FF. An input's maximum counts from the SS insertion and
# its minimum from the FF one, so that each is exact at the corner that binds
# it and looser at the other. An output's maximum, from the SS insertion, is
# 40 ps harder at FF, where the top's paths keep far more. An output's minimum
# from the FF insertion would ask the top's paths at SS to hold data that
# changes 40 ps before the partition can change it, and cost 4,000 hold
# buffers (run r23b); from the SS insertion it would not bound at FF. The
# correlation outputs' minimum is therefore left to the partition's own
# model, and flat timing measures it.
#
# Left out as well: the scan and scan_en maximums, which layout cuts or
# bounds to 2 ns and sign-off times at the shift period, and the outputs of
# the pairs between copies (ring_out_*, scan_out*), whose -100 ps the rule
# keeps as they are and whose inputs carry the bound. The minimums of the
# scan inputs and the shift enable are the shift rows, since hold does not
# follow the period and layout times the enable's hold from its pin as the
# shift mode does.

source constraints/ted_partition_budgets.sdc

set budget_margin(max) 15.0
set budget_margin(min) 15.0

# Minimums whose hold flat timing reads later than the top's layout does, so
# that the rule's 15 ps there would come out past its 40 ps: the ring
# chain's scan input, timed at sign-off in shift mode, came out 41.0 to 43.0
# ps past its budget with 15 ps asked (runs r32 to r38), so about 16 ps later
# than the layout reads it. Its bound asks 2 ps beyond the hold repair's 10.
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
