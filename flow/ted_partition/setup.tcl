# Partition settings

set_routing_layers -signal M2-M6 -clock M4-M6

# Clock wires on M5, whose resistance is a third of the platform's clock estimate
set_wire_rc -clock -layer M5

set place_density 0.72

# Fill after routing, in each threshold voltage, since a gap takes the
# fill of its neighbours' implant
set fill_cells {}
foreach vt {L SL R} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# First stages of synchronizers, which no chain may end on
set sync_first_stage {\.first_stage}
