// Sum of the lanes' closed sums and the correlation port registers

module ted_lane_sum
  import ted_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic [LANES-1:0][CORR_WORDS*CORR_BITS-1:0] lane_sums,
  input  logic [LANES-1:0]                           lane_closed,
  input  logic [LANES-1:0]                           lane_closed_full,
  output logic [CORR_WORDS*CORR_BITS-1:0]            corr_data,
  output logic                                       corr_full,
  output logic                                       corr_valid
);

  logic [CORR_WORDS*CORR_BITS-1:0] total;
  logic                            closed;

  always_comb begin
    for (int w = 0; w < CORR_WORDS; w++) begin
      total[w*CORR_BITS +: CORR_BITS] = '0;
      for (int k = 0; k < LANES; k++) begin
        total[w*CORR_BITS +: CORR_BITS] = total[w*CORR_BITS +: CORR_BITS] + lane_sums[k][w*CORR_BITS +: CORR_BITS];
      end
    end
  end

  // The lanes close together
  assign closed = &lane_closed;

  // Port registers, held until the next block closes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corr_data <= '0;
      corr_full <= 1'b0;
      corr_valid <= 1'b0;
    end else begin
      corr_valid <= closed;
      if (closed) begin
        corr_data <= total;
        corr_full <= &lane_closed_full;
      end
    end
  end

endmodule
