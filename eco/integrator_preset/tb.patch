--- a/tb/ted_tb.sv
+++ b/tb/ted_tb.sv
@@ -67,7 +67,11 @@
 
   // Run settings
   string test_name;
+  string case_root;
   string case_directory;
+  int case_index = 0;
+  bit case_running = 1'b0;
+  bit clocks_stop = 1'b0;
   real period_ns;
   longint core_period_ps;
   longint core_high_ps;
@@ -79,7 +83,7 @@
   logic [31:0] counts [4];
   logic [875:0] core_lines [CORE_LINES_MAX];
   logic [11:0] ring_lines [RING_LINES_MAX];
-  logic [43:0] expect_lines [EXPECT_LINES_MAX];
+  logic [63:0] expect_lines [EXPECT_LINES_MAX];
   logic [43:0] ring_expect_lines [EXPECT_LINES_MAX];
   int core_count;
   int ring_count;
@@ -122,6 +126,13 @@
   // Interpolator
   longint interpolator_phase = 0;
 
+  // Figures of the workload and fade cases, printed at the end of the run
+  bit workload_run = 1'b0;
+  longint workload_interval_sum = 0;
+  longint workload_interval_pairs = 0;
+  bit fade_run = 1'b0;
+  longint fade_interpolator_phase = 0;
+
   // Status sources and resets, as times in ps
   longint correction_ps [$];
   longint core_reset_low_ps [$];
