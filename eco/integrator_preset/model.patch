--- a/model/ted_model.py
+++ b/model/ted_model.py
@@ -24,8 +24,9 @@
 ERROR = 3
 INTEG = 4
 STATUS = 5
+PRESET = 6
 PARTITION_STATUS = 1
-TOP_RESET_VALUES = {CTRL: 0x0000, GAIN: 0x0A04, FLOOR: 0x0004}
+TOP_RESET_VALUES = {CTRL: 0x0000, GAIN: 0x0A04, FLOOR: 0x0004, PRESET: 0x0000}
 PARTITION_RESET_VALUES = {CTRL: 0x0001}
 
 # Port acceptance, counted from a reset's release line
@@ -218,10 +219,13 @@
 
 # Loop filter
 
-def loop_filter(integrator, error, qualified, enable, kp_shift, ki_shift):
-    """New integrator and correction of one block."""
+def loop_filter(integrator, error, qualified, enable, kp_shift, ki_shift, preset=0):
+    """New integrator and correction of one block.
+
+    With the loop open the integrator follows the preset and the correction is 0.
+    """
     if not enable:
-        return 0, 0
+        return wrap(preset, 16) << 8, 0
     proportional = 0
     if qualified:
         integrator = saturate(integrator + ((error << 8) >> ki_shift), 24)
@@ -256,6 +260,7 @@
     value: int
     optional: bool = False
     checked: bool = True
+    alternative: int = None
 
 
 @dataclass
@@ -369,6 +374,22 @@
     return 0 if node == TOP_NODE else node + 1
 
 
+def overlaps(first, second):
+    return first[0] <= second[1] and second[0] <= first[1]
+
+
+@dataclass
+class Episode:
+    """The loop open from a time in [opened] until a reload closes it within [closed].
+
+    presets are the PRESET values that the closing reload can carry; closed is None
+    while nothing closes the loop again.
+    """
+    opened: tuple
+    closed: tuple = None
+    presets: frozenset = frozenset()
+
+
 class TedModel:
     def __init__(self, lanes=2):
         if lanes not in (1, 2):
@@ -382,10 +403,12 @@
         self.ring_resets = reset_intervals(ring)
         frames = self.ring_pass()
         self.core_reset_reloads()
+        self.episodes = self.open_episodes()
         self.table_events = self.coefficient_events()
         blocks = self.find_blocks()
         self.status_timelines()
         corrections, traces = self.block_pass(blocks)
+        self.integrator_timeline()
         results = [self.frame_result(frame) for frame in frames if frame["kind"] != "lost"]
         return Result(corrections, results, traces)
 
@@ -396,6 +419,7 @@
         self.history = {}
         self.copies = {}
         self.reload_started = {}
+        self.enable_writes = []
         for node in range(PARTITIONS + 1):
             for register, value in rw_registers(node).items():
                 self.masters[node, register] = value
@@ -492,6 +516,8 @@
         if not busy:
             latest = ring_time(line + 3 + node_position(node) + RELOAD_LATEST_RING_CYCLES)
         self.reload_started[node] = line
+        if (node, register) == (TOP_NODE, CTRL):
+            self.enable_writes.append((line, written, value & 1))
 
         # a core in reset takes the write only by the reload after its release
         for assertion, release in self.core_resets:
@@ -501,6 +527,8 @@
                 earliest = core_time(release)
                 latest = max(latest, earliest + ring_time(FRAME_ACCEPT_OFFSET + REGISTER_SETTLE_RING_CYCLES))
         self.copies[node, register].change(earliest, latest, [value])
+        if (node, register) == (TOP_NODE, CTRL):
+            self.enable_writes[-1] += (earliest, latest)
 
     def master_value(self, key, time):
         current = None
@@ -509,6 +537,11 @@
                 current = value
         return current
 
+    def master_values(self, key, start, end):
+        values = {self.master_value(key, start)}
+        values |= {value for changed, value in self.history[key] if start < changed <= end}
+        return values
+
     def core_reset_reloads(self):
         for assertion, release in self.core_resets:
             start = core_time(assertion)
@@ -522,6 +555,82 @@
     def copy_values(self, node, register, start, end):
         return self.copies[node, register].possible(start, end)
 
