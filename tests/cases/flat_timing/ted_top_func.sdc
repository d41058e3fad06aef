# The top's functional constraints with 300 ps of uncertainty, which no path meets
source constraints/ted_top_func.sdc
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 300 [all_clocks]
