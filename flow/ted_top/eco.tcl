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
repair_timing -setup -setup_margin 20 {*}$::route_repair_options

# The hold repair's margin here is 12 ps (10 ps in routing), since flat timing
# reads the top's worst hold (scan stitches between units) within 0.2 ps of
# this layout's figure and the target is 10.3 ps.
repair_timing -hold -hold_margin 12 {*}$::hold_repair_options
detailed_placement
global_route -end_incremental
if {[layout_signature] ne $eco_before} {
  detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 0
}

filler_placement $fill_cells
