# The partition's port budgets: the one table that the partition's layout
# constraints, both of its sign-off modes and the top's layout read
# (Port budgets and constraints, "Partition"). The partition's sign-off
# configuration lists the same figures, and make budget-table fails where
# the two differ.
#
# Each row: ports, clock, modes, direction, min, max. Times in ps from the
# mean clock arrival at the partition's own registers (at_mean_arrival).
# "func" is the functional period, which layout times in every mode;
# "shift" is the 10 ns scan shift. The scan ports in func serve layout
# alone: sign-off's functional mode cuts them.
#
# Set from flat timing of layout runs r24 to r38, one run after another, to
# the rule of that section, and held there by the top's layout
# (flow/ted_top/budget_bound.tcl). Flat timing of run r39 measured every
# budget within the rule (doc/budgets_measured.rst).

set ::partition_budgets {
  {bin_data*                    core_clk func   input    -25   380}
  {bin_data*                    core_clk shift  input    -25  3310}
  {{bin_valid bin_start}        core_clk func   input     30   500}
  {{bin_valid bin_start}        core_clk shift  input     30  3440}
  {coef_*                       core_clk both   input     25   378}
  {core_rst_n                   core_clk both   input     62   310}
  {corr_*                       core_clk both   output   -55   190}
  {ring_rst_n                   ring_clk both   input     98  3200}
  {ring_in_*                    ring_clk both   input    141  3200}
  {ring_out_*                   ring_clk both   output  -100  3200}
  {{scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}
                                core_clk func   input    168   300}
  {{scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}
                                core_clk shift  input    168  5500}
  {{scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}
                                core_clk func   output  -100   150}
  {{scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}
                                core_clk shift  output  -100  4500}
  {scan_in[8]                   ring_clk func   input    186  3200}
  {scan_in[8]                   ring_clk shift  input    182  5500}
  {scan_out[8]                  ring_clk func   output  -100  3200}
  {scan_out[8]                  ring_clk shift  output  -100  4500}
  {scan_en                      core_clk shift  input     80  4120}
}

# The rows of a mode: func or shift
proc partition_budget_rows {mode} {
  set rows {}
  foreach row $::partition_budgets {
    lassign $row ports clock modes direction low high
    if {$modes eq "both" || $modes eq $mode} {
      lappend rows $row
    }
  }
  return $rows
}

# The partition's own port delays of a mode, counted from the mean arrival
# that the common constraints hold in core and ring
proc partition_port_budgets {mode} {
  set reference(core_clk) $::core
  set reference(ring_clk) $::ring
  foreach row [partition_budget_rows $mode] {
    lassign $row ports clock modes direction low high
    set command [expr {$direction eq "input" ? "set_input_delay" : "set_output_delay"}]
    $command {*}$reference($clock) -max $high [get_ports $ports]
    $command {*}$reference($clock) -min $low [get_ports $ports]
  }
}
