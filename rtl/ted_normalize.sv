// Common normalization of the eight summed correlation words. The first stage
// finds the highest magnitude bit over all words and the shift that leaves 12
// significant bits, the second shifts every word by it, so the ratios between the
// words and the determinant's phase are kept.

module ted_normalize
  import ted_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     valid_in,
  input  logic                     full_in,
  input  logic [8*SUM_BITS-1:0]    sums,
  output logic                     valid_out,
  output logic                     full_out,
  output logic [8*NORM_BITS-1:0]   normalized
);

  localparam int SHIFT_BITS = $clog2(SUM_BITS - NORM_BITS + 1);

  logic [SUM_BITS-1:0]   magnitude_bits;
  logic [SHIFT_BITS-1:0] shift;
  logic [8*SUM_BITS-1:0] held_sums;
  logic [SHIFT_BITS-1:0] held_shift;
  logic [1:0]            valid_stage;
  logic [1:0]            full_stage;

  // Normalization shift
  always_comb begin
    magnitude_bits = '0;
    for (int w = 0; w < 8; w++) begin
      magnitude_bits = magnitude_bits | (sums[w*SUM_BITS +: SUM_BITS] ^ {SUM_BITS{sums[w*SUM_BITS+SUM_BITS-1]}});
    end
  end

  always_comb begin
    shift = '0;
    for (int b = NORM_BITS - 1; b < SUM_BITS; b++) begin
      if (magnitude_bits[b]) begin
        shift = SHIFT_BITS'(b - (NORM_BITS - 2));
      end
    end
  end

  always_ff @(posedge clk) begin
    held_sums <= sums;
    held_shift <= shift;
  end

  // Shift every word
  for (genvar w = 0; w < 8; w++) begin : g_shift
    logic signed [SUM_BITS-1:0] word;

    assign word = held_sums[w*SUM_BITS +: SUM_BITS];

    always_ff @(posedge clk) begin
      normalized[w*NORM_BITS +: NORM_BITS] <= NORM_BITS'(word >>> held_shift);
    end
  end

  // Block valid and tables full
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[0], valid_in};
    end
  end

  always_ff @(posedge clk) begin
    full_stage <= {full_stage[0], full_in};
  end

  assign valid_out = valid_stage[1];
  assign full_out = full_stage[1];

endmodule
