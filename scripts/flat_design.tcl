# The top with its six partitions linked flat, each copy with the partition's parasitics

sta::suppress_msg_id 1212
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design ted_top

read_spef $::env(TOP_SPEF)
set partitions [lsort -dictionary [lmap cell [get_cells -filter "ref_name == ted_partition" u_partition_*] {get_full_name $cell}]]
if {[llength $partitions] != 6} {
  error "expected six partitions, found [llength $partitions]"
}
foreach partition $partitions {
  read_spef -path $partition $::env(PARTITION_SPEF)
}

source scripts/unannotated_drivers.tcl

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

# Worst slack of each pair of levels: paths through each partition's
# outputs, and paths from the top's registers and inputs through the
# partitions' inputs
proc level_groups {check} {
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
  foreach partition $::partitions {
    lappend partition_inputs {*}[get_pins -of_objects [get_cells $partition] -filter "direction == input"]
  }

  set groups [dict create]
  foreach partition $::partitions {
    set outputs [get_pins -of_objects [get_cells $partition] -filter "direction == output"]
    set groups [worst_by_group $groups $check [list -through $outputs]]
  }
  return [worst_by_group $groups $check [list -from $top_starts -through $partition_inputs]]
}
