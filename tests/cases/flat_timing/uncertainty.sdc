# 300 ps of uncertainty, which no path meets
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 300 [all_clocks]