+    # Loop enable
+
+    def open_episodes(self):
+        """Every time the loop opens at the core, and the reload that closes it again.
+
+        A core reset opens the loop, and so does the reload after a ring reset. Every
+        write of enable = 0 opens it too, within the window of its own reload, even
+        when a write of enable = 1 follows before that reload: the sticky open flag
+        travels in the reload that carries it. The first write of enable = 1 after the
+        open closes the loop, or the reload after a core reset if it brings enable = 1,
+        and the integrator starts from the PRESET that the closing reload carries.
+        """
+        key = (TOP_NODE, PRESET)
+        settle = ring_time(FRAME_ACCEPT_OFFSET + REGISTER_SETTLE_RING_CYCLES)
+        opens = []
+        for assertion, release in self.core_resets:
+            opens.append(((core_time(assertion), core_time(assertion + RESET_SETTLE_CYCLES)), core_time(release),
+                          core_time(assertion)))
+        for assertion, release in self.ring_resets:
+            opens.append(((ring_time(assertion), ring_time(release) + settle), ring_time(release), None))
+        for line, written, enable, earliest, latest in self.enable_writes:
+            if not enable:
+                opens.append(((earliest, latest), written, None))
+
+        # the ring side can load the reload that follows a core reset while the core is still in it
+        episodes = []
+        for opened, cause, core_reset in opens:
+            episode = Episode(opened)
+            master_enable = self.master_value((TOP_NODE, CTRL), cause) & 1
+            if core_reset is not None and master_enable:
+                episode.closed = (cause, cause + settle)
+                episode.presets = frozenset(self.master_values(key, core_reset, cause + settle))
+            else:
+                for line, written, enable, earliest, latest in self.enable_writes:
+                    if enable and written > cause:
+                        episode.closed = (earliest, latest)
+                        episode.presets = frozenset(self.master_values(key, written, latest))
+                        break
+            episodes.append(episode)
+        return episodes
+
+    def certain_open(self, start, end):
+        """True when the loop is certainly open at some time in [start, end]."""
+        for episode in self.episodes:
+            if start <= episode.opened[0] and episode.opened[1] <= end:
+                return True
+            open_until = math.inf if episode.closed is None else episode.closed[0]
+            if episode.opened[1] <= open_until and overlaps((episode.opened[1], open_until), (start, end)):
+                return True
+        return False
+
+    def closing_presets(self, start, end):
+        """PRESET values that a reload closing the loop within [start, end] can bring."""
+        presets = set()
+        for episode in self.episodes:
+            if episode.closed is not None and overlaps(episode.closed, (start, end)):
+                presets |= episode.presets
+        return presets
+
+    def open_possible(self, start, end):
+        if 0 in {value & 1 for value in self.copy_values(TOP_NODE, CTRL, start, end)}:
+            return True
+        return any(overlaps((episode.opened[0], math.inf if episode.closed is None else episode.closed[1]),
+                            (start, end)) for episode in self.episodes)
+
+    def integrator_timeline(self):
+        """INTEG follows the PRESET of the core copy while the loop is open."""
+        timeline = self.top_status[INTEG]
+        for episode in self.episodes:
+            timeline.change(*episode.opened, self.copy_values(TOP_NODE, PRESET, *episode.opened))
+            if episode.closed is not None:
+                timeline.change(*episode.closed, episode.presets)
+        for earliest, latest, values in self.copies[TOP_NODE, PRESET].events[1:]:
+            if self.open_possible(earliest, latest):
+                timeline.change(earliest, latest, values)
+
     # Coefficients
 
     def coefficient_events(self):
@@ -691,12 +800,13 @@
                 # a block in flight at a reset either leaves before the reset or not at all
                 window_end = min(window_end, core_time(cut - 1))
 
-            # new epoch after a core reset
+            # new epoch after a core reset, which opens the loop
             if epoch != assertion:
                 epoch = assertion
-                integrators = {0}
+                integrators = set()
+                was_open = True
                 count = 0
-                previous_end = core_time(assertion)
+                previous_start = previous_end = core_time(assertion)
 
             last_cycle = start + COEFFICIENT_APPLY_OFFSET
             while event_index < len(self.table_events) and self.table_events[event_index][0] <= last_cycle:
@@ -714,8 +824,17 @@
             for partition in range(PARTITIONS):
                 values = self.copy_values(partition, CTRL, window_start, window_end)
                 includes.append(sorted({value & 1 for value in values}))
-            if 0 in {value & 1 for value in self.copy_values(TOP_NODE, CTRL, previous_end, window_end)}:
-                integrators = integrators | {0}
+            presets = self.copy_values(TOP_NODE, PRESET, window_start, window_end)
+
+            # integrators that a block processed with the loop closed can start from: the
+            # previous block's, unless the loop certainly opened since, and the PRESET of
+            # every reload that can have closed the loop since the previous block
+            restarts = {wrap(value, 16) << 8 for value in self.closing_presets(previous_start, window_end)}
+            starts = set(restarts)
+            if not self.certain_open(previous_end, window_start):
+                starts |= integrators
+            if not starts:
+                starts = {None}
 
             # phase error for each set of included partitions
             correlations = {}
@@ -738,25 +857,35 @@
             trace = BlockTrace(start, row11, optional, full, [list(table) for table in tables])
             new_integrators = set()
             statuses = set()
-            for include, floor, enable, (kp_shift, ki_shift), integrator in itertools.product(
-                    outcomes, floors, enables, gains, integrators):
+            held = set()
+            for include, floor, enable, (kp_shift, ki_shift) in itertools.product(outcomes, floors, enables, gains):
                 det, error = outcomes[include]
                 qualified = all(full) and det is not None and passes_floor(det, floor)
-                if integrator is None and enable:
-                    new_integrator, correction = None, None
-                else:
-                    new_integrator, correction = loop_filter(
-                        integrator, error, qualified, enable, kp_shift, ki_shift)
                 trace.errors.add(error)
                 trace.qualified.add(qualified)
-                trace.corrections.add(correction)
-                new_integrators.add(new_integrator)
                 statuses.add(int(qualified) | int(all(full)) << 1 | ((count + 1) & 0xFF) << 8)
