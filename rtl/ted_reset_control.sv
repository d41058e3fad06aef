// Reset synchronizers and the registered resets of the top and the partitions

module ted_reset_control (
  input  logic       core_clk,
  input  logic       ring_clk,
  input  logic       core_rst_n,
  input  logic       ring_rst_n,
  input  logic       test_mode,
  output logic       core_reset_n,
  output logic       ring_reset_n,
  output logic [5:0] partition_core_reset_n,
  output logic [5:0] partition_ring_reset_n
);

  logic core_reset_sync_n;
  logic ring_reset_sync_n;

  // Synchronizers
  ted_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_reset_sync_n)
  );

  ted_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (ring_reset_sync_n)
  );

  // One register for the top and one for each partition
  always_ff @(posedge core_clk) begin
    core_reset_n <= core_reset_sync_n;
    partition_core_reset_n <= {6{core_reset_sync_n}};
  end

  always_ff @(posedge ring_clk) begin
    ring_reset_n <= ring_reset_sync_n;
    partition_ring_reset_n <= {6{ring_reset_sync_n}};
  end

endmodule
