diff -ruN a/rtl/ted_loop_filter.sv b/rtl/ted_loop_filter.sv
--- a/rtl/ted_loop_filter.sv	2026-12-22 08:36:00.370708313 +0000
+++ b/rtl/ted_loop_filter.sv	2026-12-22 08:36:00.377669439 +0000
@@ -1,8 +1,10 @@
-// Proportional-integral loop filter. A qualified block adds its scaled phase
-// error to the saturating integrator and gives a proportional term, an
-// unqualified one holds the integrator and gives none. The correction is the
-// proportional term plus the new integrator's high part, saturated to 16 bits,
-// and leaves from the output register one cycle later.
+// Proportional-integral loop filter. While the registered loop enable is 0 the
+// integrator is held at the preset and every block's correction is 0. With the
+// loop closed, a qualified block adds its scaled phase error to the saturating
+// integrator and gives a proportional term, an unqualified one holds the
+// integrator and gives none. The correction is the proportional term plus the
+// new integrator's high part, saturated to 16 bits, and leaves from the output
+// register one cycle later.
 
 module ted_loop_filter
   import ted_pkg::*;
@@ -14,6 +16,8 @@
   input  logic                         qualified,
   input  logic signed [ANGLE_BITS-1:0] phase_error,
   input  logic                         enable,
+  input  logic                         open_strobe,
+  input  logic [15:0]                  preset,
   input  logic [3:0]                   kp_shift,
   input  logic [3:0]                   ki_shift,
   output logic                         tcorr_valid,
@@ -26,18 +30,31 @@
   localparam logic signed [ANGLE_BITS-1:0] CORRECTION_MAX = {1'b0, {(ANGLE_BITS-1){1'b1}}};
   localparam logic signed [ANGLE_BITS-1:0] CORRECTION_MIN = {1'b1, {(ANGLE_BITS-1){1'b0}}};
 
+  logic                              loop_enable;
   logic signed [INTEGRATOR_BITS-1:0] increment;
   logic signed [INTEGRATOR_BITS:0]   integrator_sum;
   logic signed [INTEGRATOR_BITS-1:0] integrator_next;
   logic signed [INTEGRATOR_BITS-1:0] integrator;
   logic signed [ANGLE_BITS-1:0]      proportional;
   logic                              update_valid;
+  logic                              update_enable;
   logic signed [ANGLE_BITS:0]        correction_sum;
   logic [ANGLE_BITS-1:0]             last_error;
   logic                              last_qualified;
   logic                              last_full;
   logic [7:0]                        correction_count;
 
