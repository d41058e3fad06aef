# The top's functional constraints with 300 ps of uncertainty, which no path meets
source constraints/ted_top_func.sdc
source tests/cases/flat_timing/uncertainty.sdc
