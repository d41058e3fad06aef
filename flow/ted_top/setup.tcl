# Top settings

set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

set place_density 0.65

# First stages of synchronizers, which no chain may end on
set sync_first_stage {\.first_stage}