+  // Loop enable
+  // A reload that carries an open holds the loop open for one cycle, so that the
+  // integrator restarts from that reload's preset.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      loop_enable <= 1'b0;
+    end else begin
+      loop_enable <= enable && !open_strobe;
+    end
+  end
+
   // Integrator
   assign increment = $signed({phase_error, 8'b0}) >>> ki_shift;
   assign integrator_sum = (INTEGRATOR_BITS+1)'(integrator) + (INTEGRATOR_BITS+1)'(increment);
@@ -53,15 +70,17 @@
   end
 
   always_ff @(posedge clk) begin
-    if (!rst_n || !enable) begin
+    if (!rst_n) begin
       integrator <= '0;
+    end else if (!loop_enable) begin
+      integrator <= {preset, 8'b0};
     end else if (valid_in && qualified) begin
       integrator <= integrator_next;
     end
   end
 
   always_ff @(posedge clk) begin
-    if (valid_in && enable && qualified) begin
+    if (valid_in && loop_enable && qualified) begin
       proportional <= phase_error >>> kp_shift;
     end else if (valid_in) begin
       proportional <= '0;
@@ -76,6 +95,13 @@
     end
   end
 
+  // The loop enable travels with the block to its correction
+  always_ff @(posedge clk) begin
+    if (valid_in) begin
+      update_enable <= loop_enable;
+    end
+  end
+
   // Correction register
   assign correction_sum = (ANGLE_BITS+1)'(proportional) + (ANGLE_BITS+1)'($signed(integrator[INTEGRATOR_BITS-1 -: ANGLE_BITS]));
 
@@ -86,7 +112,9 @@
     end else begin
       tcorr_valid <= update_valid;
       if (update_valid) begin
-        if (correction_sum[ANGLE_BITS] == correction_sum[ANGLE_BITS-1]) begin
+        if (!update_enable) begin
+          tcorr_data <= '0;
+        end else if (correction_sum[ANGLE_BITS] == correction_sum[ANGLE_BITS-1]) begin
           tcorr_data <= correction_sum[ANGLE_BITS-1:0];
         end else if (correction_sum[ANGLE_BITS]) begin
           tcorr_data <= CORRECTION_MIN;
diff -ruN a/rtl/ted_ring_node.sv b/rtl/ted_ring_node.sv
--- a/rtl/ted_ring_node.sv	2026-12-22 08:36:00.371708186 +0000
+++ b/rtl/ted_ring_node.sv	2026-12-22 08:37:17.170853345 +0000
@@ -2,42 +2,55 @@
 // delay, answers reads, takes writes addressed to this node and holds the master
 // copy of the RW registers. One four-phase handshake reloads the core-domain copy
 // from a holding register, and a second one brings snapshots of the core's status
-// words back to the ring side.
+// words back to the ring side. A node can also hold RW registers above its
+// status registers, and a sticky flag that marks every write of 0 to bit 0 of
+// register 0 travels with the next reload as a one-cycle core-domain strobe.
 
 module ted_ring_node #(
   parameter int CONFIG_REGS = 1,
   parameter int STATUS_REGS = 1,
-  parameter logic [CONFIG_REGS*16-1:0] CONFIG_RESET = '0
+  parameter logic [CONFIG_REGS*16-1:0] CONFIG_RESET = '0,
+  parameter int EXTRA_CONFIG_REGS = 0,
+  parameter logic [15:0] EXTRA_CONFIG_RESET = '0,
+  parameter bit STICKY_OPEN = 1'b0,
+  parameter bit FRESH_RELOAD = 1'b0
 ) (
-  input  logic                      ring_clk,
-  input  logic                      ring_rst_n,
-  input  logic                      core_clk,
-  input  logic                      core_rst_n,
-  input  logic                      scan_en,
-  input  logic [2:0]                node,
-  input  logic [7:0]                ring_in_data,
-  input  logic                      ring_in_frame,
-  output logic [7:0]                ring_out_data,
-  output logic                      ring_out_frame,
-  output logic [CONFIG_REGS*16-1:0] config_core,
-  input  logic [STATUS_REGS*16-1:0] status_core
+  input  logic                                          ring_clk,
+  input  logic                                          ring_rst_n,
+  input  logic                                          core_clk,
+  input  logic                                          core_rst_n,
+  input  logic                                          scan_en,
+  input  logic [2:0]                                    node,
+  input  logic [7:0]                                    ring_in_data,
+  input  logic                                          ring_in_frame,
+  output logic [7:0]                                    ring_out_data,
+  output logic                                          ring_out_frame,
+  output logic [(CONFIG_REGS+EXTRA_CONFIG_REGS)*16-1:0] config_core,
+  input  logic [STATUS_REGS*16-1:0]                     status_core,
+  output logic                                          open_strobe
 );
 
   localparam logic [1:0] OUTSIDE = 2'd0;
   localparam logic [1:0] LOW_BYTE = 2'd1;
   localparam logic [1:0] HIGH_BYTE = 2'd2;
 
+  // RW registers above the status registers
+  localparam int EXTRA_BASE = CONFIG_REGS + STATUS_REGS;
+  localparam int CONFIG_BITS = (CONFIG_REGS + EXTRA_CONFIG_REGS) * 16;
+  localparam logic [CONFIG_BITS-1:0] RESET_VALUE = {{EXTRA_CONFIG_REGS{EXTRA_CONFIG_RESET}}, CONFIG_RESET};
+
   logic [1:0]                position;
   logic                      frame_write;
   logic                      frame_selected;
   logic [3:0]                frame_register;
   logic [7:0]                held_byte;
-  logic [CONFIG_REGS*16-1:0] master;
+  logic [CONFIG_BITS-1:0]    master;
   logic [STATUS_REGS*16-1:0] snapshot;
   logic [15:0]               read_value;
   logic                      low_byte;
   logic                      high_byte;
   logic                      read_selected;
+  logic                      extra_selected;
   logic                      write_config;
   logic                      master_clk;
 
@@ -46,7 +59,7 @@
   logic                      reload_acknowledge_ring;
   logic                      reload_wanted_ring;
   logic                      start_reload;
-  logic [CONFIG_REGS*16-1:0] reload_holding;
+  logic [CONFIG_BITS-1:0]    reload_holding;
   logic                      holding_clk;
   logic                      reload_request_core;
   logic                      reload_acknowledge;
@@ -68,7 +81,8 @@
   assign low_byte = !ring_in_frame && position == LOW_BYTE;
   assign high_byte = !ring_in_frame && position == HIGH_BYTE;
   assign read_selected = frame_selected && !frame_write;
-  assign write_config = high_byte && frame_selected && frame_write && frame_register < 4'(CONFIG_REGS);
+  assign extra_selected = frame_register >= 4'(EXTRA_BASE) && frame_register < 4'(EXTRA_BASE + EXTRA_CONFIG_REGS);
+  assign write_config = high_byte && frame_selected && frame_write && (frame_register < 4'(CONFIG_REGS) || extra_selected);
 
   always_ff @(posedge ring_clk) begin
     if (ring_in_frame) begin
@@ -91,6 +105,11 @@
         read_value = snapshot[16*k +: 16];
       end
     end
+    for (int k = 0; k < EXTRA_CONFIG_REGS; k++) begin
+      if (frame_register == 4'(EXTRA_BASE + k)) begin
+        read_value = master[16*(CONFIG_REGS+k) +: 16];
+      end
+    end
   end
 
   // The high byte of a read comes from the same sample as the low byte
@@ -136,13 +155,18 @@
 
   always_ff @(posedge master_clk) begin
     if (!ring_rst_n) begin
-      master <= CONFIG_RESET;
+      master <= RESET_VALUE;
     end else begin
       for (int k = 0; k < CONFIG_REGS; k++) begin
         if (frame_register == 4'(k)) begin
           master[16*k +: 16] <= {ring_in_data, held_byte};
         end
       end
+      for (int k = 0; k < EXTRA_CONFIG_REGS; k++) begin
+        if (frame_register == 4'(EXTRA_BASE + k)) begin
+          master[16*(CONFIG_REGS+k) +: 16] <= {ring_in_data, held_byte};
+        end
+      end
     end
   end
 
@@ -201,7 +225,32 @@
     .q     (reload_request_core)
   );
 
-  assign reload_copy = core_rst_n && reload_request_core && !reload_acknowledge;
+  // A request that is already high when the core leaves reset may come from a
+  // ring side that has not been reset yet, whose holding register holds no
+  // written value. With FRESH_RELOAD the core copies only a request that it
+  // has seen rise after its reset, once the synchronizer has settled. The
+  // skipped request is still acknowledged, and the reload that the core
+  // reset asks for follows it.
+  if (FRESH_RELOAD) begin : g_fresh
+    logic [1:0] settle;
+    logic       reload_armed;
+
+    always_ff @(posedge core_clk) begin
+      if (!core_rst_n) begin
+        settle <= 2'b00;
+        reload_armed <= 1'b0;
+      end else begin
+        settle <= {settle[0], 1'b1};
+        if (settle[1] && !reload_request_core) begin
+          reload_armed <= 1'b1;
+        end
+      end
+    end
+
+    assign reload_copy = core_rst_n && reload_armed && reload_request_core && !reload_acknowledge;
+  end else begin : g_any_reload
+    assign reload_copy = core_rst_n && reload_request_core && !reload_acknowledge;
+  end
 
   always_ff @(posedge core_clk) begin
     if (!core_rst_n) begin
@@ -224,12 +273,42 @@
 
   always_ff @(posedge config_clk) begin
     if (!core_rst_n) begin
-      config_core <= CONFIG_RESET;
+      config_core <= RESET_VALUE;
     end else begin
       config_core <= reload_holding;
     end
   end
 
+  // Sticky open flag
+  // A write of 0 to bit 0 of register 0 sets the flag until the holding register
+  // takes it, so a write of 1 that follows before the reload never hides the
+  // open. A write in the cycle of that load keeps the flag for the next reload.
+  if (STICKY_OPEN) begin : g_open
+    logic open_write;
+    logic open_flag;
+    logic open_holding;
+
+    assign open_write = write_config && frame_register == 4'd0 && !held_byte[0];
+
+    always_ff @(posedge ring_clk) begin
+      if (!ring_rst_n) begin
+        open_flag <= 1'b0;
+      end else if (open_write) begin
+        open_flag <= 1'b1;
+      end else if (start_reload) begin
+        open_flag <= 1'b0;
+      end
+    end
+
+    always_ff @(posedge holding_clk) begin
+      open_holding <= open_flag;
+    end
+
+    assign open_strobe = reload_copy && open_holding;
+  end else begin : g_no_open
+    assign open_strobe = 1'b0;
+  end
+
   // Snapshot, ring side
   ted_sync u_snapshot_acknowledge_sync (
     .clk   (ring_clk),
diff -ruN a/rtl/ted_top.sv b/rtl/ted_top.sv
--- a/rtl/ted_top.sv	2026-12-22 08:36:00.372031832 +0000
+++ b/rtl/ted_top.sv	2026-12-22 08:37:17.171208941 +0000
@@ -31,6 +31,9 @@
   // FLOOR, GAIN and CTRL
   localparam logic [47:0] CONFIG_RESET = {16'h0004, 16'h0A04, 16'h0000};
 
+  // PRESET, above the status registers
+  localparam logic [15:0] PRESET_RESET = 16'h0000;
+
   logic                         core_reset_n;
   logic                         ring_reset_n;
   logic [5:0]                   partition_core_reset_n;
@@ -50,8 +53,9 @@
   logic [6:0]                   ring_frame;
   logic [8:0]                   scan_chain [7];
 
-  logic [47:0]                  config_core;
+  logic [63:0]                  config_core;
   logic [47:0]                  status_core;
+  logic                         open_strobe;
 
   logic                         sum_valid;
   logic                         sum_full;
@@ -98,9 +102,13 @@
 
   // Top ring node, first on the ring
   ted_ring_node #(
-    .CONFIG_REGS  (3),
-    .STATUS_REGS  (3),
-    .CONFIG_RESET (CONFIG_RESET)
+    .CONFIG_REGS        (3),
+    .STATUS_REGS        (3),
+    .CONFIG_RESET       (CONFIG_RESET),
+    .EXTRA_CONFIG_REGS  (1),
+    .EXTRA_CONFIG_RESET (PRESET_RESET),
+    .STICKY_OPEN        (1'b1),
+    .FRESH_RELOAD       (1'b1)
   ) u_ring_node (
     .ring_clk       (ring_clk),
     .ring_rst_n     (ring_reset_n),
@@ -113,7 +121,8 @@
     .ring_out_data  (ring_data[0]),
     .ring_out_frame (ring_frame[0]),
     .config_core    (config_core),
-    .status_core    (status_core)
+    .status_core    (status_core),
+    .open_strobe    (open_strobe)
   );
 
   // Partitions
@@ -339,6 +348,8 @@
     .qualified   (qualified),
     .phase_error (phase_error),
     .enable      (config_core[0]),
+    .open_strobe (open_strobe),
+    .preset      (config_core[63:48]),
     .kp_shift    (config_core[19:16]),
     .ki_shift    (config_core[27:24]),
     .tcorr_valid (tcorr_valid),
