"""Bit-exact reference model of the band-edge timing-error detector."""

import itertools
import math
from dataclasses import dataclass, field

CORE_PERIOD_NS = 0.678
RING_PERIOD_NS = 8.0

PARTITIONS = 6
ROWS = 12
ROW_PAIRS = 6
BINS_PER_ROW = 4
SLOTS = 12
PAIRS = 36
GROUP_BITS = 48

CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5)

TOP_NODE = 6
CTRL = 0
GAIN = 1
FLOOR = 2
ERROR = 3
INTEG = 4
STATUS = 5
PRESET = 6
PARTITION_STATUS = 1
TOP_RESET_VALUES = {CTRL: 0x0000, GAIN: 0x0A04, FLOOR: 0x0004, PRESET: 0x0000}
PARTITION_RESET_VALUES = {CTRL: 0x0001}

# Port acceptance, counted from a reset's release line
COEFFICIENT_ACCEPT_OFFSET = 3
BLOCK_ACCEPT_OFFSET = 4
FRAME_ACCEPT_OFFSET = 3
RESYNC_CYCLES = 24

# Last pin cycle after bin_start at which a coefficient group applies to the block
COEFFICIENT_APPLY_OFFSET = 4

# The loop latency is at most 45 cycles and a reload lands about six ring
# cycles after a write. These windows are wider on purpose, so that a vector is
# checked only where every design that keeps those bounds agrees.
REGISTER_SETTLE_RING_CYCLES = 40
SNAPSHOT_SETTLE_RING_CYCLES = 50
IN_FLIGHT_CYCLES = 60
CORRECTION_EARLIEST = 20
CORRECTION_LATEST = 47
CLOSE_EARLIEST = 5
RESET_SETTLE_CYCLES = 6
SHADOW_EARLIEST = 1
SHADOW_LATEST = 10
RING_PASS_CYCLES = 8
INTEGRATOR_LIMIT = 64

# A reload lands at most two ring cycles after the high byte of its write passes
# the node, unless it meets a reload still in flight, which a node can have for
# up to RELOAD_BUSY_RING_CYCLES after a write or the end of a reset.
RELOAD_LATEST_RING_CYCLES = 2
RELOAD_BUSY_RING_CYCLES = 12

# Ring cycles after ring_rst_n falls at which ring_out carries zero
RING_RESET_CUT_CYCLES = 2

# A row reaches the bin store at the end of the second cycle after its pin cycle,
# and the block's reads take the pin cycles READ_FIRST to READ_LAST after its start.
STORE_DELAY = 2
READ_FIRST = 7
READ_LAST = 20


# Fixed-point helpers

def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def complex_multiply(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conjugate_multiply(a, b):
    """a times the conjugate of b."""
    return (a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1])


# Lanes

def decode_group(word):
    fields = [wrap(word >> (6 * index), 6) for index in range(8)]
    entries = [(fields[2 * index], fields[2 * index + 1]) for index in range(4)]
    return ((entries[0], entries[1]), (entries[2], entries[3]))


def encode_group(matrix):
    entries = [matrix[0][0], matrix[0][1], matrix[1][0], matrix[1][1]]
    word = 0
    for index, (real, imaginary) in enumerate(entries):
        word |= (real & 0x3F) << (12 * index)
        word |= (imaginary & 0x3F) << (12 * index + 6)
    return word


def group_place(group):
    """Partition and slot of a coefficient group."""
    return group % PARTITIONS, group // PARTITIONS


def decode_bin(word):
    x = (wrap(word, 8), wrap(word >> 8, 8))
    y = (wrap(word >> 16, 8), wrap(word >> 24, 8))
    return x, y


def partition_rows(block_rows, partition):
    rows = []
    for data in block_rows:
        row = []
        for index in range(BINS_PER_ROW):
            position = BINS_PER_ROW * partition + index
            row.append(decode_bin(data >> (32 * position)))
        rows.append(row)
    return rows


