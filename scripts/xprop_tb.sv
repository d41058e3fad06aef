// Control outputs of the netlist after reset, from an unknown start

`timescale 1ns/1ps

module xprop_tb;

  localparam real CORE_PERIOD = 0.678;
  localparam real RING_PERIOD = 8.0;
  localparam int BLOCKS = 4;
  localparam int ROWS = 12;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [767:0] bin_data = '0;
  logic bin_valid = 1'b0;
  logic bin_start = 1'b0;
  logic [95:0] coef_data = '0;
  logic [5:0] coef_group = '0;
  logic coef_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_in_frame = 1'b0;
  wire [7:0] ring_out_data;
  wire ring_out_frame;
  wire [15:0] tcorr_data;
  wire tcorr_valid;
  wire [8:0] scan_out;

  ted_top dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(9'b0),
    .scan_out(scan_out),
    .bin_data(bin_data),
    .bin_valid(bin_valid),
    .bin_start(bin_start),
    .coef_data(coef_data),
    .coef_group(coef_group),
    .coef_valid(coef_valid),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .tcorr_data(tcorr_data),
    .tcorr_valid(tcorr_valid)
  );

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  // Each domain counts as reset three of its cycles after its reset is
  // asserted, as in the verification plan.
  int core_reset_cycles = 0;
  int ring_reset_cycles = 0;
  bit core_applied = 1'b0;
  bit ring_applied = 1'b0;
  int unknown_samples = 0;
  int unknown_before_reset = 0;
  int core_samples = 0;
  int ring_samples = 0;
  int corrections = 0;
  int frames = 0;
  int seed;

  task automatic unknown(string name, logic [8:0] value);
    if (unknown_samples < 20) begin
      $display("UNKNOWN at %0.3f ns: %s = %b", $realtime, name, value);
    end
    unknown_samples++;
  endtask

  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      core_reset_cycles++;
    end
    core_applied = core_applied || core_reset_cycles >= 3;
    if (!core_applied && $isunknown(tcorr_valid)) begin
      unknown_before_reset++;
    end
    if (core_applied && ring_applied) begin
      core_samples++;
      if ($isunknown(tcorr_valid)) begin
        unknown("tcorr_valid", 9'(tcorr_valid));
      end
      if ($isunknown(scan_out[7:0])) begin
        unknown("scan_out[7:0]", 9'(scan_out[7:0]));
      end
    end
    if (tcorr_valid === 1'b1) begin
      corrections++;
    end
  end

  always @(negedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_reset_cycles++;
    end
    ring_applied = ring_applied || ring_reset_cycles >= 3;
    if (core_applied && ring_applied) begin
      ring_samples++;
      if ($isunknown(ring_out_frame)) begin
        unknown("ring_out_frame", 9'(ring_out_frame));
      end
      if ($isunknown(scan_out[8])) begin
        unknown("scan_out[8]", 9'(scan_out[8]));
      end
    end
    if (ring_out_frame === 1'b1) begin
      frames++;
    end
  end

  // Inputs change at the falling edge of their clock
  task automatic core_cycles(int count);
    repeat (count) begin
      @(negedge core_clk);
    end
  endtask

  task automatic ring_byte(logic frame, logic [7:0] data);
    @(negedge ring_clk);
    ring_in_frame = frame;
    ring_in_data = data;
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // Both resets from the start, released after ten ring cycles
    repeat (10) begin
      @(negedge ring_clk);
    end
    ring_rst_n = 1'b1;
    core_cycles(3);
    core_rst_n = 1'b1;
    core_cycles(20);
    repeat (4) begin
      @(negedge ring_clk);
    end

    // Loop enable and a status read on the ring, while blocks and coefficients arrive
    fork
      begin
        ring_byte(1'b1, 8'he0);
        ring_byte(1'b0, 8'h01);
        ring_byte(1'b0, 8'h00);
        ring_byte(1'b1, 8'h65);
        ring_byte(1'b0, 8'h00);
        ring_byte(1'b0, 8'h00);
        ring_byte(1'b0, 8'h00);
      end
      begin
        for (int block = 0; block < BLOCKS; block++) begin
          for (int row = 0; row < ROWS; row++) begin
            @(negedge core_clk);
            bin_valid = 1'b1;
            bin_start = (row == 0);
            for (int word = 0; word < 24; word++) begin
              bin_data[word * 32 +: 32] = $urandom;
            end
            coef_valid = 1'b1;
            coef_group = 6'($urandom_range(35));
            coef_data = {$urandom, $urandom, $urandom};
          end
        end
        @(negedge core_clk);
        bin_valid = 1'b0;
        bin_start = 1'b0;
        coef_valid = 1'b0;
      end
    join

    // Every block's correction comes within the loop latency
    core_cycles(120);
    repeat (4) begin
      @(negedge ring_clk);
    end

    $display("FIGURE xprop_core_samples %0d", core_samples);
    $display("FIGURE xprop_ring_samples %0d", ring_samples);
    $display("FIGURE xprop_unknown_before_reset %0d", unknown_before_reset);
    $display("FIGURE xprop_unknown_samples %0d", unknown_samples);
    $display("FIGURE xprop_corrections %0d", corrections);
    $display("FIGURE xprop_ring_frames %0d", frames);
    // An unknown tcorr_valid before the reset shows that the run started from X
    if (core_samples > 0 && ring_samples > 0 && unknown_before_reset > 0 && unknown_samples == 0
        && corrections == BLOCKS) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL");
    end
    $finish;
  end

endmodule
