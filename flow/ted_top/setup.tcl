# Top settings

set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

set place_density 0.65

# Fill after routing, in each threshold voltage, since a gap takes the
# fill of its neighbours' implant
set fill_cells {}
foreach vt {L SL R} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# First stages of synchronizers, which no chain may end on
set sync_first_stage {\.first_stage}

# The platform gives M8 and M9 no resistance, which the grid analysis needs:
# the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
