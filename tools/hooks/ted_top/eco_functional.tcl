# Top functional ECO: repair settings of the layout tool

# Only the change's own cells may be repaired, a few hundred of them, so
# their area counts for little. At the default price of area, setup repair
# stopped with the integrator's ends 30 ps short after ten resizes (run e04).
set_opt_config -area_per_period 81

# Hold repair mends only the ends that miss the margin (see route.tcl)
set ::hold_repair_options {-hold_missed_only}
