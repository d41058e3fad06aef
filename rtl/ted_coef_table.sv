// Coefficient tables of the partition. Groups addressed to this partition are
// written whole into a shadow table of 12 slots, each slot marked as written
// until the next core reset. At the lane-side block start the shadow table and
// its full flag are copied into the active table, from which the matrices of one
// row pair are selected at a time.

module ted_coef_table
  import ted_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic [2:0]                 partition_index,
  input  logic [2*GROUP_BITS-1:0]    coef_data,
  input  logic [PAIR_INDEX_BITS-1:0] coef_group,
  input  logic                       coef_valid,
  input  logic                       block_start,
  input  logic                       select_enable,
  input  logic [2:0]                 select_pair,
  output logic [GROUP_BITS-1:0]      lower_matrix,
  output logic [GROUP_BITS-1:0]      upper_matrix,
  output logic                       active_full,
  output logic                       shadow_full
);

  logic [2*GROUP_BITS-1:0]    data_q;
  logic [PAIR_INDEX_BITS-1:0] group_q;
  logic                       valid_q;
  logic [PAIR_INDEX_BITS-1:0] slot_offset;
  logic [GROUP_BITS-1:0]      group_data;
  logic [SLOTS-1:0]           slot_write;
  logic [SLOTS-1:0]           slot_clk;
  logic [SLOTS-1:0]           written;
  logic [GROUP_BITS-1:0]      shadow [SLOTS];
  logic [GROUP_BITS-1:0]      active [SLOTS];
  logic                       active_clk;
  logic [GROUP_BITS-1:0]      selected_lower;
  logic [GROUP_BITS-1:0]      selected_upper;

  // Pin registers
  always_ff @(posedge clk) begin
    data_q <= coef_data;
    group_q <= coef_group;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= coef_valid;
    end
  end

  // Slot s takes pair 3s + p/2, the low group in even partitions
  assign slot_offset = group_q - PAIR_INDEX_BITS'(partition_index[2:1]);
  assign group_data = partition_index[0] ? data_q[2*GROUP_BITS-1:GROUP_BITS] : data_q[GROUP_BITS-1:0];

  // Shadow table
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    assign slot_write[s] = valid_q & (slot_offset == PAIR_INDEX_BITS'(3 * s));

    ted_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_write[s] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[s])
    );

    logic [GROUP_BITS-1:0] slot_data;
    logic                  slot_written;

    always_ff @(posedge slot_clk[s]) begin
      if (!rst_n) begin
        slot_data <= '0;
        slot_written <= 1'b0;
      end else begin
        slot_data <= group_data;
        slot_written <= 1'b1;
      end
    end

    assign shadow[s] = slot_data;
    assign written[s] = slot_written;
  end

  assign shadow_full = &written;

  // Active table
  ted_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (block_start | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (!rst_n) begin
      active <= '{default: '0};
      active_full <= 1'b0;
    end else begin
      active <= shadow;
      active_full <= shadow_full;
    end
  end

  // Matrices of one row pair
  always_comb begin
    selected_lower = '0;
    selected_upper = '0;
    for (int c = 0; c < SLOTS / 2; c++) begin
      if (select_pair == 3'(c)) begin
        selected_lower = active[c];
        selected_upper = active[c + SLOTS / 2];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (select_enable) begin
      lower_matrix <= selected_lower;
      upper_matrix <= selected_upper;
    end
  end

endmodule
