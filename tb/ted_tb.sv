// Top-level testbench of the timing-error detector, checked against the reference model's vectors

module ted_tb;

  localparam int CORE_LINES_MAX = 32768;
  localparam int RING_LINES_MAX = 8192;
  localparam int EXPECT_LINES_MAX = 4096;
  localparam int LATENCY_LIMIT = 45;
  localparam int BLOCK_CYCLES = 12;
  localparam int RING_DELAY = 8;
  localparam longint RING_PERIOD_PS = 8000;
  localparam int MESSAGES_MAX = 30;

  // Ring timing, from the interface document's register ring and reset sections
  localparam int TOP_NODE = 6;
  localparam int TOP_STAGES = 18;
  localparam longint SNAPSHOT_AGE_MIN = 3;
  localparam longint SNAPSHOT_AGE_MAX = 10;
  localparam int FIRST_SNAPSHOT_TOP = 6;
  localparam int FIRST_SNAPSHOT_PARTITION = 7;
  localparam int RING_RESET_CUT = 2;

  // Pins
  logic core_clk;
  logic ring_clk;
  logic core_rst_n;
  logic ring_rst_n;
  logic [767:0] bin_data;
  logic bin_valid;
  logic bin_start;
  logic [95:0] coef_data;
  logic [5:0] coef_group;
  logic coef_valid;
  logic [15:0] tcorr_data;
  logic tcorr_valid;
  logic [7:0] ring_in_data;
  logic ring_in_frame;
  logic [7:0] ring_out_data;
  logic ring_out_frame;
  logic [8:0] scan_in;
  logic [8:0] scan_out;
  logic scan_en;
  logic test_mode;

  ted_top dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .bin_data(bin_data),
    .bin_valid(bin_valid),
    .bin_start(bin_start),
    .coef_data(coef_data),
    .coef_group(coef_group),
    .coef_valid(coef_valid),
    .tcorr_data(tcorr_data),
    .tcorr_valid(tcorr_valid),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  // Run settings
  string test_name;
  string case_root;
  string case_directory;
  int case_index = 0;
  bit case_running = 1'b0;
  bit clocks_stop = 1'b0;
  real period_ns;
  longint core_period_ps;
  longint core_high_ps;
  longint end_ps;
  int core_cycles;
  int ring_cycles;

  // Vectors
  logic [31:0] counts [4];
  logic [875:0] core_lines [CORE_LINES_MAX];
  logic [11:0] ring_lines [RING_LINES_MAX];
  logic [63:0] expect_lines [EXPECT_LINES_MAX];
  logic [43:0] ring_expect_lines [EXPECT_LINES_MAX];
  int core_count;
  int ring_count;
  int expect_count;
  int frame_count;
  bit row11_cycle [CORE_LINES_MAX];

  // Reset tracking
  int core_cycle_now = 0;
  int ring_cycle_now = 0;
  int core_first_low = -1;
  int ring_first_low = -1;
  int core_low_run = 0;
  int ring_low_run = 0;
  int core_since_reset = 0;
  bit core_applied = 1'b0;
  bit ring_applied = 1'b0;
  bit core_steady = 1'b0;

  // Correction bookkeeping
  int failures = 0;
  int next_correction = 0;
  int corrections_seen = 0;
  bit latency_known = 1'b0;
  int loop_latency = 0;
  int previous_correction_cycle = -1;
  int previous_row11 = -1;
  longint interval_sum = 0;
  longint interval_pairs = 0;
  logic [10:0] recent_corrections = '0;

  // Frame bookkeeping
  int next_frame = 0;
  int frames_seen = 0;
  int frame_bytes = -1;
  int frame_cycle = 0;
  logic [7:0] frame_header = '0;
  logic [15:0] frame_value = '0;

  // Interpolator
  longint interpolator_phase = 0;

  // Figures of the workload and fade cases, printed at the end of the run
  bit workload_run = 1'b0;
  longint workload_interval_sum = 0;
  longint workload_interval_pairs = 0;
  bit fade_run = 1'b0;
  longint fade_interpolator_phase = 0;

  // Status sources and resets, as times in ps
  longint correction_ps [$];
  longint core_reset_low_ps [$];
  longint core_reset_high_ps [$];
  int ring_releases [$];
  bit core_line_low = 1'b0;
  bit ring_line_low = 1'b0;
  int snapshots_checked = 0;

  // The first $error ends a run in Verilator, so failures are printed and counted here,
  // and a single $error follows BENCH FAIL at the end.
  task automatic fail(string message);
    failures++;
    if (failures <= MESSAGES_MAX) begin
      $display("ERROR %s", message);
    end
    if (failures == MESSAGES_MAX) begin
      $display("ERROR later failures are counted but not printed");
    end
  endtask

  // Vector loading
  task automatic load_vectors(output bit usable);
    for (int i = 0; i < 4; i++) begin
      counts[i] = '1;
    end
    for (int i = 0; i < CORE_LINES_MAX; i++) begin
      core_lines[i] = '1;
      row11_cycle[i] = 1'b0;
    end
    for (int i = 0; i < RING_LINES_MAX; i++) begin
      ring_lines[i] = '1;
    end
    for (int i = 0; i < EXPECT_LINES_MAX; i++) begin
      expect_lines[i] = '1;
      ring_expect_lines[i] = '1;
    end

    $readmemh({case_directory, "/counts.hex"}, counts);
    $readmemh({case_directory, "/core.hex"}, core_lines);
    $readmemh({case_directory, "/ring.hex"}, ring_lines);
    $readmemh({case_directory, "/expect.hex"}, expect_lines);
    $readmemh({case_directory, "/ring_expect.hex"}, ring_expect_lines);

    core_count = int'(counts[0]);
    ring_count = int'(counts[1]);
    expect_count = int'(counts[2]);
    frame_count = int'(counts[3]);
    usable = 1'b0;
    if (counts[3] === '1) begin
      fail({case_directory, "/counts.hex could not be read or has fewer than four lines"});
      return;
    end
    if (core_count < 1 || ring_count < 1
        || core_count > CORE_LINES_MAX || ring_count > RING_LINES_MAX
        || expect_count > EXPECT_LINES_MAX || frame_count > EXPECT_LINES_MAX) begin
      fail($sformatf("counts.hex gives %0d core, %0d ring, %0d correction and %0d frame lines, outside the bench's limits of %0d, %0d, %0d and %0d",
                     core_count, ring_count, expect_count, frame_count,
                     CORE_LINES_MAX, RING_LINES_MAX, EXPECT_LINES_MAX, EXPECT_LINES_MAX));
      return;
    end
    usable = 1'b1;

    check_length("core.hex", core_count, core_lines[core_count - 1][875:874] == 2'b00,
                 core_count == CORE_LINES_MAX || core_lines[core_count] === '1);
    check_length("ring.hex", ring_count, ring_lines[ring_count - 1][11:10] == 2'b00,
                 ring_count == RING_LINES_MAX || ring_lines[ring_count] === '1);
    check_length("expect.hex", expect_count,
                 expect_count == 0 || (expect_lines[expect_count - 1][63:60] == 4'h0 && !expect_lines[expect_count - 1][43]),
                 expect_count == EXPECT_LINES_MAX || expect_lines[expect_count] === '1);
    check_length("ring_expect.hex", frame_count,
                 frame_count == 0 || ring_expect_lines[frame_count - 1][43:42] == 2'b00,
                 frame_count == EXPECT_LINES_MAX || ring_expect_lines[frame_count] === '1);

    // Rows 11 in the stimulus
    begin
      int row;
      row = -1;
      for (int cycle = 0; cycle < core_count; cycle++) begin
        if (core_lines[cycle][872] && core_lines[cycle][871]) begin
          row = 0;
        end else if (row >= 0 && core_lines[cycle][872]) begin
          row++;
        end else begin
          row = -1;
        end
        if (row == BLOCK_CYCLES - 1) begin
          row11_cycle[cycle] = 1'b1;
          row = -1;
        end
      end
    end

    for (int i = 0; i < expect_count; i++) begin
      int row11;
      row11 = int'(expect_lines[i][39:16]);
      if (expect_lines[i][63:60] != 4'h0 || expect_lines[i][43]) begin
        fail($sformatf("expect.hex line %0d has undefined flag bits %b", i, {expect_lines[i][63:60], expect_lines[i][43:40]}));
      end
      if (!expect_lines[i][42] && expect_lines[i][59:44] != 16'h0000) begin
        fail($sformatf("expect.hex line %0d has a second value without flag bit 2", i));
      end
      if (row11 >= core_count || !row11_cycle[row11]) begin
        fail($sformatf("expect.hex line %0d names pin cycle %0d, which is not row 11 of a block in core.hex", i, row11));
      end
    end
  endtask

  task automatic check_length(string file_name, int count, bit last_line_read, bit no_line_after);
    if (!last_line_read) begin
      fail($sformatf("%s is shorter than the %0d lines that counts.hex gives", file_name, count));
    end
    if (!no_line_after) begin
      fail($sformatf("%s is longer than the %0d lines that counts.hex gives", file_name, count));
    end
  endtask

  // Vector lines in time order
  // After its last line a file keeps its reset bit and drives every other input low until the longer file ends.
  function automatic logic [875:0] core_line_at(int cycle);
    logic [875:0] line;
    if (cycle < 0) begin
      line = '0;
    end else if (cycle < core_count) begin
      line = core_lines[cycle];
    end else begin
      line = '0;
      line[873] = core_lines[core_count - 1][873];
    end
    return line;
  endfunction

  function automatic logic [11:0] ring_line_at(int cycle);
    logic [11:0] line;
    if (cycle < 0) begin
      line = '0;
    end else if (cycle < ring_count) begin
      line = ring_lines[cycle];
    end else begin
      line = '0;
      line[9] = ring_lines[ring_count - 1][9];
    end
    return line;
  endfunction

  task automatic drive_core(logic [875:0] line);
    test_mode = line[874];
    core_rst_n = line[873];
    bin_valid = line[872];
    bin_start = line[871];
    coef_valid = line[870];
    coef_group = line[869:864];
    coef_data = line[863:768];
    bin_data = line[767:0];
  endtask

  task automatic drive_ring(logic [11:0] line);
    ring_rst_n = line[9];
    ring_in_frame = line[8];
    ring_in_data = line[7:0];
  endtask

  // Clocks
  // Each case starts both clocks low at its own time 0, and they stop low once its vectors end.
  task automatic run_core_clock();
    core_clk = 1'b0;
    #(core_period_ps * 1ps);
    while (!clocks_stop) begin
      core_clk = 1'b1;
      #(core_high_ps * 1ps);
      core_clk = 1'b0;
      #((core_period_ps - core_high_ps) * 1ps);
    end
  endtask

  task automatic run_ring_clock();
    ring_clk = 1'b0;
    #(RING_PERIOD_PS * 1ps);
    while (!clocks_stop) begin
      ring_clk = 1'b1;
      #((RING_PERIOD_PS / 2) * 1ps);
      ring_clk = 1'b0;
      #((RING_PERIOD_PS / 2) * 1ps);
    end
  endtask

  // Core side, at the middle of each pin cycle
  task automatic run_core();
    #(core_high_ps * 1ps);
    for (int cycle = 0; cycle < core_cycles; cycle++) begin
      logic [875:0] line;

      // Outputs first, while the pins still hold the previous line
      core_cycle_now = cycle;
      check_core_outputs(cycle);

      line = core_line_at(cycle);
      drive_core(line);
      if (!line[873] && !core_line_low) begin
        core_reset_low_ps.push_back(core_high_ps + longint'(cycle) * core_period_ps);
      end else if (line[873] && core_line_low) begin
        core_reset_high_ps.push_back(core_high_ps + longint'(cycle) * core_period_ps);
      end
      core_line_low = !line[873];
      if (!line[873]) begin
        core_low_run++;
        core_since_reset = 0;
        if (core_first_low < 0) begin
          core_first_low = cycle;
        end
      end else begin
        core_low_run = 0;
        core_since_reset++;
      end
      core_steady = core_applied && core_since_reset >= 8;

      #(core_period_ps * 1ps);
    end
  endtask

  task automatic check_core_outputs(int cycle);
    if (core_first_low >= 0 && cycle >= core_first_low + 3) begin
      core_applied = 1'b1;
    end

    if (core_applied && ring_applied) begin
      if ($isunknown(tcorr_valid)) begin
        fail($sformatf("pin cycle %0d: tcorr_valid is unknown", cycle));
      end
      if ($isunknown(scan_out)) begin
        fail($sformatf("pin cycle %0d: scan_out is unknown (%b)", cycle, scan_out));
      end
    end
    if (!core_applied) begin
      return;
    end

    assert (core_low_run < 3 || tcorr_valid === 1'b0)
    else fail($sformatf("pin cycle %0d: tcorr_valid is not low three cycles into a core reset", cycle));

    if (tcorr_valid === 1'b1) begin
      take_correction(cycle);
    end
    drop_overdue_corrections(cycle);
  endtask

  // Corrections
  // Flag bit 2 gives a second value that the correction may take instead, where
  // the loop can have processed the block open or closed.
  function automatic bit value_matches(int index, logic [15:0] data);
    logic [3:0] flags;
    flags = expect_lines[index][43:40];
    return flags[1] || data === expect_lines[index][15:0] || (flags[2] && data === expect_lines[index][59:44]);
  endfunction

  function automatic bit correction_matches(int index, int cycle, logic [15:0] data);
    int row11;
    row11 = int'(expect_lines[index][39:16]);
    if (latency_known && cycle - row11 != loop_latency) begin
      return 1'b0;
    end
    return value_matches(index, data);
  endfunction

  task automatic take_correction(int cycle);
    logic [3:0] flags;
    logic [15:0] expected;
    string second;
    int row11;
    int latency;
    int spacing;

    corrections_seen++;
    interpolator_phase += longint'($signed(tcorr_data));
    correction_ps.push_back(longint'(cycle) * core_period_ps);

    while (next_correction < expect_count && expect_lines[next_correction][40]
           && !correction_matches(next_correction, cycle, tcorr_data)) begin
      $display("NOTE pin cycle %0d: optional correction for row 11 at pin cycle %0d skipped",
               cycle, int'(expect_lines[next_correction][39:16]));
      next_correction++;
    end
    if (next_correction >= expect_count) begin
      fail($sformatf("pin cycle %0d: correction %0d (tcorr_data %h) is beyond the %0d expected",
                     cycle, corrections_seen, tcorr_data, expect_count));
      return;
    end

    flags = expect_lines[next_correction][43:40];
    row11 = int'(expect_lines[next_correction][39:16]);
    expected = expect_lines[next_correction][15:0];
    second = flags[2] ? $sformatf(" or %h", expect_lines[next_correction][59:44]) : "";
    latency = cycle - row11;

    if (!latency_known) begin
      loop_latency = latency;
      latency_known = 1'b1;
      $display("NOTE pin cycle %0d: loop latency %0d cycles from row 11 at pin cycle %0d", cycle, latency, row11);
      assert (latency > 0 && latency <= LATENCY_LIMIT)
      else fail($sformatf("pin cycle %0d: loop latency %0d cycles is outside 1 to %0d", cycle, latency, LATENCY_LIMIT));
    end else begin
      assert (latency == loop_latency)
      else fail($sformatf("pin cycle %0d: correction for row 11 at pin cycle %0d has latency %0d, not %0d",
                          cycle, row11, latency, loop_latency));
    end

    assert (value_matches(next_correction, tcorr_data))
    else fail($sformatf("pin cycle %0d: tcorr_data %h, expected %h%s (expect.hex line %0d, row 11 at pin cycle %0d)",
                        cycle, tcorr_data, expected, second, next_correction, row11));

    spacing = cycle - previous_correction_cycle;
    if (previous_row11 >= 0 && row11 - previous_row11 == BLOCK_CYCLES) begin
      interval_sum += longint'(spacing);
      interval_pairs++;
    end
    previous_row11 = row11;
    previous_correction_cycle = cycle;
    next_correction++;
  endtask

  task automatic drop_overdue_corrections(int cycle);
    int due;
    due = latency_known ? loop_latency : LATENCY_LIMIT;
    while (next_correction < expect_count && int'(expect_lines[next_correction][39:16]) + due < cycle) begin
      if (expect_lines[next_correction][40]) begin
        $display("NOTE pin cycle %0d: optional correction for row 11 at pin cycle %0d did not come",
                 cycle, int'(expect_lines[next_correction][39:16]));
      end else begin
        fail($sformatf("pin cycle %0d: no correction within %0d cycles of row 11 at pin cycle %0d (expected tcorr_data %h, expect.hex line %0d)",
                       cycle, due, int'(expect_lines[next_correction][39:16]), expect_lines[next_correction][15:0],
                       next_correction));
      end
      next_correction++;
    end
  endtask

  // Ring side, at the middle of each ring cycle
  task automatic run_ring();
    #((RING_PERIOD_PS / 2) * 1ps);
    for (int cycle = 0; cycle < ring_cycles; cycle++) begin
      logic [11:0] line;

      ring_cycle_now = cycle;
      check_ring_outputs(cycle);

      line = ring_line_at(cycle);
      drive_ring(line);
      if (line[9] && ring_line_low) begin
        ring_releases.push_back(cycle + 1);
      end
      ring_line_low = !line[9];
      if (!line[9]) begin
        ring_low_run++;
        if (ring_first_low < 0) begin
          ring_first_low = cycle;
        end
      end else begin
        ring_low_run = 0;
      end

      #(RING_PERIOD_PS * 1ps);
    end
  endtask

  function automatic bit ring_out_of_reset(int first, int last);
    logic [11:0] line;
    for (int cycle = first; cycle <= last; cycle++) begin
      line = ring_line_at(cycle);
      if (!line[9]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic check_ring_outputs(int cycle);
    logic [11:0] entered;

    if (ring_first_low >= 0 && cycle >= ring_first_low + 3) begin
      ring_applied = 1'b1;
    end

    if (core_applied && ring_applied) begin
      if ($isunknown(ring_out_frame)) begin
        fail($sformatf("ring cycle %0d: ring_out_frame is unknown", cycle));
      end
      if ($isunknown(scan_out[8])) begin
        fail($sformatf("ring cycle %0d: scan_out[8] is unknown", cycle));
      end
    end
    if (!ring_applied) begin
      return;
    end

    // Node output in reset
    assert (ring_low_run < RING_RESET_CUT || (ring_out_frame === 1'b0 && ring_out_data === 8'h00))
    else fail($sformatf("ring cycle %0d: ring_out frame %b data %h %0d cycles into a ring reset, expected zero",
                        cycle, ring_out_frame, ring_out_data, ring_low_run));

    // A frame bit leaves eight cycles after it entered
    entered = ring_line_at(cycle - RING_DELAY);
    if (cycle >= RING_DELAY && ring_out_of_reset(cycle - RING_DELAY - 3, cycle - 1)) begin
      assert (ring_out_frame === entered[8])
      else fail($sformatf("ring cycle %0d: ring_out_frame %b, but ring_in_frame was %b in ring cycle %0d",
                          cycle, ring_out_frame, entered[8], cycle - RING_DELAY));
    end

    parse_ring_byte(cycle, ring_out_frame === 1'b1, ring_out_data);
  endtask

  task automatic parse_ring_byte(int cycle, bit frame, logic [7:0] data);
    if (frame) begin
      if (frame_bytes >= 0) begin
        close_frame();
      end
      frame_header = data;
      frame_value = '0;
      frame_bytes = 0;
      frame_cycle = cycle;
    end else if (frame_bytes == 0) begin
      frame_value[7:0] = data;
      frame_bytes = 1;
    end else if (frame_bytes == 1) begin
      frame_value[15:8] = data;
      frame_bytes = 2;
      close_frame();
    end else begin
      assert (data === 8'h00)
      else fail($sformatf("ring cycle %0d: ring_out_data %h outside a frame, expected 00", cycle, data));
    end
  endtask

  function automatic bit frame_matches(int index, logic [15:0] present);
    logic [3:0] flags;
    logic [15:0] mask;
    flags = ring_expect_lines[index][43:40];
    mask = ring_expect_lines[index][31:16];
    if (frame_header !== ring_expect_lines[index][39:32]) begin
      return 1'b0;
    end
    if (flags[1]) begin
      return 1'b1;
    end
    return ((frame_value ^ ring_expect_lines[index][15:0]) & mask) === 16'h0000 && (mask & ~present) == 16'h0000;
  endfunction

  // A frame cut short by a new header has its missing bytes compared as absent.
  task automatic close_frame();
    logic [15:0] present;
    logic [3:0] flags;
    logic [15:0] mask;
    logic [15:0] expected;
    string unchecked;

    present = frame_bytes == 2 ? 16'hffff : (frame_bytes == 1 ? 16'h00ff : 16'h0000);
    frames_seen++;

    while (next_frame < frame_count && ring_expect_lines[next_frame][40] && !frame_matches(next_frame, present)) begin
      $display("NOTE ring cycle %0d: optional frame %h (ring_expect.hex line %0d) skipped",
               frame_cycle, ring_expect_lines[next_frame][39:32], next_frame);
      next_frame++;
    end

    if (next_frame >= frame_count) begin
      fail($sformatf("ring cycle %0d: frame %h %h (%0d data bytes) is beyond the %0d expected",
                     frame_cycle, frame_header, frame_value, frame_bytes, frame_count));
    end else begin
      flags = ring_expect_lines[next_frame][43:40];
      mask = ring_expect_lines[next_frame][31:16];
      expected = ring_expect_lines[next_frame][15:0];
      unchecked = flags[1] ? ", value unchecked" : "";
      assert (frame_matches(next_frame, present))
      else fail($sformatf("ring cycle %0d: frame %h %h with %0d data bytes, expected %h %h under mask %h%s (ring_expect.hex line %0d)",
                          frame_cycle, frame_header, frame_value, frame_bytes,
                          ring_expect_lines[next_frame][39:32], expected, mask, unchecked, next_frame));
      next_frame++;
    end
    if (frame_bytes == 2) begin
      check_snapshot_count();
    end
    frame_bytes = -1;
  endtask

  // Snapshot age
  // The count in a STATUS read must be one that the core domain held between
  // SNAPSHOT_AGE_MIN and SNAPSHOT_AGE_MAX ring cycles before the node sent the
  // low byte. A partition's count steps at the edge after its corr_valid, which
  // the plan's latency table puts TOP_STAGES cycles before the correction.
  function automatic int count_before(longint time_ps, longint offset_ps, longint since_ps);
    int count;
    count = 0;
    foreach (correction_ps[i]) begin
      if (correction_ps[i] - offset_ps > since_ps && correction_ps[i] - offset_ps <= time_ps) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic check_snapshot_count();
    int node;
    int position;
    int sent_edge;
    int release_edge;
    int first_snapshot;
    longint sent_ps;
    longint oldest_ps;
    longint newest_ps;
    longint offset_ps;
    longint since_ps;
    int oldest;
    int newest;
    int count;

    node = int'(frame_header[6:4]);
    if (frame_header[7] || node > TOP_NODE || frame_header[3:0] != (node == TOP_NODE ? 4'd5 : 4'd1)) begin
      return;
    end
    position = node == TOP_NODE ? 0 : node + 1;
    sent_edge = frame_cycle - RING_DELAY + 2 + position;
    sent_ps = longint'(sent_edge) * RING_PERIOD_PS;
    count = int'(frame_value[15:8]);

    // cleared by a ring reset until the first snapshot after it
    release_edge = -1;
    foreach (ring_releases[i]) begin
      if (ring_releases[i] < sent_edge) begin
        release_edge = ring_releases[i];
      end
    end
    first_snapshot = node == TOP_NODE ? FIRST_SNAPSHOT_TOP : FIRST_SNAPSHOT_PARTITION;
    if (release_edge >= 0 && sent_edge <= release_edge + first_snapshot) begin
      snapshots_checked++;
      assert (frame_value === 16'h0000)
      else fail($sformatf("ring cycle %0d: snapshot %h of node %0d sent at ring edge %0d, %0d edges after a ring reset, expected 0000",
                          frame_cycle, frame_value, node, sent_edge, sent_edge - release_edge));
      return;
    end

    // no core reset near the window, whose snapshots are older
    oldest_ps = sent_ps - SNAPSHOT_AGE_MAX * RING_PERIOD_PS;
    newest_ps = sent_ps - SNAPSHOT_AGE_MIN * RING_PERIOD_PS;
    since_ps = 0;
    foreach (core_reset_low_ps[i]) begin
      longint high_ps;
      high_ps = i < core_reset_high_ps.size() ? core_reset_high_ps[i] : sent_ps;
      if (core_reset_low_ps[i] <= sent_ps && high_ps + LATENCY_LIMIT * core_period_ps >= oldest_ps) begin
        return;
      end
      if (core_reset_low_ps[i] <= oldest_ps) begin
        since_ps = core_reset_low_ps[i];
      end
    end

    offset_ps = node == TOP_NODE ? 0 : longint'(TOP_STAGES - 1) * core_period_ps;
    oldest = count_before(oldest_ps, offset_ps, since_ps);
    newest = count_before(newest_ps, offset_ps, since_ps);
    snapshots_checked++;
    assert (((count - oldest) & 8'hff) <= newest - oldest)
    else fail($sformatf("ring cycle %0d: snapshot count %0d of node %0d sent at ring edge %0d, expected %0d to %0d (modulo 256), the counts of %0d to %0d ring cycles before",
                        frame_cycle, count, node, sent_edge, oldest & 8'hff, newest & 8'hff,
                        SNAPSHOT_AGE_MAX, SNAPSHOT_AGE_MIN));
  endtask

  // Pin rules
  always @(posedge core_clk) begin
    recent_corrections <= {recent_corrections[9:0], tcorr_valid === 1'b1};
  end

  correction_spacing: assert property (@(posedge core_clk) disable iff (!core_applied)
    tcorr_valid |-> recent_corrections == '0)
  else fail($sformatf("pin cycle %0d: tcorr_valid high twice within one block's 12 cycles", core_cycle_now));

  correction_holds: assert property (@(posedge core_clk) disable iff (!core_steady)
    !tcorr_valid |-> $stable(tcorr_data))
  else fail($sformatf("pin cycle %0d: tcorr_data changed without tcorr_valid", core_cycle_now));

  frame_from_input: assert property (@(posedge ring_clk) disable iff (!ring_applied)
    ring_out_frame |-> $past(ring_in_frame, RING_DELAY))
  else fail($sformatf("ring cycle %0d: ring_out_frame high without a frame at ring_in eight ring cycles earlier",
                      ring_cycle_now));

  // End of a case
  task automatic finish_case(bit vectors_run);
    if (vectors_run && !(core_applied && ring_applied)) begin
      fail("the vectors never applied both resets");
    end else if (vectors_run) begin
      if (frame_bytes >= 0) begin
        close_frame();
      end
      for (int i = next_correction; i < expect_count; i++) begin
        if (!expect_lines[i][40]) begin
          fail($sformatf("no correction for row 11 at pin cycle %0d by the end of the run (expect.hex line %0d)",
                         int'(expect_lines[i][39:16]), i));
        end
      end
      for (int i = next_frame; i < frame_count; i++) begin
        if (!ring_expect_lines[i][40]) begin
          fail($sformatf("frame %h expected by ring_expect.hex line %0d did not come", ring_expect_lines[i][39:32], i));
        end
      end
    end

    $display("NOTE %0d corrections against %0d expected lines, %0d frames against %0d expected lines, %0d snapshot counts timed",
             corrections_seen, expect_count, frames_seen, frame_count, snapshots_checked);
    if (vectors_run && test_name == "workload") begin
      workload_run = 1'b1;
      workload_interval_sum = interval_sum;
      workload_interval_pairs = interval_pairs;
    end
    if (vectors_run && test_name == "fade") begin
      fade_run = 1'b1;
      fade_interpolator_phase = interpolator_phase;
    end
    case_running = 1'b0;
  endtask

  // End of run
  task automatic finish_run();
    if (latency_known) begin
      $display("FIGURE loop_latency_cycles %0d", loop_latency);
    end
    if (workload_run) begin
      if (workload_interval_pairs == 0) begin
        fail("no corrections of back-to-back blocks to measure the correction interval");
      end else if (workload_interval_sum % workload_interval_pairs == 0) begin
        $display("FIGURE correction_interval_cycles %0d", workload_interval_sum / workload_interval_pairs);
      end else begin
        $display("FIGURE correction_interval_cycles %0.2f", real'(workload_interval_sum) / real'(workload_interval_pairs));
      end
    end
    if (fade_run) begin
      $display("FIGURE interpolator_phase %0d", fade_interpolator_phase);
    end

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d checks failed", failures);
      $display("BENCH FAIL");
      $error("%0d checks failed", failures);
    end
    $finish;
  endtask

  task automatic run_watchdog(int index, longint limit_ps);
    #(limit_ps * 1ps);
    if (case_running && case_index == index) begin
      fail($sformatf("watchdog: the run did not end within %0d ps", limit_ps));
      finish_case(1'b1);
      finish_run();
    end
  endtask

  // Bookkeeping back to its start, for every case after the first
  task automatic clear_case();
    core_cycle_now = 0;
    ring_cycle_now = 0;
    core_first_low = -1;
    ring_first_low = -1;
    core_low_run = 0;
    ring_low_run = 0;
    core_since_reset = 0;
    core_applied = 1'b0;
    ring_applied = 1'b0;
    core_steady = 1'b0;
    next_correction = 0;
    corrections_seen = 0;
    previous_correction_cycle = -1;
    previous_row11 = -1;
    interval_sum = 0;
    interval_pairs = 0;
    recent_corrections = '0;
    next_frame = 0;
    frames_seen = 0;
    frame_bytes = -1;
    frame_cycle = 0;
    frame_header = '0;
    frame_value = '0;
    interpolator_phase = 0;
    correction_ps.delete();
    core_reset_low_ps.delete();
    core_reset_high_ps.delete();
    ring_releases.delete();
    core_line_low = 1'b0;
    ring_line_low = 1'b0;
    snapshots_checked = 0;
  endtask

  // One case: its vectors from their first line, with both clocks started anew. The
  // loop latency found in an earlier case holds for this one.
  task automatic run_case(int index, string name);
    bit usable;

    test_name = name;
    case_index = index;
    case_directory = {case_root, "/", name};
    if (index > 0) begin
      clear_case();
    end
    case_running = 1'b1;
    $display("NOTE test %s, core_clk period %0d ps, ring_clk period %0d ps", test_name, core_period_ps, RING_PERIOD_PS);
    load_vectors(usable);
    if (!usable) begin
      finish_case(1'b0);
      return;
    end
    end_ps = longint'(core_count) * core_period_ps;
    if (longint'(ring_count) * RING_PERIOD_PS > end_ps) begin
      end_ps = longint'(ring_count) * RING_PERIOD_PS;
    end
    core_cycles = int'((end_ps + core_period_ps - 1) / core_period_ps);
    ring_cycles = int'((end_ps + RING_PERIOD_PS - 1) / RING_PERIOD_PS);

    // Line 0 is driven from the case's time 0 as well, so that no reset pulse comes before it.
    // The first case starts both reset pins high for no time: a pin that starts low gives the
    // simulator no falling edge, so the asynchronous reset of the synchronizers would wait for
    // a clock edge, where a reset pin held low at power-on acts at once.
    if (index == 0) begin
      core_rst_n = 1'b1;
      ring_rst_n = 1'b1;
      #0;
    end
    drive_core(core_line_at(0));
    drive_ring(ring_line_at(0));
    clocks_stop = 1'b0;
    fork
      run_watchdog(index, end_ps + 100 * core_period_ps + 2 * RING_PERIOD_PS);
    join_none
    fork
      run_core_clock();
      run_ring_clock();
      begin
        fork
          run_core();
          run_ring();
        join
        clocks_stop = 1'b1;
      end
    join
    finish_case(1'b1);
  endtask

  // +test=NAME runs one case, and +test=NAME,NAME,... runs several one after the
  // other, each from the resets at the start of its own vectors.
  function automatic void split_names(string list, ref string names[$]);
    int first;
    first = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list.getc(i) == ",") begin
        names.push_back(list.substr(first, i - 1));
        first = i + 1;
      end
    end
  endfunction

  // Run
  initial begin
    string test_list;
    string names[$];

    scan_in = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    core_clk = 1'b0;
    ring_clk = 1'b0;

    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.67797;
    end
    core_period_ps = longint'(period_ns * 1000.0);
    core_high_ps = core_period_ps / 2;
    if (!$value$plusargs("cases=%s", case_root)) begin
      case_root = "tests/cases";
    end

    if (!$value$plusargs("test=%s", test_list)) begin
      fail("no +test=NAME given");
      finish_case(1'b0);
    end else if (core_period_ps < 2) begin
      fail($sformatf("+period_ns=%f gives no usable period", period_ns));
      finish_case(1'b0);
    end else begin
      split_names(test_list, names);
      foreach (names[i]) begin
        if (names[i] == "") begin
          fail($sformatf("+test=%s names an empty case", test_list));
        end else begin
          run_case(i, names[i]);
        end
      end
    end
    finish_run();
  end

endmodule
