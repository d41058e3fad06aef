// Scan shift and capture of the laid-out top with its partitions

`timescale 1ns/10ps

module scan_shift_tb;

  localparam real PERIOD = 10.0;
  localparam int SRAM_MACROS = 18;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;
  wire ring_out_frame;
  wire [7:0] ring_out_data;
  wire tcorr_valid;
  wire [15:0] tcorr_data;

  ted_top dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bin_data('0),
    .bin_valid(1'b0),
    .bin_start(1'b0),
    .coef_data('0),
    .coef_group('0),
    .coef_valid(1'b0),
    .ring_in_data('0),
    .ring_in_frame(1'b0),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .tcorr_data(tcorr_data),
    .tcorr_valid(tcorr_valid)
  );

  // Chain lengths, and each chain's flops in shift order (bit j is the
  // j-th flop from scan_in), written from the layout's chain reports
  `include "scan_chains.svh"

  // Both clocks are the tester's, in phase
  always #(PERIOD / 2) core_clk = ~core_clk;
  always #(PERIOD / 2) ring_clk = ~ring_clk;

  logic loaded [CHAINS][SHIFT_CYCLES];
  logic unloaded [CHAINS][SHIFT_CYCLES];
  logic [LONGEST-1:0] state_before [CHAINS];
  logic [LONGEST-1:0] state_after [CHAINS];
  logic [LONGEST-1:0] data_before [CHAINS];
  int seed;
  int shift_checked = 0;
  int shift_errors = 0;
  int unload_checked = 0;
  int unload_errors = 0;
  int unload_unknown = 0;
  int captured = 0;
  int held = 0;
  int capture_errors = 0;
  int sram_macros = 0;
  int sram_enable_errors = 0;

  // ASAP7's scan flop has only QN, so every stage inverts, and a bit that
  // has passed an odd number of stages arrives inverted.
  function automatic logic shifted(logic bit_in, int stages);
    return (stages % 2 == 1) ? ~bit_in : bit_in;
  endfunction

  task automatic report_error(string phase, int chain, int cycle, logic seen, logic expected);
    if (shift_errors + unload_errors + capture_errors < 20) begin
      $display("MISMATCH %s chain %0d cycle %0d: scan_out %b, expected %b", phase, chain, cycle, seen, expected);
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int c = 0; c < CHAINS; c++) begin
      for (int n = 0; n < SHIFT_CYCLES; n++) begin
        loaded[c][n] = 1'($urandom);
        unloaded[c][n] = 1'($urandom);
      end
    end

    // Load: bit n goes in before edge n+1 and is out at scan_out after edge n+LENGTH
    for (int n = 0; n < SHIFT_CYCLES; n++) begin
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = loaded[c][n];
      end
      @(posedge core_clk);
      #(PERIOD / 4);
      for (int c = 0; c < CHAINS; c++) begin
        if (n + 1 >= LENGTH[c]) begin
          logic expected;
          expected = shifted(loaded[c][n + 1 - LENGTH[c]], LENGTH[c]);
          shift_checked++;
          if (scan_out[c] !== expected) begin
            shift_errors++;
            report_error("load", c, n + 1, scan_out[c], expected);
          end
        end
      end
      @(negedge core_clk);
      if ((n + 1) % 1000 == 0) begin
        $display("load: %0d of %0d edges", n + 1, SHIFT_CYCLES);
      end
    end

    // Capture: scan_en falls in mid-cycle, one functional edge, scan_en rises again
    scan_en = 1'b0;
    #(PERIOD / 2 - 0.5);
    for (int c = 0; c < CHAINS; c++) begin
      state_before[c] = chain_state[c];
      data_before[c] = chain_data[c];
    end
    @(posedge core_clk);
    #(PERIOD / 4);
    for (int c = 0; c < CHAINS; c++) begin
      state_after[c] = chain_state[c];
    end
    for (int c = 0; c < CHAINS; c++) begin
      for (int j = 0; j < LENGTH[c]; j++) begin
        if (state_after[c][j] === data_before[c][j] && state_after[c][j] !== state_before[c][j]) begin
          captured++;
        end else if (state_after[c][j] === state_before[c][j]) begin
          held++;
        end else if (!$isunknown(data_before[c][j])) begin
          capture_errors++;
        end
      end
    end
    @(negedge core_clk);
    scan_en = 1'b1;

    // Unload: after m edges the chain's last flop holds what flop LENGTH-1-m captured
    for (int m = 0; m < SHIFT_CYCLES; m++) begin
      for (int c = 0; c < CHAINS; c++) begin
        logic expected;
        if (m < LENGTH[c]) begin
          expected = ~shifted(state_after[c][LENGTH[c] - 1 - m], m);
        end else begin
          expected = shifted(unloaded[c][m - LENGTH[c]], LENGTH[c]);
        end
        if (!$isunknown(expected)) begin
          unload_checked++;
          if (scan_out[c] !== expected) begin
            unload_errors++;
            report_error("unload", c, m, scan_out[c], expected);
          end
        end else begin
          unload_unknown++;
        end
        scan_in[c] = unloaded[c][m];
      end
      @(posedge core_clk);
      @(negedge core_clk);
    end

    for (int c = 0; c < CHAINS; c++) begin
      $display("CHAIN %0d length %0d", c, LENGTH[c]);
    end
    $display("FIGURE scan_shift_bits_checked %0d", shift_checked);
    $display("FIGURE scan_shift_errors %0d", shift_errors);
    $display("FIGURE scan_capture_flops_changed %0d", captured);
    $display("FIGURE scan_capture_flops_held %0d", held);
    $display("FIGURE scan_capture_errors %0d", capture_errors);
    $display("FIGURE scan_unload_bits_checked %0d", unload_checked);
    $display("FIGURE scan_unload_bits_unknown %0d", unload_unknown);
    $display("FIGURE scan_unload_errors %0d", unload_errors);
    $display("FIGURE scan_sram_macros %0d", sram_macros);
    $display("FIGURE scan_sram_enable_errors %0d", sram_enable_errors);
    if (shift_checked > 0 && unload_checked > 0 && captured > 0 && sram_macros == SRAM_MACROS
        && shift_errors == 0 && unload_errors == 0 && capture_errors == 0 && sram_enable_errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule

// SRAM enables in scan test
// test_mode holds both enables of every macro low, through shift and capture
// alike. They are looked at in mid-cycle, where the next edge samples them.
module scan_sram_enable_check (
  input logic rclk,
  input logic wclk,
  input logic ren_in,
  input logic wen_in
);

  initial begin
    scan_shift_tb.sram_macros++;
  end

  always @(negedge rclk) begin
    if (ren_in !== 1'b0) begin
      if (scan_shift_tb.sram_enable_errors < 10) begin
        $display("MISMATCH %m: ren_in %b while test_mode is high", ren_in);
      end
      scan_shift_tb.sram_enable_errors++;
    end
  end

  always @(negedge wclk) begin
    if (wen_in !== 1'b0) begin
      if (scan_shift_tb.sram_enable_errors < 10) begin
        $display("MISMATCH %m: wen_in %b while test_mode is high", wen_in);
      end
      scan_shift_tb.sram_enable_errors++;
    end
  end

endmodule

bind fakeregfile_32x46 scan_sram_enable_check u_scan_enable_check (
  .rclk(rclk),
  .wclk(wclk),
  .ren_in(ren_in),
  .wen_in(wen_in)
);
