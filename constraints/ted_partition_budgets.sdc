# Partition port budgets that sign-off holds, rebuilt from flat timing of
# runs r21 and r22 (Port budgets and constraints, "Rebuilt from flat timing")
#
# They replace the figures of the common constraints, which layout was run
# to. Where they ask more of the partition than layout did (the maximums on
# coef_* and corr_*, the minimums on core_rst_n, ring_rst_n and ring_in_*),
# the partition's sign-off shows it meeting them as laid out.

set_input_delay {*}$core -max 500 [get_ports coef_*]
set_input_delay {*}$core -min 20 [get_ports coef_*]

set_output_delay {*}$core -max 280 [get_ports corr_*]
set_output_delay {*}$core -min -60 [get_ports corr_*]

set_input_delay {*}$core -max 330 [get_ports core_rst_n]
set_input_delay {*}$core -min 15 [get_ports core_rst_n]

set_input_delay {*}$ring -max 3200 [get_ports ring_rst_n]
set_input_delay {*}$ring -min 25 [get_ports ring_rst_n]

set_input_delay {*}$ring -max 3200 [get_ports ring_in_*]
set_input_delay {*}$ring -min 80 [get_ports ring_in_*]