+                if not enable:
+                    for preset in presets:
+                        new_integrator, correction = loop_filter(
+                            None, error, qualified, enable, kp_shift, ki_shift, preset)
+                        held.add(new_integrator)
+                        trace.corrections.add(correction)
+                    continue
+                for integrator in starts:
+                    if integrator is None:
+                        new_integrator, correction = None, None
+                    else:
+                        new_integrator, correction = loop_filter(
+                            integrator, error, qualified, enable, kp_shift, ki_shift)
+                    trace.corrections.add(correction)
+                    new_integrators.add(new_integrator)
             if len(new_integrators) > INTEGRATOR_LIMIT:
                 new_integrators = {None}
             integrators = new_integrators
-            trace.integrators = set(integrators)
+            was_open = 0 in enables
+            trace.integrators = integrators | held
             count += 1
+            previous_start = window_start
             previous_end = window_end
 
             # status sources
@@ -769,14 +898,18 @@
             self.top_status[ERROR].change(
                 earliest, latest, [None if error is None else error & 0xFFFF for error in trace.errors])
             self.top_status[INTEG].change(
-                earliest, latest, [None if value is None else (value >> 8) & 0xFFFF for value in integrators])
+                earliest, latest, [None if value is None else (value >> 8) & 0xFFFF for value in trace.integrators])
             self.top_status[STATUS].change(earliest, latest, statuses)
             for partition in range(PARTITIONS):
                 self.partition_count[partition].change(min(closed, latest), latest, [count & 0xFF])
 
+            # a block that the loop can have processed open or closed has two outcomes
             values = trace.corrections
-            known = [value for value in values if value is not None]
+            known = sorted(value for value in values if value is not None)
             checked = len(values) == 1 and known
-            corrections.append(Correction(row11, known[0] if checked else 0, optional, bool(checked)))
+            if len(values) == 2 and len(known) == 2:
+                corrections.append(Correction(row11, known[0], optional, True, known[1]))
+            else:
+                corrections.append(Correction(row11, known[0] if checked else 0, optional, bool(checked)))
             traces.append(trace)
         return corrections, traces
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -8,8 +8,8 @@
 
 from ted_model import (
     CORE_PERIOD_NS, CORRECTION_LATEST, CTRL, ERROR, FLOOR, GAIN, INTEG, PAIRS, PARTITION_STATUS,
-    PARTITIONS, REGISTER_SETTLE_RING_CYCLES, RESYNC_CYCLES, RING_PASS_CYCLES, RING_PERIOD_NS,
-    RELOAD_LATEST_RING_CYCLES, RING_RESET_CUT_CYCLES, ROWS,
+    PARTITIONS, PRESET, REGISTER_SETTLE_RING_CYCLES, RELOAD_BUSY_RING_CYCLES, RESYNC_CYCLES,
+    RING_PASS_CYCLES, RING_PERIOD_NS, RELOAD_LATEST_RING_CYCLES, RING_RESET_CUT_CYCLES, ROWS,
     SNAPSHOT_SETTLE_RING_CYCLES, STATUS, TOP_NODE, CoreCycle, RingCycle, TedModel, core_time,
     encode_group, node_position, ring_time,
 )
@@ -639,6 +639,303 @@
     return stimulus
 
 