def demultiplex(matrix, x, y):
    """Jones product of one bin, rounded to 10 bits; None if the matrix is unknown."""
    if matrix is None:
        if x == (0, 0) and y == (0, 0):
            return (0, 0), (0, 0)
        return None
    outputs = []
    for first, second in matrix:
        product_x = complex_multiply(first, x)
        product_y = complex_multiply(second, y)
        total = (product_x[0] + product_y[0], product_x[1] + product_y[1])
        outputs.append(tuple(saturate((part + 8) >> 4, 10) for part in total))
    return tuple(outputs)


def partition_correlation(rows, table, lanes=2, include=1):
    """Eight 26-bit sums of one partition's block, or None if they rest on an unwritten slot."""
    if not include:
        return (0,) * 8
    positions = range(0, BINS_PER_ROW, 2) if lanes == 1 else range(BINS_PER_ROW)
    sums = [0] * 8
    for row in range(ROW_PAIRS):
        for position in positions:
            lower = demultiplex(table[row], *rows[row][position])
            upper = demultiplex(table[row + ROW_PAIRS], *rows[row + ROW_PAIRS][position])
            if lower is None or upper is None:
                return None
            (x_lower, y_lower), (x_upper, y_upper) = lower, upper
            products = (
                conjugate_multiply(x_lower, x_upper),
                conjugate_multiply(y_lower, y_upper),
                conjugate_multiply(x_lower, y_upper),
                conjugate_multiply(y_lower, x_upper),
            )
            for index, product in enumerate(products):
                sums[2 * index] += product[0]
                sums[2 * index + 1] += product[1]
    return tuple(wrap(total, 26) for total in sums)


# Combiner, determinant and phase

def normalization_shift(words, kept_bits):
    magnitude = 0
    for word in words:
        magnitude |= word if word >= 0 else ~word
    top = magnitude.bit_length() - 1 if magnitude else 0
    return max(0, top - kept_bits)


def combine(correlations):
    return tuple(wrap(sum(words), 28) for words in zip(*correlations))


def determinant(sums):
    shift = normalization_shift(sums, 10)
    words = [word >> shift for word in sums]
    xx, yy, xy, yx = (words[0], words[1]), (words[2], words[3]), (words[4], words[5]), (words[6], words[7])
    direct = complex_multiply(xx, yy)
    cross = complex_multiply(xy, yx)
    return (direct[0] - cross[0], direct[1] - cross[1])


def cordic_phase(real, imaginary):
    if real < 0:
        x, y, z = -real, -imaginary, -32768
    else:
        x, y, z = real, imaginary, 0
    for step, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> step), y - (x >> step), z + angle
        else:
            x, y, z = x - (y >> step), y + (x >> step), z - angle
        x, y, z = wrap(x, 18), wrap(y, 18), wrap(z, 16)
    return z


def phase_error(det):
    shift = normalization_shift(det, 14)
    return cordic_phase(det[0] >> shift, det[1] >> shift)


def passes_floor(det, floor):
    return (max(abs(det[0]), abs(det[1])) >> 10) >= floor


# Loop filter

def loop_filter(integrator, error, qualified, enable, kp_shift, ki_shift, preset=0):
    """New integrator and correction of one block.

    With the loop open the integrator follows the preset and the correction is 0.
    """
    if not enable:
        return wrap(preset, 16) << 8, 0
    proportional = 0
    if qualified:
        integrator = saturate(integrator + ((error << 8) >> ki_shift), 24)
        proportional = error >> kp_shift
    return integrator, saturate(proportional + (integrator >> 8), 16)


# Vector lines and results

@dataclass
class CoreCycle:
    test_mode: int = 0
    reset_n: int = 1
    bin_valid: int = 0
    bin_start: int = 0
    coef_valid: int = 0
    coef_group: int = 0
    coef_data: int = 0
    bin_data: int = 0


@dataclass
class RingCycle:
    reset_n: int = 1
    frame: int = 0
    data: int = 0


@dataclass
class Correction:
    row11: int
    value: int
    optional: bool = False
    checked: bool = True
    alternative: int = None


