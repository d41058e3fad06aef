# Flat timing of the top with its six partitions, one mode and corner a session

source scripts/flat_design.tcl
set unannotated [unannotated_drivers]

# Port budgets count from the mean arrival at the registers of the built trees
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The SRAM's Liberty is a single typical view, so its delays take 10% each
# way, as in the partition's own constraints.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_32x46]

set out [open $::env(OUT_FILE) w]
puts $out [join [list unannotated - - - $unannotated - -] \t]

foreach check {max min} {
  set groups [level_groups $check]
  dict for {group worst} $groups {
    lassign $group from to
    lassign $worst slack start finish
    puts $out [join [list group $check $from $to [format %.2f $slack] $start $finish] \t]
  }

  # Every path, within a level too
  set worst ""
  foreach end [sta::find_timing_paths -path_delay $check -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
  if {$worst eq ""} {
    error "no constrained path for $check"
  }
  lassign $worst slack start finish
  puts $out [join [list all $check all all [format %.2f $slack] $start $finish] \t]
}

# Clock arrival, early and late, of the rising edge at every register and
# SRAM clock pin, and at each partition's clock pins, read at the first cell
# behind them
proc write_arrivals {file kind pin} {
  with_output_to_variable text [list report_arrival $pin]
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
      set master [[[$pin instance] cell] name]
      puts $file [join [list $kind $clock [get_full_name $pin] $master $early $late] \t]
    }
  }
}

if {[info exists ::env(CLOCK_FILE)]} {
  set clocks [open $::env(CLOCK_FILE) w]
  foreach pin [all_registers -clock_pins] {
    write_arrivals $clocks register $pin
  }
  foreach pin [get_pins -hierarchical *u_regfile/*clk] {
    write_arrivals $clocks sram $pin
  }
  foreach partition $partitions {
    foreach port {core_clk ring_clk} {
      foreach pin [get_pins -of_objects [get_nets $partition/$port]] {
        if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
          write_arrivals $clocks partition_pin $pin
        }
      }
    }
  }
  close $clocks
}
close $out
