# Static IR drop of a routed level by the flow's own analysis, at the corner of the libraries given

source flow/common.tcl

read_libraries
read_db $build_dir/route.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_parasitics $build_dir/route.spef
source flow/$design/setup.tcl

set supply_volts $::env(SUPPLY_VOLTS)
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0

# Sources, one file a net: x, y, size in microns and volts
proc write_sources {net points size volts} {
  set file $::report_dir/power_sources_$net.csv
  set out [open $file w]
  foreach {x y} $points {
    puts $out [format "%.3f, %.3f, %.3f, %s" $x $y $size $volts]
  }
  close $out
  return $file
}
source flow/$design/power_sources.tcl

set report [open $report_dir/power_ir.txt w]
foreach net {VDD VSS} volts [list $supply_volts 0] {
  check_power_grid -net $net -error_file $report_dir/power_grid_$net.rpt
  analyze_power_grid -net $net -vsrc [write_sources $net [dict get $sources $net] $source_size $volts] \
    -voltage_file $report_dir/power_voltage_$net.csv
  set worst 0.0
  set readings [open $report_dir/power_voltage_$net.csv]
  gets $readings
  while {[gets $readings line] >= 0} {
    set voltage [lindex [split $line ,] end]
    set drop [expr {abs($voltage - $volts)}]
    if {$drop > $worst} {
      set worst $drop
    }
  }
  close $readings
  puts $report "$net worst_drop_mv [format %.2f [expr {1000 * $worst}]] worst_drop_pct [format %.3f [expr {100 * $worst / $supply_volts}]]"
}
close $report
