# The top's share of the partition's port budgets, bounded in the top's layout
#
# Flat timing measures each budget from the copy's own mean clock arrival,
# halfway between early and late, with no credit for a clock path that the
# launch shares, and the rule of "Port budgets and constraints" wants the
# margin of a maximum at 30 to 60 ps and of a minimum at 15 to 40 ps. The
# bound counts from the same instant: the midpoint of the early and late
# arrival at the copy's clock pin, read in this session once the tree is
# built, plus the partition's mean insertion from that pin. Its checks are
# against the ideal clock, so that no common-path credit enters them.

source constraints/ted_partition_budgets.sdc

# A maximum is held at the rule's 30 ps, and 1 ps more for the difference
# between this layout's timing and flat timing at the pins (0.3 ps on the
# worst bin_data pin of run r54).
set budget_margin(max) 31.0
# A hold repair adds its margin to a minimum's bound, so the bound lies 18 ps
# inside the budget less the repair's hold margin (10 ps in routing, 15 ps in
# the ECO, flow/ted_top/eco.tcl): a repaired pin lands 18 ps inside its
# budget, 3 ps within the rule's 15 ps for the difference to flat timing
# (1.6 ps earlier in flat timing on the worst ring_in_* pin of run r54), and
# well below the rule's 40 ps. Pins that need no repair stay where they are.
set budget_min_inside 18.0

# The budgets of pins fed straight from the top's input ports (the bins and
# scan_en) count from the port's input delay, which this layout counts from
# the top's register nearest the top's mean clock arrival and flat timing
# from the one nearest the mean over both levels. The two differ by up to
# 9.5 ps at FF (bin_start of copy 2, run r65), so these rows keep 9 ps more
# inside their budgets, at both ends.
set budget_reference_allowance 9.0
proc budget_from_port {ports} {
  expr {[string match bin_* [lindex $ports 0]] || [lindex $ports 0] eq "scan_en"}
}

# Setup and hold uncertainty, as the top's constraints set them
set budget_uncertainty(max) 20.0
set budget_uncertainty(min) 8.0

# The copies' clock arrivals are read with the parasitics of the moment, and
# the stages read their constraints before they estimate any, so the bound is
# read again ahead of every timing repair of the stage.
if {[info commands budget_bound_repair_timing] eq ""} {
  rename repair_timing budget_bound_repair_timing
  proc repair_timing {args} {
    # A repair's setup margin comes off the maxima, which stay where the rule
    # wants them: the ECO's 20 ps margin would otherwise speed the top's
    # share past the rule's 60 ps (runs r55 and r56)
    set ::budget_repair_setup_margin 0.0
    set at [lsearch -exact $args -setup_margin]
    if {$at >= 0} {
      set ::budget_repair_setup_margin [lindex $args $at+1]
    }
    set ::budget_repair_hold_margin 10.0
    set at [lsearch -exact $args -hold_margin]
    if {$at >= 0} {
      set ::budget_repair_hold_margin [lindex $args $at+1]
    }
    uplevel #0 [list source $::env(BUDGET_BOUND)]
    budget_bound_repair_timing {*}$args
  }
}

if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  puts "budget bound: none before the tree is built"
  return
}
foreach file $::env(PARTITION_CLOCK_FILES) {
  source $file
}

# scan_en: the shift budget's minimum (80 ps) is held inside its window from
# above as well as below. The partitions take scan_en from a repeater chain
# of their own (flow/ted_top/clock.tcl) that reaches each copy at SS no later
# than 360 ps after the copy's mean; the hold repair pads any copy that it
# reaches too early, and the rule reads the copy that it reaches first. The
# hold buffers' FF delay is about 0.38 of their SS delay, so 300 ps stopped
# the repair 8 ps short of the minimum on copy 0 (run r61). The repairs alone could not bring r54's chain
# of twelve buffers to this bound: the tree stage's repair then sized every
# cell for slack, which took the SLVT share to 37% (runs r57 to r59), and
# held to routing alone, routing's repair buffered 3,476 nets, past what the
# router could route (run r59). The bound ends at the pins: the timing view's own
# checks of scan_en, which count the partition's inner scan_en tree, leave the
# layout's timing (sign-off times them), and an output delay of zero makes
# each pin an end of its own.
set budget_scan_en_max 360.0
set scan_en_pins [get_pins -quiet u_partition_*/scan_en]
if {[llength $scan_en_pins] != 6} {
  error "budget bound: expected six partition scan_en pins, found [llength $scan_en_pins]"
}
set_disable_timing -from core_clk -to scan_en [get_cells * -filter "ref_name == ted_partition"]
set_output_delay -clock core_clk -max 0 $scan_en_pins

