// Sum of the six partitions' correlation matrices. The partitions' outputs are
// captured in the strip above them, neighbouring partitions are added in pairs,
// and the three pair sums at the centre. A block is taken when all six
// partitions close it in the same cycle.

module ted_combiner
  import ted_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [6*8*CORR_BITS-1:0] corr_data,
  input  logic [5:0]               corr_full,
  input  logic [5:0]               corr_valid,
  output logic                     valid_out,
  output logic                     full_out,
  output logic [8*SUM_BITS-1:0]    sums
);

  localparam int PAIR_BITS = CORR_BITS + 1;

  logic [6*8*CORR_BITS-1:0] corr_data_q;
  logic [5:0]               corr_full_q;
  logic [5:0]               corr_valid_q;
  logic [8*PAIR_BITS-1:0]   pair_sum [3];
  logic [2:0]             pair_valid;
  logic [2:0]             pair_full;

  // Partition outputs
  // The partitions' clock-to-output and the wire up to the strip leave no room
  // for an adder in the same cycle, so every word is captured first.
  always_ff @(posedge clk) begin
    corr_data_q <= corr_data;
    corr_full_q <= corr_full;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corr_valid_q <= 6'b0;
    end else begin
      corr_valid_q <= corr_valid;
    end
  end

  // Pair sums
  for (genvar q = 0; q < 3; q++) begin : g_pair
    for (genvar w = 0; w < 8; w++) begin : g_word
      logic signed [CORR_BITS-1:0] even_word;
      logic signed [CORR_BITS-1:0] odd_word;

      assign even_word = corr_data_q[(16*q+w)*CORR_BITS +: CORR_BITS];
      assign odd_word = corr_data_q[(16*q+8+w)*CORR_BITS +: CORR_BITS];

      always_ff @(posedge clk) begin
        pair_sum[q][w*PAIR_BITS +: PAIR_BITS] <= PAIR_BITS'(even_word) + PAIR_BITS'(odd_word);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pair_valid[q] <= 1'b0;
      end else begin
        pair_valid[q] <= corr_valid_q[2*q] && corr_valid_q[2*q+1];
      end
    end

    always_ff @(posedge clk) begin
      pair_full[q] <= corr_full_q[2*q] && corr_full_q[2*q+1];
    end
  end

  // Centre sum
  for (genvar w = 0; w < 8; w++) begin : g_centre
    logic signed [PAIR_BITS-1:0] west_word;
    logic signed [PAIR_BITS-1:0] middle_word;
    logic signed [PAIR_BITS-1:0] east_word;

    assign west_word = pair_sum[0][w*PAIR_BITS +: PAIR_BITS];
    assign middle_word = pair_sum[1][w*PAIR_BITS +: PAIR_BITS];
    assign east_word = pair_sum[2][w*PAIR_BITS +: PAIR_BITS];

    always_ff @(posedge clk) begin
      sums[w*SUM_BITS +: SUM_BITS] <= SUM_BITS'(west_word) + SUM_BITS'(middle_word) + SUM_BITS'(east_word);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_out <= 1'b0;
    end else begin
      valid_out <= &pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    full_out <= &pair_full;
  end

endmodule
