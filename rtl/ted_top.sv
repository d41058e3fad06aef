// Top of the timing-error detector. Six partitions correlate the band-edge bins
// and the top sums their matrices, takes the phase of the determinant and runs
// the loop filter. The top also owns the resets, the coefficient fan-out and the
// ring node for its own registers.

module ted_top
  import ted_pkg::*;
(
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,
  input  logic [767:0] bin_data,
  input  logic         bin_valid,
  input  logic         bin_start,
  input  logic [95:0]  coef_data,
  input  logic [5:0]   coef_group,
  input  logic         coef_valid,
  output logic [15:0]  tcorr_data,
  output logic         tcorr_valid,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_frame,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_frame,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out,
  input  logic         scan_en,
  input  logic         test_mode
);

  // FLOOR, GAIN and CTRL
  localparam logic [47:0] CONFIG_RESET = {16'h0004, 16'h0A04, 16'h0000};

  // PRESET, above the status registers
  localparam logic [15:0] PRESET_RESET = 16'h0000;

  logic                         core_reset_n;
  logic                         ring_reset_n;
  logic [5:0]                   partition_core_reset_n;
  logic [5:0]                   partition_ring_reset_n;

  logic [95:0]                  west_coef_data;
  logic [5:0]                   west_coef_group;
  logic                         west_coef_valid;
  logic [95:0]                  east_coef_data;
  logic [5:0]                   east_coef_group;
  logic                         east_coef_valid;

  logic [6*8*CORR_BITS-1:0]     corr_data;
  logic [5:0]                   corr_full;
  logic [5:0]                   corr_valid;
  logic [7:0]                   ring_data [7];
  logic [6:0]                   ring_frame;
  logic [8:0]                   scan_chain [7];

  logic [63:0]                  config_core;
  logic [47:0]                  status_core;
  logic                         open_strobe;

  logic                         sum_valid;
  logic                         sum_full;
  logic [8*SUM_BITS-1:0]        sums;
  logic                         normalized_valid;
  logic                         normalized_full;
  logic [8*NORM_BITS-1:0]       normalized;
  logic                         det_valid;
  logic                         det_full;
  logic signed [DET_BITS-1:0]   det_re;
  logic signed [DET_BITS-1:0]   det_im;
  logic                         phase_valid;
  logic                         phase_full;
  logic                         qualified;
  logic signed [ANGLE_BITS-1:0] phase_error;

  // Resets
  ted_reset_control u_reset_control (
    .core_clk               (core_clk),
    .ring_clk               (ring_clk),
    .core_rst_n             (core_rst_n),
    .ring_rst_n             (ring_rst_n),
    .test_mode              (test_mode),
    .core_reset_n           (core_reset_n),
    .ring_reset_n           (ring_reset_n),
    .partition_core_reset_n (partition_core_reset_n),
    .partition_ring_reset_n (partition_ring_reset_n)
  );

  // Coefficient fan-out
  ted_coef_fanout u_coef_fanout (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .coef_data  (coef_data),
    .coef_group (coef_group),
    .coef_valid (coef_valid),
    .west_data  (west_coef_data),
    .west_group (west_coef_group),
    .west_valid (west_coef_valid),
    .east_data  (east_coef_data),
    .east_group (east_coef_group),
    .east_valid (east_coef_valid)
  );

  // Top ring node, first on the ring
  ted_ring_node #(
    .CONFIG_REGS        (3),
    .STATUS_REGS        (3),
    .CONFIG_RESET       (CONFIG_RESET),
    .EXTRA_CONFIG_REGS  (1),
    .EXTRA_CONFIG_RESET (PRESET_RESET),
    .STICKY_OPEN        (1'b1),
    .FRESH_RELOAD       (1'b1)
  ) u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .scan_en        (scan_en),
    .node           (3'd6),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_data[0]),
    .ring_out_frame (ring_frame[0]),
    .config_core    (config_core),
    .status_core    (status_core),
    .open_strobe    (open_strobe)
  );

  // Partitions
  assign scan_chain[0] = scan_in;

  ted_partition u_partition_0 (
    .core_clk        (core_clk),
    .ring_clk        (ring_clk),
    .core_rst_n      (partition_core_reset_n[0]),
    .ring_rst_n      (partition_ring_reset_n[0]),
    .partition_index (3'd0),
    .bin_data        (bin_data[127:0]),
    .bin_valid       (bin_valid),
    .bin_start       (bin_start),
    .coef_data       (west_coef_data),
    .coef_group      (west_coef_group),
    .coef_valid      (west_coef_valid),
    .corr_data       (corr_data[207:0]),
    .corr_full       (corr_full[0]),
    .corr_valid      (corr_valid[0]),
    .ring_in_data    (ring_data[0]),
    .ring_in_frame   (ring_frame[0]),
    .ring_out_data   (ring_data[1]),
    .ring_out_frame  (ring_frame[1]),
    .scan_in         (scan_chain[0]),
    .scan_out        (scan_chain[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode)
  );

  ted_partition u_partition_1 (
    .core_clk        (core_clk),
    .ring_clk        (ring_clk),
    .core_rst_n      (partition_core_reset_n[1]),
    .ring_rst_n      (partition_ring_reset_n[1]),
    .partition_index (3'd1),
    .bin_data        (bin_data[255:128]),
    .bin_valid       (bin_valid),
    .bin_start       (bin_start),
    .coef_data       (west_coef_data),
    .coef_group      (west_coef_group),
    .coef_valid      (west_coef_valid),
    .corr_data       (corr_data[415:208]),
    .corr_full       (corr_full[1]),
    .corr_valid      (corr_valid[1]),
    .ring_in_data    (ring_data[1]),
    .ring_in_frame   (ring_frame[1]),
    .ring_out_data   (ring_data[2]),
    .ring_out_frame  (ring_frame[2]),
    .scan_in         (scan_chain[1]),
    .scan_out        (scan_chain[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode)
  );

  ted_partition u_partition_2 (
    .core_clk        (core_clk),
    .ring_clk        (ring_clk),
    .core_rst_n      (partition_core_reset_n[2]),
    .ring_rst_n      (partition_ring_reset_n[2]),
    .partition_index (3'd2),
    .bin_data        (bin_data[383:256]),
    .bin_valid       (bin_valid),
    .bin_start       (bin_start),
    .coef_data       (west_coef_data),
    .coef_group      (west_coef_group),
    .coef_valid      (west_coef_valid),
    .corr_data       (corr_data[623:416]),
    .corr_full       (corr_full[2]),
    .corr_valid      (corr_valid[2]),
    .ring_in_data    (ring_data[2]),
    .ring_in_frame   (ring_frame[2]),
    .ring_out_data   (ring_data[3]),
    .ring_out_frame  (ring_frame[3]),
    .scan_in         (scan_chain[2]),
    .scan_out        (scan_chain[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode)
  );

  ted_partition u_partition_3 (
    .core_clk        (core_clk),
    .ring_clk        (ring_clk),
    .core_rst_n      (partition_core_reset_n[3]),
    .ring_rst_n      (partition_ring_reset_n[3]),
    .partition_index (3'd3),
    .bin_data        (bin_data[511:384]),
    .bin_valid       (bin_valid),
    .bin_start       (bin_start),
    .coef_data       (east_coef_data),
    .coef_group      (east_coef_group),
    .coef_valid      (east_coef_valid),
    .corr_data       (corr_data[831:624]),
    .corr_full       (corr_full[3]),
    .corr_valid      (corr_valid[3]),
    .ring_in_data    (ring_data[3]),
    .ring_in_frame   (ring_frame[3]),
    .ring_out_data   (ring_data[4]),
    .ring_out_frame  (ring_frame[4]),
    .scan_in         (scan_chain[3]),
    .scan_out        (scan_chain[4]),
    .scan_en         (scan_en),
    .test_mode       (test_mode)
  );

  ted_partition u_partition_4 (
    .core_clk        (core_clk),
    .ring_clk        (ring_clk),
    .core_rst_n      (partition_core_reset_n[4]),
    .ring_rst_n      (partition_ring_reset_n[4]),
    .partition_index (3'd4),
    .bin_data        (bin_data[639:512]),
    .bin_valid       (bin_valid),
    .bin_start       (bin_start),
    .coef_data       (east_coef_data),
    .coef_group      (east_coef_group),
    .coef_valid      (east_coef_valid),
    .corr_data       (corr_data[1039:832]),
    .corr_full       (corr_full[4]),
    .corr_valid      (corr_valid[4]),
    .ring_in_data    (ring_data[4]),
    .ring_in_frame   (ring_frame[4]),
    .ring_out_data   (ring_data[5]),
    .ring_out_frame  (ring_frame[5]),
    .scan_in         (scan_chain[4]),
    .scan_out        (scan_chain[5]),
    .scan_en         (scan_en),
    .test_mode       (test_mode)
  );

  ted_partition u_partition_5 (
    .core_clk        (core_clk),
    .ring_clk        (ring_clk),
    .core_rst_n      (partition_core_reset_n[5]),
    .ring_rst_n      (partition_ring_reset_n[5]),
    .partition_index (3'd5),
    .bin_data        (bin_data[767:640]),
    .bin_valid       (bin_valid),
    .bin_start       (bin_start),
    .coef_data       (east_coef_data),
    .coef_group      (east_coef_group),
    .coef_valid      (east_coef_valid),
    .corr_data       (corr_data[1247:1040]),
    .corr_full       (corr_full[5]),
    .corr_valid      (corr_valid[5]),
    .ring_in_data    (ring_data[5]),
    .ring_in_frame   (ring_frame[5]),
    .ring_out_data   (ring_data[6]),
    .ring_out_frame  (ring_frame[6]),
    .scan_in         (scan_chain[5]),
    .scan_out        (scan_chain[6]),
    .scan_en         (scan_en),
    .test_mode       (test_mode)
  );

  assign scan_out = scan_chain[6];

  // Ring output register
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring_out_data <= '0;
      ring_out_frame <= 1'b0;
    end else begin
      ring_out_data <= ring_data[6];
      ring_out_frame <= ring_frame[6];
    end
  end

  // Correction path
  ted_combiner u_combiner (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .corr_data  (corr_data),
    .corr_full  (corr_full),
    .corr_valid (corr_valid),
    .valid_out  (sum_valid),
    .full_out   (sum_full),
    .sums       (sums)
  );

  ted_normalize u_normalize (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .valid_in   (sum_valid),
    .full_in    (sum_full),
    .sums       (sums),
    .valid_out  (normalized_valid),
    .full_out   (normalized_full),
    .normalized (normalized)
  );

  ted_determinant u_determinant (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .valid_in   (normalized_valid),
    .full_in    (normalized_full),
    .normalized (normalized),
    .valid_out  (det_valid),
    .full_out   (det_full),
    .det_re     (det_re),
    .det_im     (det_im)
  );

  ted_phase u_phase (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .valid_in    (det_valid),
    .full_in     (det_full),
    .det_re      (det_re),
    .det_im      (det_im),
    .floor_level (config_core[47:32]),
    .valid_out   (phase_valid),
    .full_out    (phase_full),
    .qualified   (qualified),
    .phase_error (phase_error)
  );

  ted_loop_filter u_loop_filter (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .valid_in    (phase_valid),
    .full_in     (phase_full),
    .qualified   (qualified),
    .phase_error (phase_error),
    .enable      (config_core[0]),
    .open_strobe (open_strobe),
    .preset      (config_core[63:48]),
    .kp_shift    (config_core[19:16]),
    .ki_shift    (config_core[27:24]),
    .tcorr_valid (tcorr_valid),
    .tcorr_data  (tcorr_data),
    .status      (status_core)
  );

endmodule