# Midpoint of the early and late arrival of the clock's rising edge at a pin,
# at one corner, from the clock's ideal edge
proc budget_pin_midpoint {pin clock corner} {
  set scenes [lmap scene [sta::scenes] { $scene name }]
  if {$corner ni $scenes} {
    error "budget bound: corner $corner not loaded (corners: $scenes)"
  }
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]
      || ![string is double -strict $early] || ![string is double -strict $late]} {
    error "budget bound: no rising $clock arrival at [get_full_name $pin] ($corner)"
  }
  set rise [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
  return [expr {($early + $late) / 2.0 - $rise}]
}

# Half the spread between the early and late arrival at a pin, at one corner
proc budget_pin_half_spread {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
    error "budget bound: no rising $clock arrival at [get_full_name $pin] ($corner)"
  }
  return [expr {($late - $early) / 2.0}]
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

if {![info exists ::budget_repair_setup_margin]} {
  set ::budget_repair_setup_margin 0.0
}
if {![info exists ::budget_repair_hold_margin]} {
  set ::budget_repair_hold_margin 10.0
}
set budget_margin(max) [expr {$budget_margin(max) - $::budget_repair_setup_margin}]
set budget_margin(min) [expr {$budget_min_inside - $::budget_repair_hold_margin}]
set budget_scan_en_max [expr {$budget_scan_en_max + $::budget_repair_setup_margin}]

set budget_pins 0
set budget_copies {}
foreach partition [lsort [lmap cell [get_cells * -filter "ref_name == ted_partition"] { get_full_name $cell }]] {
  # Each copy's mean arrival as flat timing counts it, at SS for the maxima
  # and at FF for the minima
  foreach clock {core_clk ring_clk} {
    foreach corner {ss ff} {
      set mean($clock,$corner) [expr {[budget_pin_midpoint [get_pins $partition/$clock] $clock $corner]
                                      + $::partition_clock_mean($clock,$corner)}]
    }
    set spread($clock) [budget_pin_half_spread [get_pins $partition/$clock] $clock ss]
    lappend budget_copies [format "%s %s %.1f/%.1f" $partition $clock $mean($clock,ss) $mean($clock,ff)]
  }
  set_max_delay [expr {$mean(core_clk,ss) + $budget_scan_en_max}] -ignore_clock_latency \
    -from [get_ports scan_en] -to [get_pins $partition/scan_en]
  foreach row [budget_bound_rows] {
    lassign $row ports clock direction low high checks
    set pins [get_pins [lmap port $ports { string cat $partition/ $port }]]
    set period [get_property [get_clocks $clock] period]
    foreach check $checks {
      set margin $budget_margin($check)
      if {[budget_from_port $ports]} {
        set margin [expr {$margin + $budget_reference_allowance}]
      }
      set uncertainty $budget_uncertainty($check)
      if {$direction eq "input" && $check eq "max"} {
        # Arrival at the pin no later than the mean plus the budget less the margin
        set delay [expr {$period - $uncertainty - ($mean($clock,ss) + $high - $margin)}]
        set_output_delay -clock $clock -max $delay $pins
      } elseif {$direction eq "input"} {
        # Arrival at the pin no earlier than the mean plus the budget and the margin
        set delay [expr {$uncertainty - ($mean($clock,ff) + $low + $margin)}]
        if {$::env(STAGE) ne "route"} {
          # Before routing: a hold check at the pin that any arrival meets
          set delay $period
        }
        set_output_delay -clock $clock -min $delay $pins
      } elseif {$check eq "max"} {
        # The top's paths from the pin met with the output valid this late.
        # Counted from the late arrival at the copy's clock pin less half the
        # spread, so that the launch follows each corner's clock (against the
        # ideal clock the FF check would launch at SS's time, run r57).
        set delay [expr {$::partition_clock_mean($clock,ss) - $spread($clock) + $period - $uncertainty - $high + $margin}]
        set_input_delay -clock $clock -reference_pin [get_pins $partition/$clock] -max $delay $pins
      }
    }
    incr budget_pins [llength $pins]
  }
}
puts "budget bound: from each copy's mean arrival (SS/FF, ps): [join $budget_copies {; }]"
puts "budget bound: $budget_pins partition pins, maxima at $budget_margin(max) ps (a repair's setup margin of\
  $::budget_repair_setup_margin ps taken off) and minima at $budget_margin(min) ps\
  inside the budgets, scan_en within $budget_scan_en_max ps of the mean at SS"