@dataclass
class FrameResult:
    line: int
    header: int
    value: int
    mask: int


@dataclass
class BlockTrace:
    start: int
    row11: int
    optional: bool
    full: list
    tables: list
    errors: set = field(default_factory=set)
    qualified: set = field(default_factory=set)
    corrections: set = field(default_factory=set)
    integrators: set = field(default_factory=set)


@dataclass
class Result:
    corrections: list
    frames: list
    blocks: list


# Timing

def core_time(cycle):
    return cycle * CORE_PERIOD_NS


def ring_time(cycle):
    return cycle * RING_PERIOD_NS


class Timeline:
    """A value that changes at times known only within a window."""

    def __init__(self, value):
        self.events = [(-math.inf, -math.inf, frozenset([value]))]

    def change(self, earliest, latest, values):
        self.events.append((earliest, latest, frozenset(values)))

    def possible(self, start, end):
        settled = frozenset()
        result = set()
        for earliest, latest, values in sorted(self.events, key=lambda event: event[0]):
            if latest < start:
                settled = values
            elif earliest <= end:
                result |= values
        return result | settled


def reset_intervals(lines):
    """(assertion, release) line pairs of an active-low reset."""
    intervals = []
    start = None
    for index, line in enumerate(lines):
        if not line.reset_n and start is None:
            start = index
        elif line.reset_n and start is not None:
            intervals.append((start, index))
            start = None
    if start is not None:
        intervals.append((start, len(lines)))
    if not intervals or intervals[0][0] != 0:
        raise ValueError("a run must start in reset")
    return intervals


def latest_interval(intervals, line):
    current = None
    for interval in intervals:
        if interval[0] <= line:
            current = interval
    return current


def accepted(intervals, line, offset):
    _, release = latest_interval(intervals, line)
    return line >= release + offset


def mask_of(values):
    if None in values:
        return 0, 0
    first = min(values)
    differ = 0
    for value in values:
        differ |= value ^ first
    mask = ~differ & 0xFFFF
    return first & mask, mask


def rw_registers(node):
    return TOP_RESET_VALUES if node == TOP_NODE else PARTITION_RESET_VALUES


def ro_registers(node):
    return (ERROR, INTEG, STATUS) if node == TOP_NODE else (PARTITION_STATUS,)


def node_position(node):
    return 0 if node == TOP_NODE else node + 1


def overlaps(first, second):
    return first[0] <= second[1] and second[0] <= first[1]


@dataclass
class Episode:
    """The loop open from a time in [opened] until a reload closes it within [closed].

    presets are the PRESET values that the closing reload can carry; closed is None
    while nothing closes the loop again.
    """
    opened: tuple
    closed: tuple = None
    presets: frozenset = frozenset()