+# Integrator preset
+
+PRESET_GAIN = 0x0402
+PRESET_VALUE = 0x0A5C
+PRESET_LATER = 0xF3A1
+PRESET_CLOSING = 0x1357
+PRESET_HIGHEST = 0x7FFF
+PRESET_LOWEST = 0x8000
+WINDOW_CYCLES = ROWS - 1 + CORRECTION_LATEST
+
+# The plan's loop latency, used only to place the sweep of closes around a
+# block's update; the model does not rest on it. The reload's window starts
+# from 16 cycles before the correction to the correction itself, in steps of at
+# most one cycle, so that one close lands between a block's update and its
+# correction whatever the latency inside the loop filter.
+LOOP_LATENCY = 37
+SWEEP_FIRST = -16.0
+SWEEP_STEP = 0.8
+SWEEP_TRIALS = 21
+
+
+def landed_cycle(line, busy=False):
+    """First core cycle after the window in which a write framed at this ring line lands on the top node."""
+    settle = REGISTER_SETTLE_RING_CYCLES if busy else node_position(TOP_NODE) + RELOAD_LATEST_RING_CYCLES
+    return core_cycle_after(line + FRAME_CYCLES + settle)
+
+
+def clear_line(start):
+    """First ring line at which a write lands after the window of the block started at this cycle."""
+    return ring_line_after(start + WINDOW_CYCLES) + 1
+
+
+def last_start(line):
+    """Last block start whose window closes before a write framed at this ring line can land."""
+    return math.floor(ring_time(line) / CORE_PERIOD_NS) - WINDOW_CYCLES - 1
+
+
+def snapshot_line(cycle):
+    """A ring line at which a snapshot read sees the core as it stands from this cycle on."""
+    return ring_line_after(cycle) + SNAPSHOT_SETTLE_RING_CYCLES
+
+
+def preset_run(seed, writes):
+    return start_run(seed, [(TOP_NODE, GAIN, PRESET_GAIN)] + writes)
+
+
+def blocks(stimulus, start, count, delay=0.0, zero=False):
+    for _ in range(count):
+        start = stimulus.block(start, delay, zero=zero)
+    return start
+
+
+def run_preset_open():
+    stimulus, settled = preset_run(1101, [])
+    stimulus.write(FIRST_FRAME + RELOAD_BUSY_RING_CYCLES, TOP_NODE, PRESET, PRESET_VALUE)
+
+    # open-loop blocks through the preset's reload, then INTEG and PRESET read back
+    read = snapshot_line(settled)
+    start = FIRST_BLOCK
+    while start <= last_start(read):
+        start = stimulus.block(start, 0.12)
+    line = stimulus.read(read, TOP_NODE, INTEG)
+    line = stimulus.read(line, TOP_NODE, PRESET)
+
+    # Closes swept across a block's update and correction, the window in which the
+    # reload lands stepping by a core cycle against the block. Each close is followed
+    # by an open that lands while the input pauses, and a block with the loop open.
+    close = max(line, clear_line(start - ROWS))
+    offsets = []
+    for trial in range(SWEEP_TRIALS):
+        target = SWEEP_FIRST + SWEEP_STEP * trial
+        choices = []
+        for line in range(close, close + 5):
+            landing = ring_time(line + FRAME_CYCLES + 1) / CORE_PERIOD_NS - LOOP_LATENCY
+            row11 = round(landing - target)
+            choices.append((abs(landing - row11 - target), line, row11, landing - row11))
+        _, close, row11, offset = min(choices)
+        offsets.append(offset)
+        if row11 - ROWS + 1 < start:
+            raise ValueError(f"sweep block {trial} overlaps the block before it")
+        stimulus.write(close, TOP_NODE, CTRL, 0x0001)
+        start = stimulus.block(row11 - ROWS + 1, 0.12)
+        opened = close + RELOAD_BUSY_RING_CYCLES
+        stimulus.write(opened, TOP_NODE, CTRL, 0x0000)
+        open_start = max(start, landed_cycle(opened))
+        close = max(opened + RELOAD_BUSY_RING_CYCLES, clear_line(open_start))
+        start = stimulus.block(open_start, 0.12)
+    if max(later - earlier for earlier, later in zip(offsets, offsets[1:])) > 1.0:
+        raise ValueError("the sweep of closes steps by more than one core cycle")
+    stimulus.stream(FIRST_COEFFICIENT, start)
+    stimulus.finish()
+    return stimulus
+
+
+def run_preset_close():
+    stimulus, settled = preset_run(1102, [])
+    stimulus.write(FIRST_FRAME + RELOAD_BUSY_RING_CYCLES, TOP_NODE, PRESET, PRESET_VALUE)
+    start = blocks(stimulus, FIRST_BLOCK, 8, 0.12)
+
+    # closed with the input paused: an unqualified block first, then qualified ones
+    close = max(ring_line_after(settled), clear_line(start - ROWS))
+    stimulus.write(close, TOP_NODE, CTRL, 0x0001)
+    start = blocks(stimulus, landed_cycle(close), 1, zero=True)
+    start = blocks(stimulus, start, 4, 0.12)
+
+    # opened, a new preset, and closed again: a qualified block first, then an unqualified one
+    opened = clear_line(start - ROWS)
+    stimulus.write(opened, TOP_NODE, CTRL, 0x0000)
+    start = blocks(stimulus, landed_cycle(opened), 3, 0.12)
+    line = stimulus.write(opened + RELOAD_BUSY_RING_CYCLES, TOP_NODE, PRESET, PRESET_LATER)
+    close = max(line + RELOAD_BUSY_RING_CYCLES, clear_line(start - ROWS))
+    stimulus.write(close, TOP_NODE, CTRL, 0x0001)
+    start = blocks(stimulus, landed_cycle(close), 1, -0.12)
+    start = blocks(stimulus, start, 1, zero=True)
+    start = blocks(stimulus, start, 3, -0.12)
+    stimulus.stream(FIRST_COEFFICIENT, start)
+    stimulus.finish()
+    return stimulus
+
+
+def run_preset_handover():
+    stimulus, settled = preset_run(1103, [(TOP_NODE, CTRL, 0x0001)])
+    start = blocks(stimulus, settled, 12, 0.12)
+    stimulus.stream(FIRST_COEFFICIENT, start)
+
+    # INTEG read back once the integrator stands still
+    read = snapshot_line(start - 1 + CORRECTION_LATEST)
+    stimulus.read(read, TOP_NODE, INTEG)
+    partial = TedModel().run(stimulus.core, stimulus.ring)
+    value = partial.frames[-1]
+    if value.mask != 0xFFFF:
+        raise ValueError("the INTEG read back before the handover is not certain")
+    integrator = value.value
+
+    # opened, with blocks while open, then the value read back written as PRESET and closed
+    opened = read + FRAME_CYCLES
+    stimulus.write(opened, TOP_NODE, CTRL, 0x0000)
+    start = blocks(stimulus, landed_cycle(opened), 2, 0.12)
+    line = stimulus.write(opened + RELOAD_BUSY_RING_CYCLES, TOP_NODE, PRESET, integrator)
+    close = max(line - FRAME_CYCLES + RELOAD_BUSY_RING_CYCLES, clear_line(start - ROWS))
+    stimulus.write(close, TOP_NODE, CTRL, 0x0001)
+    start = blocks(stimulus, landed_cycle(close), 6, 0.05)
+    stimulus.stream(FIRST_COEFFICIENT, start)
+    stimulus.finish()
+    return stimulus
+
+
+def run_preset_back_to_back():
+    stimulus, settled = preset_run(1104, [(TOP_NODE, CTRL, 0x0001)])
+    start = blocks(stimulus, settled, 8, 0.12)
+
+    # PRESET, enable = 0 and enable = 1 in consecutive frames while the input pauses
+    line = clear_line(start - ROWS)
+    line = stimulus.write(line, TOP_NODE, PRESET, PRESET_LATER)
+    line = stimulus.write(line, TOP_NODE, CTRL, 0x0000)
+    line = stimulus.write(line, TOP_NODE, CTRL, 0x0001)
+    start = blocks(stimulus, landed_cycle(line - FRAME_CYCLES, busy=True), 6, -0.05)
+    stimulus.stream(FIRST_COEFFICIENT, start)
+    stimulus.finish()
+    return stimulus
+
+
+def run_preset_pause():
+    stimulus, settled = preset_run(1105, [])
+    stimulus.write(FIRST_FRAME + RELOAD_BUSY_RING_CYCLES, TOP_NODE, PRESET, PRESET_VALUE)
+    start = blocks(stimulus, FIRST_BLOCK, 6, 0.12)
+
+    # Closed while the input pauses, with a first new preset in the closing reload:
+    # the gains rewritten keep the node busy, so that the preset and the close that
+    # follow at once come to the core together. A second preset follows the close.
+    line = max(ring_line_after(settled), clear_line(start - ROWS))
+    line = stimulus.write(line, TOP_NODE, GAIN, PRESET_GAIN)
+    line = stimulus.write(line, TOP_NODE, PRESET, PRESET_CLOSING)
+    line = stimulus.write(line, TOP_NODE, CTRL, 0x0001)
+    landed = landed_cycle(line - FRAME_CYCLES, busy=True)
+    stimulus.write(ring_line_after(landed), TOP_NODE, PRESET, PRESET_LATER)
+    line = stimulus.read(snapshot_line(landed), TOP_NODE, INTEG)
+    line = stimulus.read(line, TOP_NODE, PRESET)
+
+    # the first block updates from the preset of the closing reload
+    start = blocks(stimulus, core_cycle_after(line), 4, 0.12)
+    stimulus.stream(FIRST_COEFFICIENT, start)
+    stimulus.finish()
+    return stimulus
+
+
+def run_preset_closed_write():
+    stimulus, settled = preset_run(1106, [(TOP_NODE, CTRL, 0x0001)])
+    start = blocks(stimulus, settled, 6, 0.12)
+
+    # a preset written with the loop closed, in mid-traffic
+    stimulus.write(ring_line_after(start), TOP_NODE, PRESET, PRESET_VALUE)
+    start = blocks(stimulus, start, 8, 0.12)
+
+    # opened and closed while the input pauses
+    opened = clear_line(start - ROWS)
+    stimulus.write(opened, TOP_NODE, CTRL, 0x0000)
+    close = opened + RELOAD_BUSY_RING_CYCLES
+    stimulus.write(close, TOP_NODE, CTRL, 0x0001)
+    start = blocks(stimulus, landed_cycle(close), 4, -0.05)
+    stimulus.stream(FIRST_COEFFICIENT, start)
+    stimulus.finish()
+    return stimulus
+
+
+def run_preset_core_reset():
+    stimulus, settled = preset_run(1107, [(TOP_NODE, PRESET, PRESET_VALUE), (TOP_NODE, CTRL, 0x0001)])
+    start = settled
+    streamed = FIRST_COEFFICIENT
+    length = 36
+    for access in ("read", "write"):
+        # a core reset in mid-traffic, and PRESET accessed in the first ring frame after it
+        assertion = start + ROWS * 6 + 5
+        release = assertion + length
+        first_accepted = release + 4
+        stimulus.stream(streamed, assertion)
+        while start + RESYNC_CYCLES <= first_accepted:
+            start = stimulus.block(start, 0.12)
+        stimulus.core_reset(assertion, length)
+        line = ring_line_after(release)
+        if access == "write":
+            line = stimulus.write(line, TOP_NODE, PRESET, PRESET_LATER)
+        stimulus.read(line, TOP_NODE, PRESET)
+
+        # Traffic from the first accepted cycle. The tables are written anew only once
+        # the reload after the reset has certainly landed, so that the blocks before
+        # leave the integrator where the reload put it.
+        streamed = core_cycle_after(ring_line_after(release) + FRAME_CYCLES + REGISTER_SETTLE_RING_CYCLES)
+        start = first_accepted
+        while start < streamed + PAIRS + ROWS * 4:
+            start = stimulus.block(start, -0.05)
+
+    # the preset written after the second reset, taken by an open and a close
+    opened = clear_line(start - ROWS)
+    stimulus.write(opened, TOP_NODE, CTRL, 0x0000)
+    close = opened + RELOAD_BUSY_RING_CYCLES
+    stimulus.write(close, TOP_NODE, CTRL, 0x0001)
+    start = blocks(stimulus, landed_cycle(close), 4, 0.12)
+    stimulus.stream(streamed, start)
+    stimulus.finish()
+    return stimulus
+
+
+def run_preset_ring_reset():
+    stimulus, settled = preset_run(1108, [(TOP_NODE, PRESET, PRESET_VALUE), (TOP_NODE, CTRL, 0x0001)])
+    start = settled
+    for access in ("read", "write"):
+        # a ring reset in mid-traffic, and PRESET accessed in the first accepted frame after it
+        assertion = ring_line_after(start + ROWS * 6 + 5)
+        release = assertion + 3
+        stimulus.ring_reset(assertion, 3)
+        line = release + 3
+        if access == "write":
+            line = stimulus.write(line, TOP_NODE, PRESET, PRESET_LATER)
+        stimulus.read(line, TOP_NODE, PRESET)
+
+        # traffic until the reset values are certain in the core, and the loop open
+        while start < settled_cycle(release + 3) + 2 * ROWS:
+            start = stimulus.block(start, 0.12)
+
+        # the gains and a preset written again, and the loop closed while the input pauses
+        line = clear_line(start - ROWS)
+        line = stimulus.write(line, TOP_NODE, GAIN, PRESET_GAIN)
+        if access == "read":
+            line = stimulus.write(line - FRAME_CYCLES + RELOAD_BUSY_RING_CYCLES, TOP_NODE, PRESET, PRESET_VALUE)
+        close = line - FRAME_CYCLES + RELOAD_BUSY_RING_CYCLES
+        stimulus.write(close, TOP_NODE, CTRL, 0x0001)
+        start = blocks(stimulus, landed_cycle(close), 8, -0.05)
+    stimulus.stream(FIRST_COEFFICIENT, start)
+    stimulus.finish()
+    return stimulus
+
+
+def run_preset_rails():
+    stimulus, settled = start_run(1109, [(TOP_NODE, GAIN, 0x0002)])
+    start = FIRST_BLOCK
+    close = FIRST_FRAME + RELOAD_BUSY_RING_CYCLES
+    for preset, delay in ((PRESET_HIGHEST, 0.12), (PRESET_LOWEST, -0.12)):
+        # each rail from its own preset, closed while the input pauses, and INTEG read back
+        line = stimulus.write(close, TOP_NODE, PRESET, preset)
+        close = max(line - FRAME_CYCLES + RELOAD_BUSY_RING_CYCLES, clear_line(start - ROWS), ring_line_after(settled))
+        stimulus.write(close, TOP_NODE, CTRL, 0x0001)
+        start = blocks(stimulus, max(start, landed_cycle(close)), 6, delay)
+        line = stimulus.read(snapshot_line(start - 1 + CORRECTION_LATEST), TOP_NODE, INTEG)
+        stimulus.write(line, TOP_NODE, CTRL, 0x0000)
+        close = line + RELOAD_BUSY_RING_CYCLES
+        start = blocks(stimulus, landed_cycle(line), 2, -delay)
+
+    # off the lower rail again
+    close = max(close, clear_line(start - ROWS))
+    stimulus.write(close, TOP_NODE, CTRL, 0x0001)
+    start = blocks(stimulus, landed_cycle(close), 3, 0.12)
+    stimulus.stream(FIRST_COEFFICIENT, start)
+    stimulus.finish()
+    return stimulus
+
+
 RUNS = {
     "workload": run_workload,
     "core_reset_odd": lambda: run_core_reset(
@@ -656,6 +953,15 @@
     "fade": run_fade,
     "pause": run_pause,
     "include": run_include,
+    "preset_open": run_preset_open,
+    "preset_close": run_preset_close,
+    "preset_handover": run_preset_handover,
+    "preset_back_to_back": run_preset_back_to_back,
+    "preset_pause": run_preset_pause,
+    "preset_closed_write": run_preset_closed_write,
+    "preset_core_reset": run_preset_core_reset,
+    "preset_ring_reset": run_preset_ring_reset,
+    "preset_rails": run_preset_rails,
 }
 
 
@@ -667,6 +973,16 @@
     return word | line.coef_group << 864 | line.coef_data << 768 | line.bin_data
 
 
+def expect_word(correction):
+    """Flags, row 11 and value, with the second value in bits 59:44 where flag bit 2 says there is one."""
+    flags = int(correction.optional) | int(not correction.checked) << 1
+    word = correction.row11 << 16 | correction.value & 0xFFFF
+    if correction.alternative is None:
+        return f"{flags << 40 | word:011x}"
+    flags |= 4
+    return f"{(correction.alternative & 0xFFFF) << 44 | flags << 40 | word:015x}"
+
+
 def write_file(path, header, lines):
     with open(path, "w") as handle:
         handle.write(header + "\n")
@@ -685,8 +1001,7 @@
         f"{line.reset_n << 9 | line.frame << 8 | line.data:03x}" for line in stimulus.ring])
     expect = []
     for correction in result.corrections:
