# The budget table with the coefficient minimum of rule_bad.toml
# (make budget-table-rule-bad)

set ::partition_budgets {
  {bin_data*                    core_clk func   input    -25   380}
  {bin_data*                    core_clk shift  input    -25  3310}
  {{bin_valid bin_start}        core_clk func   input     30   500}
  {{bin_valid bin_start}        core_clk shift  input     30  3440}
  {coef_*                       core_clk both   input     80   378}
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