class TedModel:
    def __init__(self, lanes=2):
        if lanes not in (1, 2):
            raise ValueError("LANES must be 1 or 2")
        self.lanes = lanes

    def run(self, core, ring):
        self.core = core
        self.ring = ring
        self.core_resets = reset_intervals(core)
        self.ring_resets = reset_intervals(ring)
        frames = self.ring_pass()
        self.core_reset_reloads()
        self.episodes = self.open_episodes()
        self.table_events = self.coefficient_events()
        blocks = self.find_blocks()
        self.status_timelines()
        corrections, traces = self.block_pass(blocks)
        self.integrator_timeline()
        results = [self.frame_result(frame) for frame in frames if frame["kind"] != "lost"]
        return Result(corrections, results, traces)

    # Ring frames, master copies and core copies

    def ring_pass(self):
        self.masters = {}
        self.history = {}
        self.copies = {}
        self.reload_started = {}
        self.enable_writes = []
        for node in range(PARTITIONS + 1):
            for register, value in rw_registers(node).items():
                self.masters[node, register] = value
                self.history[node, register] = [(-math.inf, value)]
                self.copies[node, register] = Timeline(value)

        events = [(assertion, 0, (assertion, release)) for assertion, release in self.ring_resets]
        events += [(line, 1, line) for line in self.frame_headers()]
        frames = []
        for line, kind, payload in sorted(events):
            if kind == 0:
                self.ring_reset(*payload)
            else:
                frames.append(self.ring_frame(payload))
        return frames

    def frame_headers(self):
        return [index for index, line in enumerate(self.ring) if line.reset_n and line.frame]

    def ring_reset(self, assertion, release):
        settle = ring_time(release + FRAME_ACCEPT_OFFSET + REGISTER_SETTLE_RING_CYCLES)
        for node in range(PARTITIONS + 1):
            self.reload_started[node] = release
        for (node, register), timeline in self.copies.items():
            value = rw_registers(node)[register]
            self.masters[node, register] = value
            self.history[node, register].append((ring_time(assertion), value))
            timeline.change(ring_time(assertion), settle, [value])

    def ring_frame(self, line):
        assertion, release = latest_interval(self.ring_resets, line)
        if line < release + FRAME_ACCEPT_OFFSET:
            raise ValueError(f"ring frame at line {line} before the first accepted cycle")
        header = self.ring[line].data
        for later, _ in self.ring_resets:
            if line < later <= line + 3 + RING_PASS_CYCLES:
                return self.cut_frame(line, header, later)
        body = []
        for offset in (1, 2):
            index = line + offset
            if index >= len(self.ring) or self.ring[index].frame:
                break
            body.append(self.ring[index].data)
        write = header >> 7
        node = (header >> 4) & 7
        register = header & 0xF
        frame = {"line": line, "header": header, "node": node, "register": register}
        if len(body) < 2:
            frame["kind"] = "truncated"
            return frame
        value = body[0] | body[1] << 8
        if write or node > TOP_NODE:
            frame["kind"] = "pass"
            frame["value"] = value
            if write and (node, register) in self.masters:
                self.write_master(node, register, value, line)
            return frame
        if (node, register) in self.masters:
            frame["kind"] = "pass"
            frame["value"] = self.masters[node, register]
        elif register in ro_registers(node):
            frame["kind"] = "snapshot"
        else:
            frame["kind"] = "pass"
            frame["value"] = 0
        return frame

    def cut_frame(self, line, header, assertion):
        """A frame to nobody in flight at a ring reset: bytes that would leave ring_out from the cut on are zero."""
        if (header >> 4) & 7 != 7:
            raise ValueError(f"ring frame at line {line} is in flight at a ring reset and addresses a node")
        cut = assertion + RING_RESET_CUT_CYCLES
        if line + RING_PASS_CYCLES >= cut:
            return {"line": line, "header": header, "kind": "lost"}
        value = 0
        for offset in (1, 2):
            if line + offset < len(self.ring) and not self.ring[line + offset].frame \
                    and line + offset + RING_PASS_CYCLES < cut:
                value |= self.ring[line + offset].data << (8 * (offset - 1))
        return {"line": line, "header": header, "kind": "pass", "value": value}

    def write_master(self, node, register, value, line):
        written = ring_time(line + 3 + node_position(node))
        self.masters[node, register] = value
        self.history[node, register].append((written, value))
        earliest = ring_time(line)
        latest = ring_time(line + 3 + REGISTER_SETTLE_RING_CYCLES)

        # a write to an idle node lands within two ring cycles of its high byte
        busy = line - self.reload_started.get(node, -math.inf) < RELOAD_BUSY_RING_CYCLES
        for assertion, release in self.core_resets:
            if core_time(assertion) <= ring_time(line) <= core_time(release) + ring_time(RELOAD_BUSY_RING_CYCLES):
                busy = True
        if not busy:
            latest = ring_time(line + 3 + node_position(node) + RELOAD_LATEST_RING_CYCLES)
        self.reload_started[node] = line
        if (node, register) == (TOP_NODE, CTRL):
            self.enable_writes.append((line, written, value & 1))

        # a core in reset takes the write only by the reload after its release
        for assertion, release in self.core_resets:
            if earliest < core_time(assertion) <= latest:
                raise ValueError(f"ring write at line {line} too close before a core reset")
            if core_time(assertion) <= earliest < core_time(release):
                earliest = core_time(release)
                latest = max(latest, earliest + ring_time(FRAME_ACCEPT_OFFSET + REGISTER_SETTLE_RING_CYCLES))
        self.copies[node, register].change(earliest, latest, [value])
        if (node, register) == (TOP_NODE, CTRL):
            self.enable_writes[-1] += (earliest, latest)

    def master_value(self, key, time):
        current = None
        for changed, value in self.history[key]:
            if changed <= time:
                current = value
        return current

    def master_values(self, key, start, end):
        values = {self.master_value(key, start)}
        values |= {value for changed, value in self.history[key] if start < changed <= end}
        return values

    def core_reset_reloads(self):
        for assertion, release in self.core_resets:
            start = core_time(assertion)
            end = core_time(release) + ring_time(FRAME_ACCEPT_OFFSET + REGISTER_SETTLE_RING_CYCLES)
            for key, timeline in self.copies.items():
                reset_value = rw_registers(key[0])[key[1]]
                timeline.change(start, core_time(assertion + RESET_SETTLE_CYCLES), [reset_value])
                # a write after the release reaches the core by its own reload
                timeline.change(core_time(release), end, [self.master_value(key, core_time(release))])

    def copy_values(self, node, register, start, end):
        return self.copies[node, register].possible(start, end)

    # Loop enable

    def open_episodes(self):
        """Every time the loop opens at the core, and the reload that closes it again.

        A core reset opens the loop, and so does the reload after a ring reset. Every
        write of enable = 0 opens it too, within the window of its own reload, even
        when a write of enable = 1 follows before that reload: the sticky open flag
        travels in the reload that carries it. The first write of enable = 1 after the
        open closes the loop, or the reload after a core reset if it brings enable = 1,
        and the integrator starts from the PRESET that the closing reload carries.
        """
        key = (TOP_NODE, PRESET)
        settle = ring_time(FRAME_ACCEPT_OFFSET + REGISTER_SETTLE_RING_CYCLES)
        opens = []
        for assertion, release in self.core_resets:
            opens.append(((core_time(assertion), core_time(assertion + RESET_SETTLE_CYCLES)), core_time(release),
                          core_time(assertion)))
        for assertion, release in self.ring_resets:
            opens.append(((ring_time(assertion), ring_time(release) + settle), ring_time(release), None))
        for line, written, enable, earliest, latest in self.enable_writes:
            if not enable:
                opens.append(((earliest, latest), written, None))

        # the ring side can load the reload that follows a core reset while the core is still in it
        episodes = []
        for opened, cause, core_reset in opens:
            episode = Episode(opened)
            master_enable = self.master_value((TOP_NODE, CTRL), cause) & 1
            if core_reset is not None and master_enable:
                episode.closed = (cause, cause + settle)
                episode.presets = frozenset(self.master_values(key, core_reset, cause + settle))
            else:
                for line, written, enable, earliest, latest in self.enable_writes:
                    if enable and written > cause:
                        episode.closed = (earliest, latest)
                        episode.presets = frozenset(self.master_values(key, written, latest))
                        break
            episodes.append(episode)
        return episodes

    def certain_open(self, start, end):
        """True when the loop is certainly open at some time in [start, end]."""
        for episode in self.episodes:
            if start <= episode.opened[0] and episode.opened[1] <= end:
                return True
            open_until = math.inf if episode.closed is None else episode.closed[0]
            if episode.opened[1] <= open_until and overlaps((episode.opened[1], open_until), (start, end)):
                return True
        return False

    def closing_presets(self, start, end):
        """PRESET values that a reload closing the loop within [start, end] can bring."""
        presets = set()
        for episode in self.episodes:
            if episode.closed is not None and overlaps(episode.closed, (start, end)):
                presets |= episode.presets
        return presets

    def open_possible(self, start, end):
        if 0 in {value & 1 for value in self.copy_values(TOP_NODE, CTRL, start, end)}:
            return True
        return any(overlaps((episode.opened[0], math.inf if episode.closed is None else episode.closed[1]),
                            (start, end)) for episode in self.episodes)

    def integrator_timeline(self):
        """INTEG follows the PRESET of the core copy while the loop is open."""
        timeline = self.top_status[INTEG]
        for episode in self.episodes:
            timeline.change(*episode.opened, self.copy_values(TOP_NODE, PRESET, *episode.opened))
            if episode.closed is not None:
                timeline.change(*episode.closed, episode.presets)
        for earliest, latest, values in self.copies[TOP_NODE, PRESET].events[1:]:
            if self.open_possible(earliest, latest):
                timeline.change(earliest, latest, values)

    # Coefficients

    def coefficient_events(self):
        events = []
        for assertion, release in self.core_resets[1:]:
            events.append((assertion, 0, None, None))
        for cycle, line in enumerate(self.core):
            if not line.coef_valid or line.coef_group >= PAIRS:
                continue
            if not accepted(self.core_resets, cycle, COEFFICIENT_ACCEPT_OFFSET):
                continue
            events.append((cycle, 1, line.coef_group, line.coef_data))
        events.sort(key=lambda event: (event[0], event[1]))
        return events

    @staticmethod
    def empty_tables():
        return [[None] * SLOTS for _ in range(PARTITIONS)]

    @staticmethod
    def apply_table_event(tables, event):
        cycle, kind, pair, data = event
        if kind == 0:
            for table in tables:
                table[:] = [None] * SLOTS
            return
        for half in range(2):
            partition, slot = group_place(2 * pair + half)
            word = (data >> (GROUP_BITS * half)) & ((1 << GROUP_BITS) - 1)
            tables[partition][slot] = decode_group(word)

    # Blocks

    def find_blocks(self):
        blocks = []
        last_end = -1
        for cycle, line in enumerate(self.core):
            if not (line.bin_valid and line.bin_start):
                continue
            assertion, release = latest_interval(self.core_resets, cycle)
            first = release + BLOCK_ACCEPT_OFFSET
            if not line.reset_n or cycle < first:
                if first - cycle < RESYNC_CYCLES and release < len(self.core):
                    raise ValueError(f"bin_start at {cycle} too close to the first accepted cycle")
                continue
            row11 = cycle + ROWS - 1
            if cycle <= last_end:
                raise ValueError(f"bin_start at {cycle} inside a block")
            last_end = row11
            next_assertion = min((a for a, _ in self.core_resets if a > cycle), default=None)
            if next_assertion is not None and next_assertion <= row11:
                continue
            if row11 >= len(self.core):
                raise ValueError(f"block at {cycle} runs past the end of the vectors")
            for row in range(ROWS):
                later = self.core[cycle + row]
                if not later.bin_valid or (row and later.bin_start):
                    raise ValueError(f"block at {cycle} is broken at row {row}")
            optional = next_assertion is not None and next_assertion - row11 <= IN_FLIGHT_CYCLES
            blocks.append((cycle, assertion, next_assertion if optional else None))
        return blocks

    # Status sources and snapshots

    def status_timelines(self):
        self.top_status = {register: Timeline(0) for register in ro_registers(TOP_NODE)}
        self.partition_full = [Timeline(0) for _ in range(PARTITIONS)]
        self.partition_count = [Timeline(0) for _ in range(PARTITIONS)]
        for assertion, release in self.core_resets:
            start = core_time(assertion)
            end = core_time(assertion + RESET_SETTLE_CYCLES)
            for timeline in list(self.top_status.values()) + self.partition_full + self.partition_count:
                timeline.change(start, end, [0])

        tables = self.empty_tables()
        full = [0] * PARTITIONS
        for event in self.table_events:
            self.apply_table_event(tables, event)
            for partition in range(PARTITIONS):
                now = int(all(slot is not None for slot in tables[partition]))
                if now != full[partition] and event[1] == 1:
                    self.partition_full[partition].change(
                        core_time(event[0] + SHADOW_EARLIEST), core_time(event[0] + SHADOW_LATEST), [now])
                full[partition] = now

    def snapshot_values(self, node, register, line):
        reached = ring_time(line + 2 + node_position(node))
        start = reached - ring_time(SNAPSHOT_SETTLE_RING_CYCLES)
        for assertion, release in self.core_resets:
            if core_time(assertion) <= reached and core_time(release) >= start:
                start = min(start, core_time(assertion) - ring_time(SNAPSHOT_SETTLE_RING_CYCLES))
        if node == TOP_NODE:
            values = self.top_status[register].possible(start, reached)
        else:
            values = {
                full | (count << 8)
                for full in self.partition_full[node].possible(start, reached)
                for count in self.partition_count[node].possible(start, reached)
            }
        for assertion, release in self.ring_resets:
            if ring_time(assertion) <= reached <= ring_time(release + SNAPSHOT_SETTLE_RING_CYCLES):
                values.add(0)
        return values

    def frame_result(self, frame):
        line, header = frame["line"], frame["header"]
        if frame["kind"] == "truncated":
            return FrameResult(line, header, 0, 0)
        if frame["kind"] == "pass":
            return FrameResult(line, header, frame["value"], 0xFFFF)
        value, mask = mask_of(self.snapshot_values(frame["node"], frame["register"], line))
        return FrameResult(line, header, value, mask)

    # Loop

    def test_mode_rows(self, blocks):
        """Rows that each block reads back, where test_mode kept rows out of the bin store.

        A row whose write falls in a cycle with test_mode high leaves its word as it was,
        which holds the same row of the block two before in the same half.
        """
        high = {cycle for cycle, line in enumerate(self.core) if line.test_mode}
        if not high:
            return {}
        reads = set()
        for start, _, _ in blocks:
            reads |= set(range(start + READ_FIRST, start + READ_LAST + 1))
        if high & reads:
            raise ValueError(f"test_mode high in a cycle in which a block is read, {sorted(high & reads)[0]}")
        for assertion, release in self.core_resets:
            if any(assertion - 1 <= cycle <= release + BLOCK_ACCEPT_OFFSET for cycle in high):
                raise ValueError("test_mode high near a core reset")
        store = {}
        rows_read = {}
        epoch = None
        for start, assertion, cut in blocks:
            if epoch != assertion:
                epoch = assertion
                half = 0
                store = {}
            rows = []
            for row in range(ROWS):
                data = self.core[start + row].bin_data
                if start + row + STORE_DELAY - 1 in high:
                    if (half, row) not in store:
                        raise ValueError(f"block at {start} reads row {row}, which no earlier block wrote")
                    data = store[half, row]
                store[half, row] = data
                rows.append(data)
            rows_read[start] = rows
            half ^= 1
        return rows_read

    def block_pass(self, blocks):
        tables = self.empty_tables()
        event_index = 0
        epoch = None
        corrections = []
        traces = []
        rows_read = self.test_mode_rows(blocks)
        for start, assertion, cut in blocks:
            optional = cut is not None
            row11 = start + ROWS - 1
            window_start = core_time(start)
            window_end = core_time(row11 + CORRECTION_LATEST)
            if optional:
                # a block in flight at a reset either leaves before the reset or not at all
                window_end = min(window_end, core_time(cut - 1))

            # new epoch after a core reset, which opens the loop
            if epoch != assertion:
                epoch = assertion
                integrators = set()
                was_open = True
                count = 0
                previous_start = previous_end = core_time(assertion)

            last_cycle = start + COEFFICIENT_APPLY_OFFSET
            while event_index < len(self.table_events) and self.table_events[event_index][0] <= last_cycle:
                self.apply_table_event(tables, self.table_events[event_index])
                event_index += 1
            full = [all(slot is not None for slot in table) for table in tables]
            block_rows = rows_read.get(start, [self.core[start + row].bin_data for row in range(ROWS)])

            # register values that the block can see
            enables = {value & 1 for value in self.copy_values(TOP_NODE, CTRL, window_start, window_end)}
            gains = {(value & 0xF, (value >> 8) & 0xF)
                     for value in self.copy_values(TOP_NODE, GAIN, window_start, window_end)}
            floors = self.copy_values(TOP_NODE, FLOOR, window_start, window_end)
            includes = []
            for partition in range(PARTITIONS):
                values = self.copy_values(partition, CTRL, window_start, window_end)
                includes.append(sorted({value & 1 for value in values}))
            presets = self.copy_values(TOP_NODE, PRESET, window_start, window_end)

            # integrators that a block processed with the loop closed can start from: the
            # previous block's, unless the loop certainly opened since, and the PRESET of
            # every reload that can have closed the loop since the previous block
            restarts = {wrap(value, 16) << 8 for value in self.closing_presets(previous_start, window_end)}
            starts = set(restarts)
            if not self.certain_open(previous_end, window_start):
                starts |= integrators
            if not starts:
                starts = {None}

            # phase error for each set of included partitions
            correlations = {}
            outcomes = {}
            for include in itertools.product(*includes):
                words = []
                for partition in range(PARTITIONS):
                    key = (partition, include[partition])
                    if key not in correlations:
                        rows = partition_rows(block_rows, partition)
                        correlations[key] = partition_correlation(
                            rows, tables[partition], self.lanes, include[partition])
                    words.append(correlations[key])
                if any(word is None for word in words):
                    outcomes[include] = (None, None)
                else:
                    det = determinant(combine(words))
                    outcomes[include] = (det, phase_error(det))

            trace = BlockTrace(start, row11, optional, full, [list(table) for table in tables])
            new_integrators = set()
            statuses = set()
            held = set()
            for include, floor, enable, (kp_shift, ki_shift) in itertools.product(outcomes, floors, enables, gains):
                det, error = outcomes[include]
                qualified = all(full) and det is not None and passes_floor(det, floor)
                trace.errors.add(error)
                trace.qualified.add(qualified)
                statuses.add(int(qualified) | int(all(full)) << 1 | ((count + 1) & 0xFF) << 8)
                if not enable:
                    for preset in presets:
                        new_integrator, correction = loop_filter(
                            None, error, qualified, enable, kp_shift, ki_shift, preset)
                        held.add(new_integrator)
                        trace.corrections.add(correction)
                    continue
                for integrator in starts:
                    if integrator is None:
                        new_integrator, correction = None, None
                    else:
                        new_integrator, correction = loop_filter(
                            integrator, error, qualified, enable, kp_shift, ki_shift)
                    trace.corrections.add(correction)
                    new_integrators.add(new_integrator)
            if len(new_integrators) > INTEGRATOR_LIMIT:
                new_integrators = {None}
            integrators = new_integrators
            was_open = 0 in enables
            trace.integrators = integrators | held
            count += 1
            previous_start = window_start
            previous_end = window_end

            # status sources
            earliest = core_time(row11 + CORRECTION_EARLIEST)
            latest = core_time(row11 + CORRECTION_LATEST)
            closed = core_time(row11 + CLOSE_EARLIEST)
            if optional:
                earliest = min(earliest, core_time(cut))
                latest = min(latest, core_time(cut))
            self.top_status[ERROR].change(
                earliest, latest, [None if error is None else error & 0xFFFF for error in trace.errors])
            self.top_status[INTEG].change(
                earliest, latest, [None if value is None else (value >> 8) & 0xFFFF for value in trace.integrators])
            self.top_status[STATUS].change(earliest, latest, statuses)
            for partition in range(PARTITIONS):
                self.partition_count[partition].change(min(closed, latest), latest, [count & 0xFF])

            # a block that the loop can have processed open or closed has two outcomes
            values = trace.corrections
            known = sorted(value for value in values if value is not None)
            checked = len(values) == 1 and known
            if len(values) == 2 and len(known) == 2:
                corrections.append(Correction(row11, known[0], optional, True, known[1]))
            else:
                corrections.append(Correction(row11, known[0] if checked else 0, optional, bool(checked)))
            traces.append(trace)
        return corrections, traces
