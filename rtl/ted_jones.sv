// Jones matrix of one group applied to one bin, rounded and saturated to 10 bits.
// Each 6-bit coefficient is split into a low part of three unsigned bits and a
// high part of three signed bits. The first stage forms, for each output and
// polarization, the two small products of each part. The second joins the parts
// and rounds, and the third saturates.

module ted_jones
  import ted_pkg::*;
(
  input  logic                         clk,
  input  logic                         clear,
  input  logic [BIN_BITS-1:0]          bin,
  input  logic [GROUP_BITS-1:0]        matrix,
  output logic signed [DEMUX_BITS-1:0] x_re,
  output logic signed [DEMUX_BITS-1:0] x_im,
  output logic signed [DEMUX_BITS-1:0] y_re,
  output logic signed [DEMUX_BITS-1:0] y_im
);

  localparam int ENTRIES = 8;
  localparam int SPLIT = 3;
  localparam int PART_BITS = 12;
  localparam int JOIN_BITS = 16;
  localparam int ROUNDED_BITS = JOIN_BITS - 4;
  localparam logic signed [DEMUX_BITS-1:0] DEMUX_MAX = DEMUX_BITS'(511);
  localparam logic signed [DEMUX_BITS-1:0] DEMUX_MIN = DEMUX_BITS'(-512);

  logic signed [SAMPLE_BITS-1:0]  sample_re [2];
  logic signed [SAMPLE_BITS-1:0]  sample_im [2];
  logic signed [SPLIT:0]          low [ENTRIES];
  logic signed [SPLIT-1:0]        high [ENTRIES];
  logic signed [PART_BITS-1:0]    re_low [2][2];
  logic signed [PART_BITS-1:0]    re_high [2][2];
  logic signed [PART_BITS-1:0]    im_low [2][2];
  logic signed [PART_BITS-1:0]    im_high [2][2];
  logic signed [ROUNDED_BITS-1:0] re_rounded [2];
  logic signed [ROUNDED_BITS-1:0] im_rounded [2];

  function automatic logic signed [ROUNDED_BITS-1:0] join_round(
    input logic signed [PART_BITS-1:0] x_low,
    input logic signed [PART_BITS-1:0] y_low,
    input logic signed [PART_BITS-1:0] x_high,
    input logic signed [PART_BITS-1:0] y_high
  );
    logic signed [JOIN_BITS-1:0] sum;
    sum = JOIN_BITS'(x_low) + JOIN_BITS'(y_low) + ((JOIN_BITS'(x_high) + JOIN_BITS'(y_high)) <<< SPLIT)
        + JOIN_BITS'(8);
    return ROUNDED_BITS'(sum >>> 4);
  endfunction

  function automatic logic signed [DEMUX_BITS-1:0] saturate(input logic signed [ROUNDED_BITS-1:0] value);
    if (value > ROUNDED_BITS'(DEMUX_MAX)) begin
      return DEMUX_MAX;
    end
    if (value < ROUNDED_BITS'(DEMUX_MIN)) begin
      return DEMUX_MIN;
    end
    return value[DEMUX_BITS-1:0];
  endfunction

  // Samples of X (0) and Y (1)
  assign sample_re[0] = bin[7:0];
  assign sample_im[0] = bin[15:8];
  assign sample_re[1] = bin[23:16];
  assign sample_im[1] = bin[31:24];

  // Coefficient parts: m00, m01, m10, m11, real before imaginary
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    assign low[e] = {1'b0, matrix[e*COEF_BITS +: SPLIT]};
    assign high[e] = matrix[e*COEF_BITS + SPLIT +: SPLIT];
  end

  // Products of each part, row 0 for X' and row 1 for Y'
  for (genvar row = 0; row < 2; row++) begin : g_row
    for (genvar pol = 0; pol < 2; pol++) begin : g_pol
      localparam int E = 4 * row + 2 * pol;

      always_ff @(posedge clk) begin
        re_low[row][pol] <= PART_BITS'(sample_re[pol] * low[E]) - PART_BITS'(sample_im[pol] * low[E+1]);
        re_high[row][pol] <= PART_BITS'(sample_re[pol] * high[E]) - PART_BITS'(sample_im[pol] * high[E+1]);
        im_low[row][pol] <= PART_BITS'(sample_im[pol] * low[E]) + PART_BITS'(sample_re[pol] * low[E+1]);
        im_high[row][pol] <= PART_BITS'(sample_im[pol] * high[E]) + PART_BITS'(sample_re[pol] * high[E+1]);
      end
    end

    // Join and round
    always_ff @(posedge clk) begin
      re_rounded[row] <= join_round(re_low[row][0], re_low[row][1], re_high[row][0], re_high[row][1]);
      im_rounded[row] <= join_round(im_low[row][0], im_low[row][1], im_high[row][0], im_high[row][1]);
    end
  end

  // Saturate, or report zero when cleared
  always_ff @(posedge clk) begin
    if (clear) begin
      x_re <= '0;
      x_im <= '0;
      y_re <= '0;
      y_im <= '0;
    end else begin
      x_re <= saturate(re_rounded[0]);
      x_im <= saturate(im_rounded[0]);
      y_re <= saturate(re_rounded[1]);
      y_im <= saturate(im_rounded[1]);
    end
  end

endmodule
