# Steps shared by the layout stages

set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
set platform_dir $::env(PLATFORM_DIR)

# Settings of the layout tool's own, kept with the tools, for one level and stage
proc hook {name} {
  set file $::env(HOOK_DIR)/$::design/$name.tcl
  if {[file exists $file]} {
    source $file
  }
}

proc read_libraries {} {
  foreach lib [concat $::env(LIB_FILES) $::env(BLOCK_LIBS)] {
    read_liberty $lib
  }
}

proc read_constraints {sdc} {
  read_sdc $sdc
  source $::platform_dir/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
}

# A stage starts from the database of the one before
proc load_stage {stage} {
  read_libraries
  read_db $::build_dir/$stage.odb
  read_constraints $::env(SDC_FILE)
}

proc save_stage {stage} {
  write_db $::build_dir/$stage.odb
  write_def $::build_dir/$stage.def
}

# Block terminals whose names match any of the patterns, in name order
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

proc instances_of {master_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -dictionary -command compare_inst_names $found]
}

proc compare_inst_names {a b} {
  return [string compare -nocase [$a getName] [$b getName]]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Figures of a stage, one "name value" line each, for the run records
proc report_stage {stage} {
  set block [ord::get_db_block]
  set std_area 0.0
  set macro_area 0.0
  set std_cells 0
  set slvt_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![string match TAPCELL* [$master getName]]} {
      set std_area [expr {$std_area + $area}]
      incr std_cells
      if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt_cells
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set die [$block getDieArea]

  set figures [open $::report_dir/${stage}_figures.txt w]
  puts $figures "die_um [format %.3f [microns [$die dx]]] [format %.3f [microns [$die dy]]]"
  puts $figures "std_cells $std_cells"
  puts $figures "std_area_um2 [format %.1f $std_area]"
  puts $figures "slvt_cells_pct [format %.1f [expr {100.0 * $slvt_cells / $std_cells}]]"
  puts $figures "macro_area_um2 [format %.1f $macro_area]"
  puts $figures "utilization_pct [format %.1f [expr {100.0 * ($std_area + $macro_area) / $core_area}]]"
  puts $figures "setup_wns_ps [format %.1f [worst_slack -max]]"
  puts $figures "setup_tns_ps [format %.1f [total_negative_slack -max]]"
  puts $figures "hold_wns_ps [format %.1f [worst_slack -min]]"
  close $figures

  report_checks -path_delay max -group_path_count 30 -format end > $::report_dir/${stage}_setup_ends.rpt
  report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $::report_dir/${stage}_setup_paths.rpt
  report_checks -path_delay min -group_path_count 10 -digits 1 > $::report_dir/${stage}_hold_paths.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::report_dir/${stage}_electrical.rpt
  report_cell_usage > $::report_dir/${stage}_cells.rpt
}
