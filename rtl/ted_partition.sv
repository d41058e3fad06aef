// One partition of the detector. It stores its four bins of each row in the bin
// store, reads every block back as six row pairs, and correlates the 24 bin
// pairs in its lanes with the Jones matrices of its 12 groups. Each block
// closes with one correlation matrix on corr_data.

module ted_partition
  import ted_pkg::*;
(
  input  logic                                  core_clk,
  input  logic                                  ring_clk,
  input  logic                                  core_rst_n,
  input  logic                                  ring_rst_n,
  input  logic [2:0]                            partition_index,
  input  logic [ROW_BITS-1:0]                   bin_data,
  input  logic                                  bin_valid,
  input  logic                                  bin_start,
  input  logic [2*GROUP_BITS-1:0]               coef_data,
  input  logic [PAIR_INDEX_BITS-1:0]            coef_group,
  input  logic                                  coef_valid,
  output logic [CORR_WORDS*CORR_BITS-1:0]       corr_data,
  output logic                                  corr_full,
  output logic                                  corr_valid,
  input  logic [7:0]                            ring_in_data,
  input  logic                                  ring_in_frame,
  output logic [7:0]                            ring_out_data,
  output logic                                  ring_out_frame,
  input  logic [8:0]                            scan_in,
  output logic [8:0]                            scan_out,
  input  logic                                  scan_en,
  input  logic                                  test_mode
);

  logic                                       core_reset_n;
  logic                                       ring_reset_n;

  logic                                       write_enable;
  logic [ADDRESS_BITS-1:0]                    write_address;
  logic [ROW_BITS-1:0]                        write_data;
  logic                                       write_half;
  logic                                       row_six_written;
  logic                                       read_enable;
  logic [ADDRESS_BITS-1:0]                    read_address;
  logic [ROW_BITS-1:0]                        read_data;
  logic                                       read_upper;
  logic                                       read_first;
  logic                                       read_last;
  logic                                       block_start;
  logic                                       select_enable;
  logic [2:0]                                 select_pair;

  logic [GROUP_BITS-1:0]                      lower_matrix;
  logic [GROUP_BITS-1:0]                      upper_matrix;
  logic                                       active_full;
  logic                                       shadow_full;

  logic [LANES-1:0][BIN_BITS-1:0]             lane_lower_bin;
  logic [LANES-1:0][BIN_BITS-1:0]             lane_upper_bin;
  logic [GROUP_BITS-1:0]                      lane_lower_matrix;
  logic [GROUP_BITS-1:0]                      lane_upper_matrix;
  logic                                       lane_valid;
  logic                                       lane_first;
  logic                                       lane_last;
  logic                                       lane_full;
  logic [LANES-1:0][CORR_WORDS*CORR_BITS-1:0] lane_sums;
  logic [LANES-1:0]                           lane_closed;
  logic [LANES-1:0]                           lane_closed_full;

  logic [15:0]                                control;
  logic [15:0]                                status;
  logic [7:0]                                 blocks_closed;

  // Reset registers
  always_ff @(posedge core_clk) begin
    core_reset_n <= core_rst_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_reset_n <= ring_rst_n;
  end

  // Bin store
  ted_bin_input u_bin_input (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .bin_data        (bin_data),
    .bin_valid       (bin_valid),
    .bin_start       (bin_start),
    .write_enable    (write_enable),
    .write_address   (write_address),
    .write_data      (write_data),
    .write_half      (write_half),
    .row_six_written (row_six_written)
  );

  ted_sram u_sram (
    .clk           (core_clk),
    .test_mode     (test_mode),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  ted_read_sequencer u_read_sequencer (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .row_six_written (row_six_written),
    .write_half      (write_half),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .read_upper      (read_upper),
    .read_first      (read_first),
    .read_last       (read_last),
    .block_start     (block_start),
    .select_enable   (select_enable),
    .select_pair     (select_pair)
  );

  // Coefficients
  ted_coef_table u_coef_table (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .partition_index (partition_index),
    .coef_data       (coef_data),
    .coef_group      (coef_group),
    .coef_valid      (coef_valid),
    .block_start     (block_start),
    .select_enable   (select_enable),
    .select_pair     (select_pair),
    .lower_matrix    (lower_matrix),
    .upper_matrix    (upper_matrix),
    .active_full     (active_full),
    .shadow_full     (shadow_full)
  );

  // Lanes
  ted_pair_stage u_pair_stage (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .read_enable       (read_enable),
    .read_upper        (read_upper),
    .read_first        (read_first),
    .read_last         (read_last),
    .active_full       (active_full),
    .read_data         (read_data),
    .lower_matrix      (lower_matrix),
    .upper_matrix      (upper_matrix),
    .lane_lower_bin    (lane_lower_bin),
    .lane_upper_bin    (lane_upper_bin),
    .lane_lower_matrix (lane_lower_matrix),
    .lane_upper_matrix (lane_upper_matrix),
    .lane_valid        (lane_valid),
    .lane_first        (lane_first),
    .lane_last         (lane_last),
    .lane_full         (lane_full)
  );

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    ted_lane u_lane (
      .clk          (core_clk),
      .rst_n        (core_reset_n),
      .scan_en      (scan_en),
      .included     (control[0]),
      .valid        (lane_valid),
      .first        (lane_first),
      .last         (lane_last),
      .full         (lane_full),
      .lower_bin    (lane_lower_bin[k]),
      .upper_bin    (lane_upper_bin[k]),
      .lower_matrix (lane_lower_matrix),
      .upper_matrix (lane_upper_matrix),
      .sums         (lane_sums[k]),
      .closed       (lane_closed[k]),
      .closed_full  (lane_closed_full[k])
    );
  end

  ted_lane_sum u_lane_sum (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .lane_sums        (lane_sums),
    .lane_closed      (lane_closed),
    .lane_closed_full (lane_closed_full),
    .corr_data        (corr_data),
    .corr_full        (corr_full),
    .corr_valid       (corr_valid)
  );

  // Status
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      blocks_closed <= 8'd0;
    end else if (corr_valid) begin
      blocks_closed <= blocks_closed + 8'd1;
    end
  end

  assign status = {blocks_closed, 7'd0, shadow_full};

  // Register ring
  ted_ring_node #(
    .CONFIG_REGS  (1),
    .STATUS_REGS  (1),
    .CONFIG_RESET (16'h0001)
  ) u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .scan_en        (scan_en),
    .node           (partition_index),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .config_core    (control),
    .status_core    (status)
  );

  // Scan chains are stitched in the layout
  assign scan_out = scan_in;

endmodule
