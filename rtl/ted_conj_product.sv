// Exact product a * conj(b) of two 10-bit complex values, in two stages. The
// parts of b are split into five low unsigned bits and five high signed bits.
// The first stage forms the eight half products, and the second joins them.

module ted_conj_product
  import ted_pkg::*;
(
  input  logic                         clk,
  input  logic signed [DEMUX_BITS-1:0] a_re,
  input  logic signed [DEMUX_BITS-1:0] a_im,
  input  logic signed [DEMUX_BITS-1:0] b_re,
  input  logic signed [DEMUX_BITS-1:0] b_im,
  output logic signed [20:0]           re,
  output logic signed [20:0]           im
);

  localparam int SPLIT = 5;
  localparam int HALF_BITS = 15;
  localparam int PRODUCT_BITS = 21;

  logic signed [SPLIT:0]          b_re_low;
  logic signed [SPLIT-1:0]        b_re_high;
  logic signed [SPLIT:0]          b_im_low;
  logic signed [SPLIT-1:0]        b_im_high;
  logic signed [HALF_BITS-1:0]    a_re_b_re_low;
  logic signed [HALF_BITS-1:0]    a_re_b_re_high;
  logic signed [HALF_BITS-1:0]    a_im_b_im_low;
  logic signed [HALF_BITS-1:0]    a_im_b_im_high;
  logic signed [HALF_BITS-1:0]    a_im_b_re_low;
  logic signed [HALF_BITS-1:0]    a_im_b_re_high;
  logic signed [HALF_BITS-1:0]    a_re_b_im_low;
  logic signed [HALF_BITS-1:0]    a_re_b_im_high;

  assign b_re_low = {1'b0, b_re[SPLIT-1:0]};
  assign b_re_high = b_re[DEMUX_BITS-1:SPLIT];
  assign b_im_low = {1'b0, b_im[SPLIT-1:0]};
  assign b_im_high = b_im[DEMUX_BITS-1:SPLIT];

  // Half products
  always_ff @(posedge clk) begin
    a_re_b_re_low <= HALF_BITS'(a_re * b_re_low);
    a_re_b_re_high <= HALF_BITS'(a_re * b_re_high);
    a_im_b_im_low <= HALF_BITS'(a_im * b_im_low);
    a_im_b_im_high <= HALF_BITS'(a_im * b_im_high);
    a_im_b_re_low <= HALF_BITS'(a_im * b_re_low);
    a_im_b_re_high <= HALF_BITS'(a_im * b_re_high);
    a_re_b_im_low <= HALF_BITS'(a_re * b_im_low);
    a_re_b_im_high <= HALF_BITS'(a_re * b_im_high);
  end

  // Real part a_re b_re + a_im b_im, imaginary part a_im b_re - a_re b_im
  always_ff @(posedge clk) begin
    re <= PRODUCT_BITS'(a_re_b_re_low) + PRODUCT_BITS'(a_im_b_im_low)
        + ((PRODUCT_BITS'(a_re_b_re_high) + PRODUCT_BITS'(a_im_b_im_high)) <<< SPLIT);
    im <= PRODUCT_BITS'(a_im_b_re_low) - PRODUCT_BITS'(a_re_b_im_low)
        + ((PRODUCT_BITS'(a_im_b_re_high) - PRODUCT_BITS'(a_re_b_im_high)) <<< SPLIT);
  end

endmodule
