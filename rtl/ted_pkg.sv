// Sizes shared by the partition and the top

package ted_pkg;

  // Lanes per partition, 1 or 2
  localparam int LANES = 2;

  // Bins and the bin store
  localparam int SAMPLE_BITS = 8;
  localparam int BIN_BITS = 4 * SAMPLE_BITS;
  localparam int ROW_BINS = 4;
  localparam int ROW_BITS = ROW_BINS * BIN_BITS;
  localparam int BLOCK_ROWS = 12;
  localparam int ADDRESS_BITS = 5;

  // Coefficient groups
  localparam int COEF_BITS = 6;
  localparam int GROUP_BITS = 8 * COEF_BITS;
  localparam int SLOTS = 12;
  localparam int PAIR_INDEX_BITS = 6;

  // Lane results
  localparam int DEMUX_BITS = 10;
  localparam int CORR_BITS = 26;
  localparam int CORR_WORDS = 8;

  // Top arithmetic
  localparam int SUM_BITS = 28;
  localparam int NORM_BITS = 12;
  localparam int DET_BITS = 26;
  localparam int ANGLE_BITS = 16;
  localparam int CORDIC_BITS = 18;
  localparam int CORDIC_ITERATIONS = 12;
  localparam int INTEGRATOR_BITS = 24;

  // atan(2^-i) in units of 2^-16 of a turn
  localparam logic [ANGLE_BITS-1:0] CORDIC_ANGLES [CORDIC_ITERATIONS] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326,
    16'd163, 16'd81, 16'd41, 16'd20, 16'd10, 16'd5
  };

endpackage