-        flags = int(correction.optional) | int(not correction.checked) << 1
-        expect.append(f"{flags << 40 | correction.row11 << 16 | correction.value & 0xFFFF:011x}")
+        expect.append(expect_word(correction))
     write_file(folder / "expect.hex", header, expect)
     frames = []
     for frame in result.frames:
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -5,11 +5,12 @@
 
 import pytest
 
-from gen_cases import RUNS
+import ted_model
+from gen_cases import RUNS, expect_word
 from ted_model import (
-    CORDIC_ANGLES, CTRL, FLOOR, PAIRS, PARTITIONS, SLOTS, TOP_NODE, CoreCycle, RingCycle,
-    TedModel, cordic_phase, decode_group, demultiplex, determinant, encode_group, group_place,
-    loop_filter, normalization_shift, partition_correlation, passes_floor, phase_error,
+    CORDIC_ANGLES, CTRL, FLOOR, GAIN, INTEG, PAIRS, PARTITIONS, PRESET, SLOTS, TOP_NODE, CoreCycle,
+    RingCycle, TedModel, cordic_phase, decode_group, demultiplex, determinant, encode_group,
+    group_place, loop_filter, normalization_shift, partition_correlation, passes_floor, phase_error,
     saturate, wrap,
 )
 
@@ -135,6 +136,16 @@
     assert loop_filter(-(1 << 23) + 5, -32768, True, 1, 0, 0) == (-(1 << 23), -32768)
 
 
