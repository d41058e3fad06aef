// Register ring node. The ring side passes the byte stream on with one cycle of
// delay, answers reads, takes writes addressed to this node and holds the master
// copy of the RW registers. One four-phase handshake reloads the core-domain copy
// from a holding register, and a second one brings snapshots of the core's status
// words back to the ring side. A node can also hold RW registers above its
// status registers, and a sticky flag that marks every write of 0 to bit 0 of
// register 0 travels with the next reload as a one-cycle core-domain strobe.

module ted_ring_node #(
  parameter int CONFIG_REGS = 1,
  parameter int STATUS_REGS = 1,
  parameter logic [CONFIG_REGS*16-1:0] CONFIG_RESET = '0,
  parameter int EXTRA_CONFIG_REGS = 0,
  parameter logic [15:0] EXTRA_CONFIG_RESET = '0,
  parameter bit STICKY_OPEN = 1'b0,
  parameter bit FRESH_RELOAD = 1'b0
) (
  input  logic                                          ring_clk,
  input  logic                                          ring_rst_n,
  input  logic                                          core_clk,
  input  logic                                          core_rst_n,
  input  logic                                          scan_en,
  input  logic [2:0]                                    node,
  input  logic [7:0]                                    ring_in_data,
  input  logic                                          ring_in_frame,
  output logic [7:0]                                    ring_out_data,
  output logic                                          ring_out_frame,
  output logic [(CONFIG_REGS+EXTRA_CONFIG_REGS)*16-1:0] config_core,
  input  logic [STATUS_REGS*16-1:0]                     status_core,
  output logic                                          open_strobe
);

  localparam logic [1:0] OUTSIDE = 2'd0;
  localparam logic [1:0] LOW_BYTE = 2'd1;
  localparam logic [1:0] HIGH_BYTE = 2'd2;

  // RW registers above the status registers
  localparam int EXTRA_BASE = CONFIG_REGS + STATUS_REGS;
  localparam int CONFIG_BITS = (CONFIG_REGS + EXTRA_CONFIG_REGS) * 16;
  localparam logic [CONFIG_BITS-1:0] RESET_VALUE = {{EXTRA_CONFIG_REGS{EXTRA_CONFIG_RESET}}, CONFIG_RESET};

  logic [1:0]                position;
  logic                      frame_write;
  logic                      frame_selected;
  logic [3:0]                frame_register;
  logic [7:0]                held_byte;
  logic [CONFIG_BITS-1:0]    master;
  logic [STATUS_REGS*16-1:0] snapshot;
  logic [15:0]               read_value;
  logic                      low_byte;
  logic                      high_byte;
  logic                      read_selected;
  logic                      extra_selected;
  logic                      write_config;
  logic                      master_clk;

  logic                      reload_request;
  logic                      reload_dirty;
  logic                      reload_acknowledge_ring;
  logic                      reload_wanted_ring;
  logic                      start_reload;
  logic [CONFIG_BITS-1:0]    reload_holding;
  logic                      holding_clk;
  logic                      reload_request_core;
  logic                      reload_acknowledge;
  logic                      reload_wanted;
  logic                      reload_copy;
  logic                      config_clk;

  logic                      snapshot_request;
  logic                      snapshot_acknowledge_ring;
  logic                      snapshot_copy;
  logic                      snapshot_clk;
  logic                      snapshot_request_core;
  logic                      snapshot_acknowledge;
  logic                      snapshot_capture;
  logic [STATUS_REGS*16-1:0] snapshot_holding;
  logic                      capture_clk;

  // Frame decode
  assign low_byte = !ring_in_frame && position == LOW_BYTE;
  assign high_byte = !ring_in_frame && position == HIGH_BYTE;
  assign read_selected = frame_selected && !frame_write;
  assign extra_selected = frame_register >= 4'(EXTRA_BASE) && frame_register < 4'(EXTRA_BASE + EXTRA_CONFIG_REGS);
  assign write_config = high_byte && frame_selected && frame_write && (frame_register < 4'(CONFIG_REGS) || extra_selected);

  always_ff @(posedge ring_clk) begin
    if (ring_in_frame) begin
      frame_write <= ring_in_data[7];
      frame_selected <= ring_in_data[6:4] == node;
      frame_register <= ring_in_data[3:0];
    end
  end

  // Register read
  always_comb begin
    read_value = '0;
    for (int k = 0; k < CONFIG_REGS; k++) begin
      if (frame_register == 4'(k)) begin
        read_value = master[16*k +: 16];
      end
    end
    for (int k = 0; k < STATUS_REGS; k++) begin
      if (frame_register == 4'(CONFIG_REGS + k)) begin
        read_value = snapshot[16*k +: 16];
      end
    end
    for (int k = 0; k < EXTRA_CONFIG_REGS; k++) begin
      if (frame_register == 4'(EXTRA_BASE + k)) begin
        read_value = master[16*(CONFIG_REGS+k) +: 16];
      end
    end
  end

  // The high byte of a read comes from the same sample as the low byte
  always_ff @(posedge ring_clk) begin
    if (low_byte) begin
      held_byte <= frame_write ? ring_in_data : read_value[15:8];
    end
  end

  // Byte stream
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      position <= OUTSIDE;
      ring_out_data <= '0;
      ring_out_frame <= 1'b0;
    end else begin
      if (ring_in_frame) begin
        position <= LOW_BYTE;
      end else if (position == LOW_BYTE) begin
        position <= HIGH_BYTE;
      end else begin
        position <= OUTSIDE;
      end

      ring_out_frame <= ring_in_frame;
      if (low_byte && read_selected) begin
        ring_out_data <= read_value[7:0];
      end else if (high_byte && read_selected) begin
        ring_out_data <= held_byte;
      end else begin
        ring_out_data <= ring_in_data;
      end
    end
  end

  // Master copy
  ted_clock_gate u_master_gate (
    .clk         (ring_clk),
    .enable      (write_config || !ring_rst_n),
    .test_enable (scan_en),
    .gated_clk   (master_clk)
  );

  always_ff @(posedge master_clk) begin
    if (!ring_rst_n) begin
      master <= RESET_VALUE;
    end else begin
      for (int k = 0; k < CONFIG_REGS; k++) begin
        if (frame_register == 4'(k)) begin
          master[16*k +: 16] <= {ring_in_data, held_byte};
        end
      end
      for (int k = 0; k < EXTRA_CONFIG_REGS; k++) begin
        if (frame_register == 4'(EXTRA_BASE + k)) begin
          master[16*(CONFIG_REGS+k) +: 16] <= {ring_in_data, held_byte};
        end
      end
    end
  end

  // Reload, ring side
  ted_sync u_reload_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (reload_acknowledge),
    .q     (reload_acknowledge_ring)
  );

  ted_sync u_reload_wanted_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (reload_wanted),
    .q     (reload_wanted_ring)
  );

  assign start_reload = ring_rst_n && !reload_request && !reload_acknowledge_ring && (reload_dirty || reload_wanted_ring);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      reload_request <= 1'b0;
      reload_dirty <= 1'b1;
    end else begin
      if (start_reload) begin
        reload_request <= 1'b1;
      end else if (reload_acknowledge_ring) begin
        reload_request <= 1'b0;
      end

      if (write_config) begin
        reload_dirty <= 1'b1;
      end else if (start_reload) begin
        reload_dirty <= 1'b0;
      end
    end
  end

  ted_clock_gate u_holding_gate (
    .clk         (ring_clk),
    .enable      (start_reload),
    .test_enable (scan_en),
    .gated_clk   (holding_clk)
  );

  always_ff @(posedge holding_clk) begin
    reload_holding <= master;
  end

  // Reload, core side
  ted_sync u_reload_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (reload_request),
    .q     (reload_request_core)
  );

  // A request that is already high when the core leaves reset may come from a
  // ring side that has not been reset yet, whose holding register holds no
  // written value. With FRESH_RELOAD the core copies only a request that it
  // has seen rise after its reset, once the synchronizer has settled. The
  // skipped request is still acknowledged, and the reload that the core
  // reset asks for follows it.
  if (FRESH_RELOAD) begin : g_fresh
    logic [1:0] settle;
    logic       reload_armed;

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        settle <= 2'b00;
        reload_armed <= 1'b0;
      end else begin
        settle <= {settle[0], 1'b1};
        if (settle[1] && !reload_request_core) begin
          reload_armed <= 1'b1;
        end
      end
    end

    assign reload_copy = core_rst_n && reload_armed && reload_request_core && !reload_acknowledge;
  end else begin : g_any_reload
    assign reload_copy = core_rst_n && reload_request_core && !reload_acknowledge;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      reload_acknowledge <= 1'b0;
      reload_wanted <= 1'b1;
    end else begin
      reload_acknowledge <= reload_request_core;
      if (reload_copy) begin
        reload_wanted <= 1'b0;
      end
    end
  end

  ted_clock_gate u_config_gate (
    .clk         (core_clk),
    .enable      (reload_copy || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!core_rst_n) begin
      config_core <= RESET_VALUE;
    end else begin
      config_core <= reload_holding;
    end
  end

  // Sticky open flag
  // A write of 0 to bit 0 of register 0 sets the flag until the holding register
  // takes it, so a write of 1 that follows before the reload never hides the
  // open. A write in the cycle of that load keeps the flag for the next reload.
  if (STICKY_OPEN) begin : g_open
    logic open_write;
    logic open_flag;
    logic open_holding;

    assign open_write = write_config && frame_register == 4'd0 && !held_byte[0];

    always_ff @(posedge ring_clk) begin
      if (!ring_rst_n) begin
        open_flag <= 1'b0;
      end else if (open_write) begin
        open_flag <= 1'b1;
      end else if (start_reload) begin
        open_flag <= 1'b0;
      end
    end

    always_ff @(posedge holding_clk) begin
      open_holding <= open_flag;
    end

    assign open_strobe = reload_copy && open_holding;
  end else begin : g_no_open
    assign open_strobe = 1'b0;
  end

  // Snapshot, ring side
  ted_sync u_snapshot_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (snapshot_acknowledge),
    .q     (snapshot_acknowledge_ring)
  );

  assign snapshot_copy = snapshot_request && snapshot_acknowledge_ring;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      snapshot_request <= 1'b0;
    end else begin
      snapshot_request <= !snapshot_acknowledge_ring;
    end
  end

  ted_clock_gate u_snapshot_gate (
    .clk         (ring_clk),
    .enable      (snapshot_copy || !ring_rst_n),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (!ring_rst_n) begin
      snapshot <= '0;
    end else begin
      snapshot <= snapshot_holding;
    end
  end

  // Snapshot, core side
  // The request synchronizer and the acknowledge run through a core reset, so
  // that the holding register never changes under a copy still in flight.
  ted_sync u_snapshot_request_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (snapshot_request),
    .q     (snapshot_request_core)
  );

  assign snapshot_capture = core_rst_n && snapshot_request_core && !snapshot_acknowledge;

  always_ff @(posedge core_clk) begin
    snapshot_acknowledge <= snapshot_request_core && (snapshot_acknowledge || core_rst_n);
  end

  ted_clock_gate u_capture_gate (
    .clk         (core_clk),
    .enable      (snapshot_capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    snapshot_holding <= status_core;
  end

endmodule
