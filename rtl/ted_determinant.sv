// Determinant of the normalized correlation matrix, D = N_XX N_YY - N_XY N_YX,
// exact. Each 12-bit operand is split into a signed high and an unsigned low
// half, so the first stage forms 6x6 products only. The second stage assembles
// the eight real products and the third adds them with their signs.

module ted_determinant
  import ted_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        valid_in,
  input  logic                        full_in,
  input  logic [8*NORM_BITS-1:0]      normalized,
  output logic                        valid_out,
  output logic                        full_out,
  output logic signed [DET_BITS-1:0]  det_re,
  output logic signed [DET_BITS-1:0]  det_im
);

  localparam int PRODUCTS = 8;
  localparam int HALF_BITS = NORM_BITS / 2;
  localparam int PART_BITS = 2 * HALF_BITS;
  localparam int PRODUCT_BITS = 2 * NORM_BITS;

  logic signed [NORM_BITS-1:0]    word [8];
  logic signed [NORM_BITS-1:0]    left [PRODUCTS];
  logic signed [NORM_BITS-1:0]    right [PRODUCTS];
  logic signed [PART_BITS-1:0]    high_high [PRODUCTS];
  logic signed [PART_BITS-1:0]    high_low [PRODUCTS];
  logic signed [PART_BITS-1:0]    low_high [PRODUCTS];
  logic [PART_BITS-1:0]           low_low [PRODUCTS];
  logic signed [PRODUCT_BITS-1:0] product [PRODUCTS];
  logic [2:0]                     valid_stage;
  logic [2:0]                     full_stage;

  // Operands
  for (genvar w = 0; w < 8; w++) begin : g_word
    assign word[w] = normalized[w*NORM_BITS +: NORM_BITS];
  end

  // Words are XX re, XX im, YY re, YY im, XY re, XY im, YX re, YX im
  assign left[0] = word[0];
  assign right[0] = word[2];
  assign left[1] = word[1];
  assign right[1] = word[3];
  assign left[2] = word[4];
  assign right[2] = word[6];
  assign left[3] = word[5];
  assign right[3] = word[7];
  assign left[4] = word[0];
  assign right[4] = word[3];
  assign left[5] = word[1];
  assign right[5] = word[2];
  assign left[6] = word[4];
  assign right[6] = word[7];
  assign left[7] = word[5];
  assign right[7] = word[6];

  // Half products
  for (genvar p = 0; p < PRODUCTS; p++) begin : g_half
    logic signed [HALF_BITS-1:0] left_high;
    logic signed [HALF_BITS-1:0] right_high;
    logic signed [HALF_BITS:0]   left_low;
    logic signed [HALF_BITS:0]   right_low;

    assign left_high = left[p][NORM_BITS-1:HALF_BITS];
    assign right_high = right[p][NORM_BITS-1:HALF_BITS];
    assign left_low = {1'b0, left[p][HALF_BITS-1:0]};
    assign right_low = {1'b0, right[p][HALF_BITS-1:0]};

    always_ff @(posedge clk) begin
      high_high[p] <= PART_BITS'(left_high * right_high);
      high_low[p] <= PART_BITS'(left_high * right_low);
      low_high[p] <= PART_BITS'(left_low * right_high);
      low_low[p] <= left[p][HALF_BITS-1:0] * right[p][HALF_BITS-1:0];
    end
  end

  // Real products
  for (genvar p = 0; p < PRODUCTS; p++) begin : g_product
    logic signed [PART_BITS:0]      middle;
    logic signed [PRODUCT_BITS-1:0] outer;

    assign middle = (PART_BITS+1)'(high_low[p]) + (PART_BITS+1)'(low_high[p]);
    assign outer = {high_high[p], low_low[p]};

    always_ff @(posedge clk) begin
      product[p] <= outer + (PRODUCT_BITS'(middle) <<< HALF_BITS);
    end
  end

  // Signed sums
  always_ff @(posedge clk) begin
    det_re <= DET_BITS'(product[0]) - DET_BITS'(product[1]) - DET_BITS'(product[2]) + DET_BITS'(product[3]);
    det_im <= DET_BITS'(product[4]) + DET_BITS'(product[5]) - DET_BITS'(product[6]) - DET_BITS'(product[7]);
  end

  // Block valid and tables full
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[1:0], valid_in};
    end
  end

  always_ff @(posedge clk) begin
    full_stage <= {full_stage[1:0], full_in};
  end

  assign valid_out = valid_stage[2];
  assign full_out = full_stage[2];

endmodule