+def test_loop_filter_open_follows_the_preset_and_sends_zero():
+    assert loop_filter(51200, 5000, True, 0, 4, 10, 0x0400) == (0x040000, 0)
+    assert loop_filter(None, None, False, 0, 4, 10, 0x7FFF) == (0x7FFF00, 0)
+    assert loop_filter(None, None, False, 0, 4, 10, 0x8000) == (-(1 << 23), 0)
+
+    # the first closed block from each rail
+    assert loop_filter(0x7FFF00, 1000, True, 1, 2, 0) == ((1 << 23) - 1, 32767)
+    assert loop_filter(-(1 << 23), -1000, True, 1, 2, 0) == (-(1 << 23), -32768)
+
+
 # Normalization and determinant
 
 def test_normalization_of_all_zero_words():
@@ -315,6 +326,17 @@
     assert (results[1].value, results[1].mask) == (0x0004, 0xFFFF)
 
 
+def test_preset_reads_its_master_copy_and_a_ring_reset_clears_it():
+    results = ring_results([
+        (6, TOP_NODE << 4 | PRESET, 0xA55A),
+        (9, 0x80 | TOP_NODE << 4 | PRESET, 0x8001),
+        (12, TOP_NODE << 4 | PRESET, 0xA55A),
+        (36, TOP_NODE << 4 | PRESET, 0xA55A),
+    ], resets=[(30, 3)])
+    assert [(result.value, result.mask) for result in results] == [
+        (0, 0xFFFF), (0x8001, 0xFFFF), (0x8001, 0xFFFF), (0, 0xFFFF)]
+
+
 def test_ring_reset_restores_registers_and_first_accepted_cycle():
     frames = [(6, 0x80 | TOP_NODE << 4 | CTRL, 0x0001), (26, TOP_NODE << 4 | CTRL, 0xA55A)]
     results = ring_results(frames, resets=[(20, 3)])