@@ -190,7 +201,7 @@
     check_length("ring.hex", ring_count, ring_lines[ring_count - 1][11:10] == 2'b00,
                  ring_count == RING_LINES_MAX || ring_lines[ring_count] === '1);
     check_length("expect.hex", expect_count,
-                 expect_count == 0 || expect_lines[expect_count - 1][43:42] == 2'b00,
+                 expect_count == 0 || (expect_lines[expect_count - 1][63:60] == 4'h0 && !expect_lines[expect_count - 1][43]),
                  expect_count == EXPECT_LINES_MAX || expect_lines[expect_count] === '1);
     check_length("ring_expect.hex", frame_count,
                  frame_count == 0 || ring_expect_lines[frame_count - 1][43:42] == 2'b00,
@@ -218,8 +229,11 @@
     for (int i = 0; i < expect_count; i++) begin
       int row11;
       row11 = int'(expect_lines[i][39:16]);
-      if (expect_lines[i][43:42] != 2'b00) begin
-        fail($sformatf("expect.hex line %0d has undefined flag bits %b", i, expect_lines[i][43:40]));
+      if (expect_lines[i][63:60] != 4'h0 || expect_lines[i][43]) begin
+        fail($sformatf("expect.hex line %0d has undefined flag bits %b", i, {expect_lines[i][63:60], expect_lines[i][43:40]}));
+      end
+      if (!expect_lines[i][42] && expect_lines[i][59:44] != 16'h0000) begin
+        fail($sformatf("expect.hex line %0d has a second value without flag bit 2", i));
       end
       if (row11 >= core_count || !row11_cycle[row11]) begin
         fail($sformatf("expect.hex line %0d names pin cycle %0d, which is not row 11 of a block in core.hex", i, row11));
@@ -282,10 +296,11 @@
   endtask
 
   // Clocks
+  // Each case starts both clocks low at its own time 0, and they stop low once its vectors end.
   task automatic run_core_clock();
     core_clk = 1'b0;
     #(core_period_ps * 1ps);
-    forever begin
+    while (!clocks_stop) begin
       core_clk = 1'b1;
       #(core_high_ps * 1ps);
       core_clk = 1'b0;
@@ -296,7 +311,7 @@
   task automatic run_ring_clock();
     ring_clk = 1'b0;
     #(RING_PERIOD_PS * 1ps);
-    forever begin
+    while (!clocks_stop) begin
       ring_clk = 1'b1;
       #((RING_PERIOD_PS / 2) * 1ps);
       ring_clk = 1'b0;
@@ -365,23 +380,27 @@
   endtask
 
   // Corrections
-  function automatic bit correction_matches(int index, int cycle, logic [15:0] data);
+  // Flag bit 2 gives a second value that the correction may take instead, where
+  // the loop can have processed the block open or closed.
+  function automatic bit value_matches(int index, logic [15:0] data);
     logic [3:0] flags;
-    int row11;
     flags = expect_lines[index][43:40];
+    return flags[1] || data === expect_lines[index][15:0] || (flags[2] && data === expect_lines[index][59:44]);
+  endfunction
+
+  function automatic bit correction_matches(int index, int cycle, logic [15:0] data);
+    int row11;
     row11 = int'(expect_lines[index][39:16]);
     if (latency_known && cycle - row11 != loop_latency) begin
       return 1'b0;
     end
-    if (!flags[1] && data !== expect_lines[index][15:0]) begin
-      return 1'b0;
-    end
-    return 1'b1;
+    return value_matches(index, data);
   endfunction
 
   task automatic take_correction(int cycle);
     logic [3:0] flags;
     logic [15:0] expected;
+    string second;
     int row11;
     int latency;
     int spacing;
@@ -405,6 +424,7 @@
     flags = expect_lines[next_correction][43:40];
     row11 = int'(expect_lines[next_correction][39:16]);
     expected = expect_lines[next_correction][15:0];
+    second = flags[2] ? $sformatf(" or %h", expect_lines[next_correction][59:44]) : "";
     latency = cycle - row11;
 
     if (!latency_known) begin
@@ -419,9 +439,9 @@
                           cycle, row11, latency, loop_latency));
     end
 
-    assert (flags[1] || tcorr_data === expected)
-    else fail($sformatf("pin cycle %0d: tcorr_data %h, expected %h (expect.hex line %0d, row 11 at pin cycle %0d)",
-                        cycle, tcorr_data, expected, next_correction, row11));
+    assert (value_matches(next_correction, tcorr_data))
+    else fail($sformatf("pin cycle %0d: tcorr_data %h, expected %h%s (expect.hex line %0d, row 11 at pin cycle %0d)",
+                        cycle, tcorr_data, expected, second, next_correction, row11));
 
     spacing = cycle - previous_correction_cycle;
     if (previous_row11 >= 0 && row11 - previous_row11 == BLOCK_CYCLES) begin
@@ -695,8 +715,8 @@
   else fail($sformatf("ring cycle %0d: ring_out_frame high without a frame at ring_in eight ring cycles earlier",
                       ring_cycle_now));
 
-  // End of run
-  task automatic finish_run(bit vectors_run);
+  // End of a case
+  task automatic finish_case(bit vectors_run);
     if (vectors_run && !(core_applied && ring_applied)) begin
       fail("the vectors never applied both resets");
     end else if (vectors_run) begin
@@ -718,20 +738,34 @@
 
     $display("NOTE %0d corrections against %0d expected lines, %0d frames against %0d expected lines, %0d snapshot counts timed",
              corrections_seen, expect_count, frames_seen, frame_count, snapshots_checked);
+    if (vectors_run && test_name == "workload") begin
+      workload_run = 1'b1;
+      workload_interval_sum = interval_sum;
+      workload_interval_pairs = interval_pairs;
+    end
+    if (vectors_run && test_name == "fade") begin
+      fade_run = 1'b1;
+      fade_interpolator_phase = interpolator_phase;
+    end
+    case_running = 1'b0;
+  endtask
+
+  // End of run
+  task automatic finish_run();
     if (latency_known) begin
       $display("FIGURE loop_latency_cycles %0d", loop_latency);
     end
-    if (vectors_run && test_name == "workload") begin
-      if (interval_pairs == 0) begin
+    if (workload_run) begin
+      if (workload_interval_pairs == 0) begin
         fail("no corrections of back-to-back blocks to measure the correction interval");
-      end else if (interval_sum % interval_pairs == 0) begin
-        $display("FIGURE correction_interval_cycles %0d", interval_sum / interval_pairs);
+      end else if (workload_interval_sum % workload_interval_pairs == 0) begin
+        $display("FIGURE correction_interval_cycles %0d", workload_interval_sum / workload_interval_pairs);
       end else begin
-        $display("FIGURE correction_interval_cycles %0.2f", real'(interval_sum) / real'(interval_pairs));
+        $display("FIGURE correction_interval_cycles %0.2f", real'(workload_interval_sum) / real'(workload_interval_pairs));
       end
     end
-    if (vectors_run && test_name == "fade") begin
-      $display("FIGURE interpolator_phase %0d", interpolator_phase);
+    if (fade_run) begin
+      $display("FIGURE interpolator_phase %0d", fade_interpolator_phase);
     end
 
     if (failures == 0) begin
@@ -744,15 +778,121 @@
     $finish;
   endtask
 
-  task automatic run_watchdog(longint limit_ps);
+  task automatic run_watchdog(int index, longint limit_ps);
     #(limit_ps * 1ps);
-    fail($sformatf("watchdog: the run did not end within %0d ps", limit_ps));
-    finish_run(1'b1);
+    if (case_running && case_index == index) begin
+      fail($sformatf("watchdog: the run did not end within %0d ps", limit_ps));
+      finish_case(1'b1);
+      finish_run();
+    end
+  endtask
+
+  // Bookkeeping back to its start, for every case after the first
+  task automatic clear_case();
+    core_cycle_now = 0;
+    ring_cycle_now = 0;
+    core_first_low = -1;
+    ring_first_low = -1;
+    core_low_run = 0;
+    ring_low_run = 0;
+    core_since_reset = 0;
+    core_applied = 1'b0;
+    ring_applied = 1'b0;
+    core_steady = 1'b0;
+    next_correction = 0;
+    corrections_seen = 0;
+    previous_correction_cycle = -1;
+    previous_row11 = -1;
+    interval_sum = 0;
+    interval_pairs = 0;
+    recent_corrections = '0;
+    next_frame = 0;
+    frames_seen = 0;
+    frame_bytes = -1;
+    frame_cycle = 0;
+    frame_header = '0;
+    frame_value = '0;
+    interpolator_phase = 0;
+    correction_ps.delete();
+    core_reset_low_ps.delete();
+    core_reset_high_ps.delete();
+    ring_releases.delete();
+    core_line_low = 1'b0;
+    ring_line_low = 1'b0;
+    snapshots_checked = 0;
+  endtask
+
+  // One case: its vectors from their first line, with both clocks started anew. The
+  // loop latency found in an earlier case holds for this one.
+  task automatic run_case(int index, string name);
+    bit usable;
+
+    test_name = name;
+    case_index = index;
+    case_directory = {case_root, "/", name};
+    if (index > 0) begin
+      clear_case();
+    end
+    case_running = 1'b1;
+    $display("NOTE test %s, core_clk period %0d ps, ring_clk period %0d ps", test_name, core_period_ps, RING_PERIOD_PS);
+    load_vectors(usable);
+    if (!usable) begin
+      finish_case(1'b0);
+      return;
+    end
+    end_ps = longint'(core_count) * core_period_ps;
+    if (longint'(ring_count) * RING_PERIOD_PS > end_ps) begin
+      end_ps = longint'(ring_count) * RING_PERIOD_PS;
+    end
+    core_cycles = int'((end_ps + core_period_ps - 1) / core_period_ps);
+    ring_cycles = int'((end_ps + RING_PERIOD_PS - 1) / RING_PERIOD_PS);
+
+    // Line 0 is driven from the case's time 0 as well, so that no reset pulse comes before it.
+    // The first case starts both reset pins high for no time: a pin that starts low gives the
+    // simulator no falling edge, so the asynchronous reset of the synchronizers would wait for
+    // a clock edge, where a reset pin held low at power-on acts at once.
+    if (index == 0) begin
+      core_rst_n = 1'b1;
+      ring_rst_n = 1'b1;
+      #0;
+    end
+    drive_core(core_line_at(0));
+    drive_ring(ring_line_at(0));
+    clocks_stop = 1'b0;
+    fork
+      run_watchdog(index, end_ps + 100 * core_period_ps + 2 * RING_PERIOD_PS);
+    join_none
+    fork
+      run_core_clock();
+      run_ring_clock();
+      begin
+        fork
+          run_core();
+          run_ring();
+        join
+        clocks_stop = 1'b1;
+      end
+    join
+    finish_case(1'b1);
   endtask
 
+  // +test=NAME runs one case, and +test=NAME,NAME,... runs several one after the
+  // other, each from the resets at the start of its own vectors.
+  function automatic void split_names(string list, ref string names[$]);
+    int first;
+    first = 0;
+    for (int i = 0; i <= list.len(); i++) begin
+      if (i == list.len() || list.getc(i) == ",") begin
+        names.push_back(list.substr(first, i - 1));
+        first = i + 1;
+      end
+    end
+  endfunction
+
   // Run
   initial begin
-    bit usable;
+    string test_list;
+    string names[$];
 
     scan_in = '0;
     scan_en = 1'b0;
@@ -765,42 +905,27 @@
     end
     core_period_ps = longint'(period_ns * 1000.0);
     core_high_ps = core_period_ps / 2;
+    if (!$value$plusargs("cases=%s", case_root)) begin
+      case_root = "tests/cases";
+    end
 
-    if (!$value$plusargs("test=%s", test_name)) begin
+    if (!$value$plusargs("test=%s", test_list)) begin
       fail("no +test=NAME given");
-      finish_run(1'b0);
+      finish_case(1'b0);
     end else if (core_period_ps < 2) begin
       fail($sformatf("+period_ns=%f gives no usable period", period_ns));
-      finish_run(1'b0);
+      finish_case(1'b0);
     end else begin
-      case_directory = {"tests/cases/", test_name};
-      $display("NOTE test %s, core_clk period %0d ps, ring_clk period %0d ps", test_name, core_period_ps, RING_PERIOD_PS);
-      load_vectors(usable);
-      if (!usable) begin
-        finish_run(1'b0);
-      end else begin
-        end_ps = longint'(core_count) * core_period_ps;
-        if (longint'(ring_count) * RING_PERIOD_PS > end_ps) begin
-          end_ps = longint'(ring_count) * RING_PERIOD_PS;
+      split_names(test_list, names);
+      foreach (names[i]) begin
+        if (names[i] == "") begin
+          fail($sformatf("+test=%s names an empty case", test_list));
+        end else begin
+          run_case(i, names[i]);
         end
-        core_cycles = int'((end_ps + core_period_ps - 1) / core_period_ps);
-        ring_cycles = int'((end_ps + RING_PERIOD_PS - 1) / RING_PERIOD_PS);
-
-        // Line 0 is driven from time 0 as well, so that no reset pulse comes before it.
-        drive_core(core_line_at(0));
-        drive_ring(ring_line_at(0));
-        fork
-          run_core_clock();
-          run_ring_clock();
-          run_watchdog(end_ps + 100 * core_period_ps + 2 * RING_PERIOD_PS);
-        join_none
-        fork
-          run_core();
-          run_ring();
-        join
-        finish_run(1'b1);
       end
     end
+    finish_run();
   end
 
 endmodule
