// One correlation lane. Each cycle it takes one bin pair, applies the lower and
// the upper group's Jones matrix, forms the four conjugate products and adds
// them into eight exact sums. The first pair of a block restarts the sums, and
// the block's last pair closes them for one cycle.

module ted_lane
  import ted_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               included,
  input  logic                               valid,
  input  logic                               first,
  input  logic                               last,
  input  logic                               full,
  input  logic [BIN_BITS-1:0]                lower_bin,
  input  logic [BIN_BITS-1:0]                upper_bin,
  input  logic [GROUP_BITS-1:0]              lower_matrix,
  input  logic [GROUP_BITS-1:0]              upper_matrix,
  output logic [CORR_WORDS*CORR_BITS-1:0]    sums,
  output logic                               closed,
  output logic                               closed_full
);

  localparam int DEPTH = 5;

  logic signed [DEMUX_BITS-1:0] lower_x_re;
  logic signed [DEMUX_BITS-1:0] lower_x_im;
  logic signed [DEMUX_BITS-1:0] lower_y_re;
  logic signed [DEMUX_BITS-1:0] lower_y_im;
  logic signed [DEMUX_BITS-1:0] upper_x_re;
  logic signed [DEMUX_BITS-1:0] upper_x_im;
  logic signed [DEMUX_BITS-1:0] upper_y_re;
  logic signed [DEMUX_BITS-1:0] upper_y_im;
  logic signed [20:0]           product [CORR_WORDS];
  logic signed [CORR_BITS-1:0]  accumulator [CORR_WORDS];
  logic [DEPTH-1:0]             valid_pipe;
  logic [DEPTH-1:0]             first_pipe;
  logic [DEPTH-1:0]             last_pipe;
  logic [DEPTH-1:0]             full_pipe;
  logic                         accumulate;
  logic                         accumulator_clk;

  // Jones matrices
  // A partition switched out by its include bit zeroes the lower bins, which zeroes every product.
  ted_jones u_lower_jones (
    .clk    (clk),
    .clear  (~included),
    .bin    (lower_bin),
    .matrix (lower_matrix),
    .x_re   (lower_x_re),
    .x_im   (lower_x_im),
    .y_re   (lower_y_re),
    .y_im   (lower_y_im)
  );

  ted_jones u_upper_jones (
    .clk    (clk),
    .clear  (1'b0),
    .bin    (upper_bin),
    .matrix (upper_matrix),
    .x_re   (upper_x_re),
    .x_im   (upper_x_im),
    .y_re   (upper_y_re),
    .y_im   (upper_y_im)
  );

  // Conjugate products XX, YY, XY and YX
  ted_conj_product u_product_xx (
    .clk  (clk),
    .a_re (lower_x_re),
    .a_im (lower_x_im),
    .b_re (upper_x_re),
    .b_im (upper_x_im),
    .re   (product[0]),
    .im   (product[1])
  );

  ted_conj_product u_product_yy (
    .clk  (clk),
    .a_re (lower_y_re),
    .a_im (lower_y_im),
    .b_re (upper_y_re),
    .b_im (upper_y_im),
    .re   (product[2]),
    .im   (product[3])
  );

  ted_conj_product u_product_xy (
    .clk  (clk),
    .a_re (lower_x_re),
    .a_im (lower_x_im),
    .b_re (upper_y_re),
    .b_im (upper_y_im),
    .re   (product[4]),
    .im   (product[5])
  );

  ted_conj_product u_product_yx (
    .clk  (clk),
    .a_re (lower_y_re),
    .a_im (lower_y_im),
    .b_re (upper_x_re),
    .b_im (upper_x_im),
    .re   (product[6]),
    .im   (product[7])
  );

  // Marks, delayed to the accumulate stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      first_pipe <= '0;
      last_pipe <= '0;
      full_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[DEPTH-2:0], valid};
      first_pipe <= {first_pipe[DEPTH-2:0], first};
      last_pipe <= {last_pipe[DEPTH-2:0], last};
      full_pipe <= {full_pipe[DEPTH-2:0], full};
    end
  end

  assign accumulate = valid_pipe[DEPTH-1];

  // Accumulators
  ted_clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (accumulate | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    for (int w = 0; w < CORR_WORDS; w++) begin
      if (!rst_n) begin
        accumulator[w] <= '0;
      end else begin
        accumulator[w] <= (first_pipe[DEPTH-1] ? '0 : accumulator[w]) + CORR_BITS'(product[w]);
      end
    end
  end

  for (genvar w = 0; w < CORR_WORDS; w++) begin : g_sum
    assign sums[w*CORR_BITS +: CORR_BITS] = accumulator[w];
  end

  // Close after the last pair
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closed <= 1'b0;
      closed_full <= 1'b0;
    end else begin
      closed <= accumulate & last_pipe[DEPTH-1];
      closed_full <= full_pipe[DEPTH-1];
    end
  end

endmodule