@@ -399,20 +421,51 @@
         coef_data=word >> 768 & ((1 << 96) - 1), bin_data=word & ((1 << 768) - 1))
 
 
-@pytest.mark.parametrize("run", sorted(RUNS))
-def test_committed_vectors_match_the_model(run):
+def committed_mismatches(run):
+    """Files of a committed run whose lines differ from what the model gives now."""
     folder = CASES / run
     core = [parse_core(word) for word in hex_lines(folder / "core.hex")]
     ring = [RingCycle(word >> 9 & 1, word >> 8 & 1, word & 0xFF) for word in hex_lines(folder / "ring.hex")]
     lanes = int((folder / "core.hex").read_text().split("LANES ")[1].split(")")[0])
     result = TedModel(lanes).run(core, ring)
-    expected = [(correction.optional | (not correction.checked) << 1) << 40 | correction.row11 << 16
-                | correction.value & 0xFFFF for correction in result.corrections]
+    expected = [int(expect_word(correction), 16) for correction in result.corrections]
     frames = [(2 if frame.mask == 0 else 0) << 40 | frame.header << 32 | frame.mask << 16 | frame.value
               for frame in result.frames]
-    assert hex_lines(folder / "expect.hex") == expected
-    assert hex_lines(folder / "ring_expect.hex") == frames
-    assert hex_lines(folder / "counts.hex") == [len(core), len(ring), len(expected), len(frames)]
+    wrong = []
+    if hex_lines(folder / "expect.hex") != expected:
+        wrong.append("expect.hex")
+    if hex_lines(folder / "ring_expect.hex") != frames:
+        wrong.append("ring_expect.hex")
+    if hex_lines(folder / "counts.hex") != [len(core), len(ring), len(expected), len(frames)]:
+        wrong.append("counts.hex")
+    return wrong
+
+
+@pytest.mark.parametrize("run", sorted(RUNS))
+def test_committed_vectors_match_the_model(run):
+    assert committed_mismatches(run) == []
+
+
+def test_committed_check_fails_on_a_model_without_the_forced_zero(monkeypatch):
+    # the open loop's correction taken from the preset, as if the enable did not travel
+    def without_forced_zero(integrator, error, qualified, enable, kp_shift, ki_shift, preset=0):
+        if not enable:
+            held = wrap(preset, 16) << 8
+            return held, saturate(held >> 8, 16)
+        return loop_filter(integrator, error, qualified, enable, kp_shift, ki_shift)
+    monkeypatch.setattr(ted_model, "loop_filter", without_forced_zero)
+    assert committed_mismatches("preset_open") == ["expect.hex"]
+
+
+def test_committed_check_fails_on_a_model_without_the_sticky_open(monkeypatch):
+    # a write of enable = 0 that a write of enable = 1 follows within one reload is lost
+    episodes = TedModel.open_episodes
+
+    def without_sticky_open(self):
+        return [episode for episode in episodes(self)
+                if episode.closed is None or episode.opened[1] <= episode.closed[0]]
+    monkeypatch.setattr(TedModel, "open_episodes", without_sticky_open)
+    assert committed_mismatches("preset_back_to_back") == ["expect.hex"]
 
 
 def test_write_during_a_core_reset_arrives_by_the_reload():
