// Input registers for the bins and the write side of the bin store. Each valid
// row of a block is written to word r of the half that the block's parity
// selects, even blocks to words 0 to 11 and odd blocks to words 16 to 27. The
// write of row 6 is flagged so that the read sequencer can start on the block.

module ted_bin_input
  import ted_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [ROW_BITS-1:0]     bin_data,
  input  logic                    bin_valid,
  input  logic                    bin_start,
  output logic                    write_enable,
  output logic [ADDRESS_BITS-1:0] write_address,
  output logic [ROW_BITS-1:0]     write_data,
  output logic                    write_half,
  output logic                    row_six_written
);

  logic [ROW_BITS-1:0] data_q;
  logic                valid_q;
  logic                start_q;
  logic                in_block;
  logic [3:0]          next_row;
  logic                block_half;
  logic [3:0]          row;

  // Pin registers
  always_ff @(posedge clk) begin
    data_q <= bin_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      start_q <= 1'b0;
    end else begin
      valid_q <= bin_valid;
      start_q <= bin_start;
    end
  end

  // Row and half of the registered bins
  assign write_enable = valid_q & (start_q | in_block);
  assign row = start_q ? 4'd0 : next_row;
  assign write_half = start_q ? ~block_half : block_half;
  assign write_address = {write_half, row};
  assign write_data = data_q;
  assign row_six_written = write_enable & (row == 4'd6);

  // Block tracking
  // The half resets to odd to make the first block after a reset even.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_block <= 1'b0;
      next_row <= 4'd0;
      block_half <= 1'b1;
    end else if (write_enable) begin
      in_block <= (row != 4'(BLOCK_ROWS - 1));
      next_row <= row + 4'd1;
      block_half <= write_half;
    end
  end

endmodule
