# Top ECO on the routed database, with extracted parasitics
# Repairs the setup and hold misses that extraction still shows. Cells that it
# adds, sizes or moves are placed legally and their nets routed again.

remove_fillers
set eco_before [layout_signature]
global_route -start_incremental
# Ends within 20 ps of a miss on the extracted layout are repaired too, since
# extraction moves the combiner, determinant and phase paths by a few ps.
# The repair takes routing's options (the tool's hook): where it sized every
# cell together it inserted 1,850 buffers and took the SLVT share past 35%
# (run r60).
repair_timing -setup -setup_margin 20 {*}$::route_repair_options

# The repair sizes the logic of a path but leaves its registers alone. On the
# paths still within 20 ps of a miss at SS, such as the combiner's pair sums,
# whose logic is SLVT already, the registers at both ends take their SLVT
# flavour (same footprint and pins, so no wire changes): that takes about
# 4 ps off the capture's setup time and a few off the launch's clock-to-output.
proc eco_register {name} {
  set inst [[ord::get_db_block] findInst $name]
  expr {$inst ne "NULL" && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]}
}
proc eco_registers_to_slvt {margin count} {
  with_output_to_variable text [list report_checks -path_delay max -corner ss -group_path_count $count \
    -endpoint_path_count 1 -digits 3]
  set block [ord::get_db_block]
  set names {}
  set start ""
  set end ""
  foreach line [split $text \n] {
    if {[regexp {^Startpoint: (\S+)} $line -> start]} {
      continue
    }
    if {[regexp {^Endpoint: (\S+)} $line -> end]} {
      continue
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} {
      # The top's registers at either end: the combiner's corr_data_q,
      # which capture the partitions' correlations, gain the same setup time
      # against the bound of their budget
      if {$slack < $margin} {
        foreach name [list $start $end] {
          if {[eco_register $name]} {
            lappend names $name
          }
        }
      }
      set start ""
      set end ""
    }
  }
  set swapped 0
  foreach name [lsort -unique $names] {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![regexp {^((SDF|DFF)\w*)_ASAP7_75t_(L|R)$} $master -> base]} {
      continue
    }
    set faster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    if {$faster eq "NULL"} {
      continue
    }
    $inst swapMaster $faster
    incr swapped
  }
  puts "eco: [llength [lsort -unique $names]] registers on paths within $margin ps at SS, $swapped swapped to SLVT"
}
eco_registers_to_slvt 20 3000

# The bin data and the core reset need no speed at the top (over 100 and
# 300 ps of slack in flat timing), and the rule of "Port budgets and
# constraints" wants their latest arrival within 60 ps of the budget, which
# SLVT buffers in front of the partitions' pins undercut (bin_data 313.7 ps
# against 380, run r57; core_rst_n 248.8 ps against 310, run r62). The
# buffers between the pins and their port or register take their RVT
# flavour. The coefficients and bin_valid and bin_start, whose paths are
# longer, keep theirs: in RVT they came 12.9 and 20.4 ps inside their budgets
# (runs r63 and r58).
proc eco_buffers_to_rvt {patterns} {
  set swapped 0
  set seen {}
  foreach partition [instances_of ted_partition] {
    foreach pin [$partition getITerms] {
      set name [[$pin getMTerm] getName]
      set wanted 0
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set wanted 1
        }
      }
      if {!$wanted} {
        continue
      }
      set net [$pin getNet]
      while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
          if {[$iterm getIoType] eq "OUTPUT"} {
            set driver [$iterm getInst]
          }
        }
        if {$driver eq "NULL" || [dict exists $seen [$driver getName]]} {
          break
        }
        dict set seen [$driver getName] 1
        if {![regexp {^(BUF\w*)_ASAP7_75t_(L|SL|R)$} [[$driver getMaster] getName] -> base vt]} {
          break
        }
        # Port buffers are held as they are (flow/common.tcl)
        if {$vt ne "R" && ![$driver isDoNotTouch]} {
          set slower [[ord::get_db] findMaster ${base}_ASAP7_75t_R]
          if {$slower ne "NULL"} {
            $driver swapMaster $slower
            incr swapped
          }
        }
        set net [[$driver findITerm A] getNet]
      }
    }
  }
  puts "eco: $swapped buffers in front of the partitions' [join $patterns {, }] pins swapped to RVT"
}
eco_buffers_to_rvt {bin_data* core_rst_n}

