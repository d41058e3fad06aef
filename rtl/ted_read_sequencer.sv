// Read sequencer of the bin store. Once row 6 of a block is written it reads
// rows 0, 6, 1, 7 and so on to 5, 11, one a cycle, so that each lower row is
// followed by its upper partner. The read of row 0 is the lane-side block start,
// and one cycle after each upper read the coefficients of that row pair are
// selected from the active table.

module ted_read_sequencer
  import ted_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    row_six_written,
  input  logic                    write_half,
  output logic                    read_enable,
  output logic [ADDRESS_BITS-1:0] read_address,
  output logic                    read_upper,
  output logic                    read_first,
  output logic                    read_last,
  output logic                    block_start,
  output logic                    select_enable,
  output logic [2:0]              select_pair
);

  logic       busy;
  logic [3:0] step;
  logic [3:0] next_step;
  logic       read_half;
  logic [2:0] pair;

  // Even steps read lower rows, odd steps their partners
  function automatic logic [3:0] row_of(input logic [3:0] step_number);
    if (step_number[0]) begin
      return {1'b0, step_number[3:1]} + 4'd6;
    end
    return {1'b0, step_number[3:1]};
  endfunction

  // Step through the twelve reads
  // The address is registered so that the macro pins are driven straight from flops.
  assign next_step = step + 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= 4'd0;
      read_half <= 1'b0;
      read_address <= '0;
    end else if (row_six_written) begin
      busy <= 1'b1;
      step <= 4'd0;
      read_half <= write_half;
      read_address <= {write_half, row_of(4'd0)};
    end else if (busy) begin
      busy <= (step != 4'(BLOCK_ROWS - 1));
      step <= next_step;
      read_address <= {read_half, row_of(next_step)};
    end
  end

  assign pair = step[3:1];
  assign read_enable = busy;
  assign read_upper = step[0];
  assign read_first = (pair == 3'd0);
  assign read_last = (step == 4'(BLOCK_ROWS - 1));
  assign block_start = busy & (step == 4'd0);

  // Coefficient select
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_enable <= 1'b0;
      select_pair <= 3'd0;
    end else begin
      select_enable <= busy & step[0];
      select_pair <= pair;
    end
  end

endmodule
