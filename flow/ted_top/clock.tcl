# Top clock trees
# The partitions' timing views carry their internal clock latency, and the
# tree builder balances the partitions' clock pins against the top's own
# registers with it, so that the top's registers are clocked with the
# partitions' registers and not a partition's latency ahead of them.

clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  {*}$::tree_limits

# The partitions' scan_en
# After placement the partitions' scan_en pins hang deep in the buffer tree
# that carries scan_en to the top's own scan flops, which in release 1.2 runs
# through the north strip first: partition 0 took it through twelve buffers
# in series, 230 ps after its mean at FF, past the 120 ps that the rule of
# "Port budgets and constraints" allows its 80 ps shift budget (run r54). So
# the six pins leave that tree for a repeater chain of their own, from the
# port along the pins' row, one repeater in each channel beside its
# partition's pin. The hold repair then pads the copies that it reaches too
# early, against the layout's bound (flow/ted_top/budget_bound.tcl).
proc scan_en_repeaters {master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set dbu [$block getDbUnitsPerMicron]
  set source [[$block findBTerm scan_en] getNet]
  set emptied {}
  set count 0
  set west_to_east [lsort -integer -command {apply {{a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
  }}} [instances_of ted_partition]]
  foreach partition $west_to_east {
    set pin [$partition findITerm scan_en]
    set old [$pin getNet]
    $pin disconnect
    if {$old ne "NULL"} {
      lappend emptied $old
    }
    set box [$pin getBBox]
    set repeater [odb::dbInst_create $block $master scan_en_repeater_$count]
    $repeater setOrient R0
    $repeater setLocation [expr {[$box xMin] - 4 * $dbu}] [$box yMin]
    $repeater setPlacementStatus PLACED
    set net [odb::dbNet_create $block scan_en_partition_$count]
    [$repeater findITerm A] connect $source
    [$repeater findITerm Y] connect $net
    $pin connect $net
    set source $net
    incr count
  }
  # Buffers left driving nothing go, back up their chain
  set removed 0
  while {[llength $emptied]} {
    set next {}
    foreach net $emptied {
      set loads 0
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
          set driver [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq "NULL"
          || ![string match BUF* [[$driver getMaster] getName]]} {
        continue
      }
      set input [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
      if {$input ne "NULL"} {
        lappend next $input
      }
    }
    set emptied $next
  }
  puts "scan_en: $count repeaters to the partitions, $removed buffers left without loads removed"
}
scan_en_repeaters BUFx6f_ASAP7_75t_R