# Useful skew on the adder side. The combiner's pair sums are carry chains of
# about 27 SLVT cells from corr_data_q, whose leaf of the tree runs about
# 33 ps after the pair sums' own (run r64: +3.0 ps at sign-off, -3.2 ps in
# flat timing). corr_data_q stays as it is, since it holds the correlations'
# budget; a capture register between two of the top's registers that misses
# the margin, while the paths it launches keep over 40 ps and its data input
# over 20 ps of hold, takes its clock through one more buffer beside it,
# about 15 ps later at SS. Registers that drive output ports keep theirs.
# The hold repair below then pads the scan inputs.
proc eco_slack_of {command} {
  with_output_to_variable text $command
  if {[regexp {\n\S+\s+\(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $text -> slack]} {
    return $slack
  }
  return ""
}
proc eco_capture_skew {margin count master} {
  with_output_to_variable text [list report_checks -path_delay max -corner ss -group_path_count $count \
    -endpoint_path_count 1 -digits 3]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set start ""
  set delayed {}
  foreach line [split $text \n] {
    regexp {^Startpoint: (\S+)} $line -> start
    regexp {^Endpoint: (\S+)} $line -> end
    if {![regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} {
      continue
    }
    if {$slack >= $margin || ![eco_register $start] || ![eco_register $end] || $end in $delayed} {
      continue
    }
    # Port registers keep the tree's clock, which holds them inside the
    # ports' window
    if {[eco_slack_of [list report_checks -path_delay max -corner ss -from [get_cells $end] -to [all_outputs] \
        -format end]] ne ""} {
      continue
    }
    set launched [eco_slack_of [list report_checks -path_delay max -corner ss -from [get_cells $end] -format end]]
    set held [eco_slack_of [list report_checks -path_delay min -corner ff -to [get_pins $end/D] -format end]]
    if {$launched eq "" || $held eq "" || $launched < 40 || $held < 20} {
      puts "eco: $end keeps its clock (setup $slack, launched paths $launched, hold at D $held ps)"
      continue
    }
    set inst [$block findInst $end]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $master -load_pins [get_pins $end/CLK] -location [list [expr {double($x) / $dbu}] \
      [expr {double($y) / $dbu}]] -buffer_name skew_[llength $delayed] -net_name skew_net_[llength $delayed]
    lappend delayed $end
    puts "eco: $end clocked through $master (setup $slack, launched paths $launched, hold at D $held ps)"
  }
  puts "eco: [llength $delayed] capture registers clocked later"
}
eco_capture_skew 12 400 BUFx4f_ASAP7_75t_SL
repair_timing -setup -setup_margin 20 {*}$::route_repair_options

# The hold repair's margin here is 15 ps (10 ps in routing): the top's worst
# hold paths are scan stitches between the loop filter and the ring node,
# which flat timing and sign-off read 2 to 3 ps below this layout's figure
# (12 ps asked, 10.1 ps in flat timing and 9.6 ps at sign-off, run r64),
# against a target of 10.3 ps in flat timing. The budget bound keeps the
# partitions' minima where they were (flow/ted_top/budget_bound.tcl).
repair_timing -hold -hold_margin 15 {*}$::hold_repair_options
detailed_placement
global_route -end_incremental
if {[layout_signature] ne $eco_before} {
  detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 0
}

filler_placement $fill_cells

# Pins of release 1.3
source flow/ted_top/pin_eco.tcl
