// Bin store: three 32x46 register files used in lockstep as one 138-bit memory

module ted_sram
  import ted_pkg::*;
(
  input  logic                    clk,
  input  logic                    test_mode,
  input  logic                    write_enable,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [ROW_BITS-1:0]     write_data,
  input  logic                    read_enable,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [ROW_BITS-1:0]     read_data
);

  localparam int MACROS = 3;
  localparam int MACRO_BITS = 46;
  localparam int WORD_BITS = MACROS * MACRO_BITS;

  logic [WORD_BITS-1:0] word_in;
  logic [WORD_BITS-1:0] word_out;
  logic                 macro_write;
  logic                 macro_read;

  // Scan test holds both ports idle
  assign macro_write = write_enable & ~test_mode;
  assign macro_read = read_enable & ~test_mode;

  // Bits above the row are written as zero
  assign word_in = WORD_BITS'(write_data);
  assign read_data = word_out[ROW_BITS-1:0];

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    fakeregfile_32x46 u_regfile (
      .rdata_out (word_out[m*MACRO_BITS +: MACRO_BITS]),
      .raddr_in  (read_address),
      .ren_in    (macro_read),
      .wdata_in  (word_in[m*MACRO_BITS +: MACRO_BITS]),
      .waddr_in  (write_address),
      .wen_in    (macro_write),
      .wmask_in  ({MACRO_BITS{1'b1}}),
      .rclk      (clk),
      .wclk      (clk)
    );
  end

endmodule
