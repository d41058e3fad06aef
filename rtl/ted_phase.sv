// Phase of the determinant and block qualification. The first stage finds the
// second normalization's shift and the magnitudes for the floor test, the second
// shifts D to 16 bits and folds it into the right half-plane. Six stages of two
// CORDIC vectoring iterations each then turn the folded vector onto the x axis,
// and the accumulated angle is the phase error.

module ted_phase
  import ted_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         valid_in,
  input  logic                         full_in,
  input  logic signed [DET_BITS-1:0]   det_re,
  input  logic signed [DET_BITS-1:0]   det_im,
  input  logic [15:0]                  floor_level,
  output logic                         valid_out,
  output logic                         full_out,
  output logic                         qualified,
  output logic signed [ANGLE_BITS-1:0] phase_error
);

  localparam int FOLD_BITS = 16;
  localparam int SHIFT_BITS = $clog2(DET_BITS - FOLD_BITS + 1);
  localparam int STAGES = CORDIC_ITERATIONS / 2;
  localparam int DEPTH = STAGES + 2;

  logic [DET_BITS-1:0]          magnitude_bits;
  logic [SHIFT_BITS-1:0]        shift;
  logic [DET_BITS-1:0]          absolute_re;
  logic [DET_BITS-1:0]          absolute_im;

  logic signed [DET_BITS-1:0]   held_re;
  logic signed [DET_BITS-1:0]   held_im;
  logic [SHIFT_BITS-1:0]        held_shift;
  logic [15:0]                  coarse_re;
  logic [15:0]                  coarse_im;
  logic signed [FOLD_BITS-1:0]  shifted_re;
  logic signed [FOLD_BITS-1:0]  shifted_im;

  logic signed [CORDIC_BITS-1:0] x [STAGES+1];
  logic signed [CORDIC_BITS-1:0] y [STAGES+1];
  logic [ANGLE_BITS-1:0]         z [STAGES+1];

  logic [DEPTH-1:0]             valid_stage;
  logic [DEPTH-1:0]             full_stage;
  logic [DEPTH-2:0]             qualified_stage;

  // Normalization shift
  assign magnitude_bits = (det_re ^ {DET_BITS{det_re[DET_BITS-1]}}) | (det_im ^ {DET_BITS{det_im[DET_BITS-1]}});

  always_comb begin
    shift = '0;
    for (int b = FOLD_BITS - 1; b < DET_BITS; b++) begin
      if (magnitude_bits[b]) begin
        shift = SHIFT_BITS'(b - (FOLD_BITS - 2));
      end
    end
  end

  assign absolute_re = det_re[DET_BITS-1] ? DET_BITS'(-det_re) : det_re;
  assign absolute_im = det_im[DET_BITS-1] ? DET_BITS'(-det_im) : det_im;

  always_ff @(posedge clk) begin
    held_re <= det_re;
    held_im <= det_im;
    held_shift <= shift;
    coarse_re <= 16'(absolute_re >> 10);
    coarse_im <= 16'(absolute_im >> 10);
  end

  // Shift, fold and floor test
  assign shifted_re = FOLD_BITS'(held_re >>> held_shift);
  assign shifted_im = FOLD_BITS'(held_im >>> held_shift);

  always_ff @(posedge clk) begin
    if (shifted_re < 0) begin
      x[0] <= -CORDIC_BITS'(shifted_re);
      y[0] <= -CORDIC_BITS'(shifted_im);
      z[0] <= 16'h8000;
    end else begin
      x[0] <= CORDIC_BITS'(shifted_re);
      y[0] <= CORDIC_BITS'(shifted_im);
      z[0] <= '0;
    end
  end

  always_ff @(posedge clk) begin
    qualified_stage[0] <= full_stage[0] && (coarse_re >= floor_level || coarse_im >= floor_level);
    qualified_stage[DEPTH-2:1] <= qualified_stage[DEPTH-3:0];
  end

  // Two vectoring iterations a stage
  for (genvar s = 0; s < STAGES; s++) begin : g_cordic
    localparam int FIRST = 2 * s;
    localparam int SECOND = 2 * s + 1;

    logic signed [CORDIC_BITS-1:0] x_middle;
    logic signed [CORDIC_BITS-1:0] y_middle;
    logic [ANGLE_BITS-1:0]         z_middle;

    always_comb begin
      if (!y[s][CORDIC_BITS-1]) begin
        x_middle = x[s] + (y[s] >>> FIRST);
        y_middle = y[s] - (x[s] >>> FIRST);
        z_middle = z[s] + CORDIC_ANGLES[FIRST];
      end else begin
        x_middle = x[s] - (y[s] >>> FIRST);
        y_middle = y[s] + (x[s] >>> FIRST);
        z_middle = z[s] - CORDIC_ANGLES[FIRST];
      end
    end

    always_ff @(posedge clk) begin
      if (!y_middle[CORDIC_BITS-1]) begin
        x[s+1] <= x_middle + (y_middle >>> SECOND);
        y[s+1] <= y_middle - (x_middle >>> SECOND);
        z[s+1] <= z_middle + CORDIC_ANGLES[SECOND];
      end else begin
        x[s+1] <= x_middle - (y_middle >>> SECOND);
        y[s+1] <= y_middle + (x_middle >>> SECOND);
        z[s+1] <= z_middle - CORDIC_ANGLES[SECOND];
      end
    end
  end

  assign phase_error = z[STAGES];

  // Block valid and flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[DEPTH-2:0], valid_in};
    end
  end

  always_ff @(posedge clk) begin
    full_stage <= {full_stage[DEPTH-2:0], full_in};
  end

  assign valid_out = valid_stage[DEPTH-1];
  assign full_out = full_stage[DEPTH-1];
  assign qualified = qualified_stage[DEPTH-2];

endmodule
