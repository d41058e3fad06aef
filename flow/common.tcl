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

# The slow corner alone, or the slow and the fast corner where the fast
# libraries are given, so that hold is repaired at both. A timing view is
# written with one corner loaded, since several mix their clock-to-output.
proc read_libraries {} {
  if {![info exists ::env(FAST_LIB_FILES)] || $::env(FAST_LIB_FILES) eq ""} {
    set ::corners {}
    foreach lib [concat $::env(LIB_FILES) $::env(BLOCK_LIBS)] {
      read_liberty $lib
    }
    return
  }
  set ::corners {ss ff}
  define_corners {*}$::corners
  foreach lib [concat $::env(LIB_FILES) $::env(BLOCK_LIBS)] {
    read_liberty -corner ss $lib
  }
  foreach lib [concat $::env(FAST_LIB_FILES) $::env(BLOCK_FAST_LIBS)] {
    read_liberty -corner ff $lib
  }
}

# Extracted parasitics, the same for every corner since the kit has one set of rules
proc read_parasitics {spef} {
  if {[llength $::corners] == 0} {
    read_spef $spef
    return
  }
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}

# A level's layout-only bounds follow its constraints (BUDGET_BOUND)
proc read_constraints {sdc} {
  read_sdc $sdc
  if {[info exists ::env(BUDGET_BOUND)] && $::env(BUDGET_BOUND) ne ""} {
    uplevel #0 [list source $::env(BUDGET_BOUND)]
  }
  source $::platform_dir/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
}

# A stage starts from the database of the one before
proc load_stage {stage} {
  read_libraries
  read_db $::build_dir/$stage.odb
  read_constraints $::env(SDC_FILE)
}

# Cells added since the floorplan get their supply pins joined to the grid
proc save_stage {stage} {
  global_connect
  write_db $::build_dir/$stage.odb
  write_def $::build_dir/$stage.def
}

# Input ports that still reach logic directly after buffer_ports and repair
# get a buffer of their own beside the pin, since sign-off wants a buffer at
# every port that switches. Clock ports keep their trees. Later repairs
# would take the buffer out again, so it is not to be touched.
proc buffer_bare_inputs {master} {
  set block [ord::get_db_block]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} {
      continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 0} {
      continue
    }
    set first [[lindex $loads 0] getInst]
    if {[llength $loads] == 1 && ([string match BUF* [[$first getMaster] getName]] || [[$first getMaster] isBlock])} {
      continue
    }
    set name [$bterm getName]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] input_$name]
    set buffered [odb::dbNet_create $block ${name}_buffered]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    set box [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    puts "ports: $name drove [llength $loads] cells directly, now through input_$name"
  }
}

# Every instance with its master and place, to tell whether a step changed the layout
proc layout_signature {} {
  set entries {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend entries "[$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
  }
  return [lsort $entries]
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
    } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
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
  if {[llength $::corners] == 0} {
    puts $figures "setup_wns_ps [format %.1f [worst_slack -max]]"
    puts $figures "setup_tns_ps [format %.1f [total_negative_slack -max]]"
    puts $figures "hold_wns_ps [format %.1f [worst_slack -min]]"
  }
  foreach corner $::corners {
    puts $figures "setup_wns_${corner}_ps [format %.1f [worst_slack -corner $corner -max]]"
    puts $figures "setup_tns_${corner}_ps [format %.1f [total_negative_slack -corner $corner -max]]"
    puts $figures "hold_wns_${corner}_ps [format %.1f [worst_slack -corner $corner -min]]"
    puts $figures "hold_tns_${corner}_ps [format %.1f [total_negative_slack -corner $corner -min]]"
  }
  close $figures

  report_checks -path_delay max -group_path_count 30 -format end > $::report_dir/${stage}_setup_ends.rpt
  report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $::report_dir/${stage}_setup_paths.rpt
  report_checks -path_delay min -group_path_count 10 -digits 1 > $::report_dir/${stage}_hold_paths.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::report_dir/${stage}_electrical.rpt
  report_cell_usage > $::report_dir/${stage}_cells.rpt
}

# Skew and insertion delay of the built trees, a report for each corner,
# since the extremes over both corners mix the fast and the slow tree
proc report_clocks {stage} {
  set corners [expr {[llength $::corners] ? $::corners : {{}}}]
  foreach corner $corners {
    set suffix [expr {$corner eq "" ? "" : "_$corner"}]
    set option [expr {$corner eq "" ? {} : [list -corner $corner]}]
    report_clock_skew {*}$option > $::report_dir/${stage}_skew$suffix.rpt
    report_clock_latency -include_internal_latency {*}$option > $::report_dir/${stage}_latency$suffix.rpt
  }
}
