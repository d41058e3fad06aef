# Flat timing of the top with its six partitions, one mode and corner a session

sta::suppress_msg_id 1212
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design ted_top

read_spef $::env(TOP_SPEF)
set partitions {}
foreach cell [get_cells u_partition_*] {
  if {[[$cell cell] name] eq "ted_partition"} {
    lappend partitions [get_full_name $cell]
  }
}
set partitions [lsort -dictionary $partitions]
if {[llength $partitions] != 6} {
  error "expected six partitions, found [llength $partitions]"
}
foreach partition $partitions {
  read_spef -path $partition $::env(PARTITION_SPEF)
}

# Drivers without parasitics that have loads, which would be timed as ideal wires
with_output_to_variable text [list report_parasitic_annotation -report_unannotated]
set unannotated 0
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  foreach pin [get_pins $name] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      incr unannotated
    }
  }
}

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

proc level_of {name} {
  if {[regexp {^(u_partition_[0-9]+)/} $name -> partition]} {
    return $partition
  }
  return top
}

# Worst path of each endpoint that the given points reach, kept in the
# dictionary "worst" per pair of levels
proc worst_by_group {worst check arguments} {
  set ends [sta::find_timing_paths -path_delay $check -group_path_count 1000000 -endpoint_path_count 1 {*}$arguments]
  foreach end $ends {
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    set group "[level_of $start] [level_of $finish]"
    if {![dict exists $worst $group] || $slack < [lindex [dict get $worst $group] 0]} {
      dict set worst $group [list $slack $start $finish]
    }
  }
  return $worst
}

# Top registers and input ports, the starting points of top-to-partition paths
set top_starts {}
foreach register [all_registers -cells] {
  if {[level_of [get_full_name $register]] eq "top"} {
    lappend top_starts $register
  }
}
set clock_ports [get_ports {core_clk ring_clk}]
foreach port [all_inputs] {
  if {[lsearch -exact $clock_ports $port] < 0} {
    lappend top_starts $port
  }
}

set partition_inputs {}
foreach partition $partitions {
  lappend partition_inputs {*}[get_pins -of_objects [get_cells $partition] -filter "direction == input"]
}

foreach check {max min} {
  set groups [dict create]
  foreach partition $partitions {
    set outputs [get_pins -of_objects [get_cells $partition] -filter "direction == output"]
    set groups [worst_by_group $groups $check [list -through $outputs]]
  }
  set groups [worst_by_group $groups $check [list -from $top_starts -through $partition_inputs]]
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
