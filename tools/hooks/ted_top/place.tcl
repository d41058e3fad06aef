# Top placement: repair settings of the layout tool

# The strips hold five times the top's cell area free, so a percent of the
# period is priced at 20% of area (1% by default), and ends within reach are
# closed even while others miss. Without this the repair stopped at -106 ps
# on the phase stages with most cells still LVT.
set_opt_config -area_per_period 20 -close_reachable 1
