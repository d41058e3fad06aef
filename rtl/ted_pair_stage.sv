// Staging of the row pairs read from the bin store. A lower row is held for one
// cycle until its upper partner arrives, and the four bin pairs of the row pair
// then go to the lanes over two cycles, lane k taking bin k in the first cycle
// and bin k+2 in the second. The matrices selected for the row pair and the
// block's marks travel with them.

module ted_pair_stage
  import ted_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             read_enable,
  input  logic                             read_upper,
  input  logic                             read_first,
  input  logic                             read_last,
  input  logic                             active_full,
  input  logic [ROW_BITS-1:0]              read_data,
  input  logic [GROUP_BITS-1:0]            lower_matrix,
  input  logic [GROUP_BITS-1:0]            upper_matrix,
  output logic [LANES-1:0][BIN_BITS-1:0]   lane_lower_bin,
  output logic [LANES-1:0][BIN_BITS-1:0]   lane_upper_bin,
  output logic [GROUP_BITS-1:0]            lane_lower_matrix,
  output logic [GROUP_BITS-1:0]            lane_upper_matrix,
  output logic                             lane_valid,
  output logic                             lane_first,
  output logic                             lane_last,
  output logic                             lane_full
);

  logic                                  data_valid;
  logic                                  data_upper;
  logic                                  data_first;
  logic                                  data_last;
  logic                                  data_full;
  logic                                  row_valid;
  logic                                  row_upper;
  logic                                  row_first;
  logic                                  row_last;
  logic                                  row_full;
  logic [ROW_BINS-1:0][BIN_BITS-1:0]     row_q;
  logic [ROW_BINS-1:0][BIN_BITS-1:0]     lower_row;
  logic [LANES-1:0][BIN_BITS-1:0]        second_lower;
  logic [LANES-1:0][BIN_BITS-1:0]        second_upper;
  logic                                  first_pairs;
  logic                                  second_pairs;
  logic                                  second_last;
  logic                                  second_full;

  // Marks of the read, aligned with its data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      data_upper <= 1'b0;
      data_first <= 1'b0;
      data_last <= 1'b0;
      data_full <= 1'b0;
      row_valid <= 1'b0;
      row_upper <= 1'b0;
      row_first <= 1'b0;
      row_last <= 1'b0;
      row_full <= 1'b0;
    end else begin
      data_valid <= read_enable;
      data_upper <= read_upper;
      data_first <= read_first;
      data_last <= read_last;
      data_full <= active_full;
      row_valid <= data_valid;
      row_upper <= data_upper;
      row_first <= data_first;
      row_last <= data_last;
      row_full <= data_full;
    end
  end

  // Row registers and the second half of the row pair
  always_ff @(posedge clk) begin
    row_q <= read_data;
    lower_row <= row_q;
  end

  for (genvar k = 0; k < LANES; k++) begin : g_second
    always_ff @(posedge clk) begin
      second_lower[k] <= lower_row[k + 2];
      second_upper[k] <= row_q[k + 2];
    end
  end

  assign first_pairs = row_valid & row_upper;

  // Lane inputs
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    always_ff @(posedge clk) begin
      lane_lower_bin[k] <= second_pairs ? second_lower[k] : lower_row[k];
      lane_upper_bin[k] <= second_pairs ? second_upper[k] : row_q[k];
    end
  end

  always_ff @(posedge clk) begin
    lane_lower_matrix <= lower_matrix;
    lane_upper_matrix <= upper_matrix;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_pairs <= 1'b0;
      second_last <= 1'b0;
      second_full <= 1'b0;
      lane_valid <= 1'b0;
      lane_first <= 1'b0;
      lane_last <= 1'b0;
      lane_full <= 1'b0;
    end else begin
      second_pairs <= first_pairs;
      second_last <= row_last;
      second_full <= row_full;
      lane_valid <= first_pairs | second_pairs;
      lane_first <= first_pairs & row_first;
      lane_last <= second_pairs & second_last;
      lane_full <= second_full;
    end
  end

endmodule
