// Proportional-integral loop filter. While the registered loop enable is 0 the
// integrator is held at the preset and every block's correction is 0. With the
// loop closed, a qualified block adds its scaled phase error to the saturating
// integrator and gives a proportional term, an unqualified one holds the
// integrator and gives none. The correction is the proportional term plus the
// new integrator's high part, saturated to 16 bits, and leaves from the output
// register one cycle later.

module ted_loop_filter
  import ted_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         valid_in,
  input  logic                         full_in,
  input  logic                         qualified,
  input  logic signed [ANGLE_BITS-1:0] phase_error,
  input  logic                         enable,
  input  logic                         open_strobe,
  input  logic [15:0]                  preset,
  input  logic [3:0]                   kp_shift,
  input  logic [3:0]                   ki_shift,
  output logic                         tcorr_valid,
  output logic [ANGLE_BITS-1:0]        tcorr_data,
  output logic [3*16-1:0]              status
);

  localparam logic signed [INTEGRATOR_BITS-1:0] INTEGRATOR_MAX = {1'b0, {(INTEGRATOR_BITS-1){1'b1}}};
  localparam logic signed [INTEGRATOR_BITS-1:0] INTEGRATOR_MIN = {1'b1, {(INTEGRATOR_BITS-1){1'b0}}};
  localparam logic signed [ANGLE_BITS-1:0] CORRECTION_MAX = {1'b0, {(ANGLE_BITS-1){1'b1}}};
  localparam logic signed [ANGLE_BITS-1:0] CORRECTION_MIN = {1'b1, {(ANGLE_BITS-1){1'b0}}};

  logic                              loop_enable;
  logic signed [INTEGRATOR_BITS-1:0] increment;
  logic signed [INTEGRATOR_BITS:0]   integrator_sum;
  logic signed [INTEGRATOR_BITS-1:0] integrator_next;
  logic signed [INTEGRATOR_BITS-1:0] integrator;
  logic signed [ANGLE_BITS-1:0]      proportional;
  logic                              update_valid;
  logic                              update_enable;
  logic signed [ANGLE_BITS:0]        correction_sum;
  logic [ANGLE_BITS-1:0]             last_error;
  logic                              last_qualified;
  logic                              last_full;
  logic [7:0]                        correction_count;

  // Loop enable
  // A reload that carries an open holds the loop open for one cycle, so that the
  // integrator restarts from that reload's preset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_enable <= 1'b0;
    end else begin
      loop_enable <= enable && !open_strobe;
    end
  end

  // Integrator
  assign increment = $signed({phase_error, 8'b0}) >>> ki_shift;
  assign integrator_sum = (INTEGRATOR_BITS+1)'(integrator) + (INTEGRATOR_BITS+1)'(increment);

  always_comb begin
    if (integrator_sum[INTEGRATOR_BITS] == integrator_sum[INTEGRATOR_BITS-1]) begin
      integrator_next = integrator_sum[INTEGRATOR_BITS-1:0];
    end else if (integrator_sum[INTEGRATOR_BITS]) begin
      integrator_next = INTEGRATOR_MIN;
    end else begin
      integrator_next = INTEGRATOR_MAX;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      integrator <= '0;
    end else if (!loop_enable) begin
      integrator <= {preset, 8'b0};
    end else if (valid_in && qualified) begin
      integrator <= integrator_next;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_in && loop_enable && qualified) begin
      proportional <= phase_error >>> kp_shift;
    end else if (valid_in) begin
      proportional <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= valid_in;
    end
  end

  // The loop enable travels with the block to its correction
  always_ff @(posedge clk) begin
    if (valid_in) begin
      update_enable <= loop_enable;
    end
  end

  // Correction register
  assign correction_sum = (ANGLE_BITS+1)'(proportional) + (ANGLE_BITS+1)'($signed(integrator[INTEGRATOR_BITS-1 -: ANGLE_BITS]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tcorr_valid <= 1'b0;
      tcorr_data <= '0;
    end else begin
      tcorr_valid <= update_valid;
      if (update_valid) begin
        if (!update_enable) begin
          tcorr_data <= '0;
        end else if (correction_sum[ANGLE_BITS] == correction_sum[ANGLE_BITS-1]) begin
          tcorr_data <= correction_sum[ANGLE_BITS-1:0];
        end else if (correction_sum[ANGLE_BITS]) begin
          tcorr_data <= CORRECTION_MIN;
        end else begin
          tcorr_data <= CORRECTION_MAX;
        end
      end
    end
  end

  // Status words for the ring
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_error <= '0;
      last_qualified <= 1'b0;
      last_full <= 1'b0;
      correction_count <= '0;
    end else if (valid_in) begin
      last_error <= phase_error;
      last_qualified <= qualified;
      last_full <= full_in;
      correction_count <= correction_count + 8'd1;
    end
  end

  assign status = {correction_count, 6'b0, last_full, last_qualified, integrator[INTEGRATOR_BITS-1 -: 16], last_error};

endmodule