@@ -430,3 +483,78 @@
     assert 0 in blocks[0].corrections
     assert len(blocks[-1].corrections) == 1
     assert blocks[-1].corrections != {0}
+
+
+# Integrator preset
+
+def preset_run(cycles, ring_lines, writes, starts, x=(20, 10), y=(-5, 15)):
+    """Tables written, the given top writes as (line, register, value), and a block at each start."""
+    core, ring = quiet_run(cycles, ring_lines)
+    fill_tables(core)
+    for line, register, value in writes:
+        frame(ring, line, 0x80 | TOP_NODE << 4 | register, value)
+    for start in starts:
+        put_block(core, start, x, y)
+    return core, ring
+
+
+def closed_outcome(block, integrator, kp_shift=2, ki_shift=4):
+    (error,) = block.errors
+    (qualified,) = block.qualified
+    return loop_filter(integrator, error, qualified, 1, kp_shift, ki_shift)
+
+
+def test_open_loop_sends_zero_and_integ_reads_the_preset():
+    core, ring = preset_run(1400, 120, [(6, GAIN, 0x0402), (18, PRESET, 0x0400)], range(60, 660, 12))
+    frame(ring, 100, TOP_NODE << 4 | INTEG, 0xA55A)
+    result = TedModel().run(core, ring)
+    assert all(block.qualified == {True} for block in result.blocks[-20:])
+    assert {(correction.value, correction.checked) for correction in result.corrections} == {(0, True)}
+    assert (result.frames[-1].value, result.frames[-1].mask) == (0x0400, 0xFFFF)
+
+
+def test_close_starts_from_the_preset_of_its_reload():
+    # the close lands while the input pauses, and the later PRESET write changes nothing
+    writes = [(6, GAIN, 0x0402), (18, PRESET, 0x0400), (80, CTRL, 0x0001), (92, PRESET, 0x7000)]
+    core, ring = preset_run(2000, 180, writes, [600] + list(range(1700, 1760, 12)))
+    frame(ring, 140, TOP_NODE << 4 | INTEG, 0xA55A)
+    result = TedModel().run(core, ring)
+    first = result.blocks[1]
+    integrator, correction = closed_outcome(first, 0x0400 << 8)
+    assert (result.corrections[0].value, result.corrections[0].checked) == (0, True)
+    assert (result.corrections[1].value, result.corrections[1].checked) == (correction, True)
+    assert first.integrators == {integrator}
+    assert (result.frames[-1].value, result.frames[-1].mask) == (0x0400, 0xFFFF)
+
+
+def test_back_to_back_frames_open_and_close_the_loop():
+    # PRESET, enable = 0 and enable = 1 in consecutive frames, with the loop closed before
+    writes = [(6, GAIN, 0x0402), (9, CTRL, 0x0001), (70, PRESET, 0x0300), (73, CTRL, 0x0000), (76, CTRL, 0x0001)]
+    core, ring = preset_run(1600, 140, writes, list(range(650, 710, 12)) + [1420])
+    result = TedModel().run(core, ring)
+    assert all(correction.checked and correction.alternative is None for correction in result.corrections)
+    last = result.blocks[-1]
+    assert result.corrections[-1].value == closed_outcome(last, 0x0300 << 8)[1]
+    assert result.corrections[-1].value != closed_outcome(last, max(result.blocks[-2].integrators))[1]
+
+
+def test_close_inside_a_block_window_gives_two_outcomes():
+    writes = [(6, GAIN, 0x0402), (18, PRESET, 0x0400), (80, CTRL, 0x0001)]
+    core, ring = preset_run(1200, 110, writes, [900])
+    correction = TedModel().run(core, ring).corrections[0]
+    block = TedModel().run(core, ring).blocks[0]
+    assert correction.checked
+    assert {correction.value, correction.alternative} == {0, closed_outcome(block, 0x0400 << 8)[1]}
+
+
+def test_core_reset_restarts_from_the_master_preset():
+    writes = [(6, GAIN, 0x0402), (9, PRESET, 0x0C00), (12, CTRL, 0x0001)]
+    core, ring = preset_run(2400, 210, writes, [1500])
+    for line in core[700:740]:
+        line.reset_n = 0
+    fill_tables(core, 760)
+    result = TedModel().run(core, ring)
+    block = result.blocks[0]
+    assert block.tables[0][0] is not None
+    assert result.corrections[0].checked
+    assert result.corrections[0].value == closed_outcome(block, 0x0C00 << 8)[1]
