"""Writes the testbench vectors of every run from the reference model."""

import argparse
import cmath
import math
import random
from pathlib import Path

from ted_model import (
    CORE_PERIOD_NS, CORRECTION_LATEST, CTRL, ERROR, FLOOR, GAIN, INTEG, PAIRS, PARTITION_STATUS,
    PARTITIONS, PRESET, REGISTER_SETTLE_RING_CYCLES, RELOAD_BUSY_RING_CYCLES, RESYNC_CYCLES,
    RING_PASS_CYCLES, RING_PERIOD_NS, RELOAD_LATEST_RING_CYCLES, RING_RESET_CUT_CYCLES, ROWS,
    SNAPSHOT_SETTLE_RING_CYCLES, STATUS, TOP_NODE, CoreCycle, RingCycle, TedModel, core_time,
    encode_group, node_position, ring_time,
)

ROOT = Path(__file__).resolve().parent.parent
FFT_SIZE = 2048
EDGE_BINS = 144
LOWER_EDGE_FIRST = -1024
UPPER_EDGE_FIRST = 880
BINS_PER_CYCLE = 24

FIRST_COEFFICIENT = 13
FIRST_BLOCK = 14
FIRST_FRAME = 6
FRAME_CYCLES = 3
READ_FILLER = 0xA55A
NOBODY = 7
STRAY_ROWS = 15
SWITCH_SPACING = 17


# Line conversions

def ring_line_after(cycle):
    return math.ceil(core_time(cycle) / RING_PERIOD_NS)


def core_cycle_after(line):
    return math.floor(ring_time(line) / CORE_PERIOD_NS) + 1


def settled_cycle(line):
    """First core cycle that a write framed at this ring line can no longer disturb."""
    return core_cycle_after(line + FRAME_CYCLES + REGISTER_SETTLE_RING_CYCLES)


def clamp(value, low, high):
    return max(low, min(high, value))


# Channel and equalizer

class Channel:
    """Band-edge bins after a channel with DGD and a slowly turning polarization."""

    def __init__(self, seed, level=40.0, noise=4.0, dgd=2.5, rotation=0.7, rotation_rate=2e-4):
        self.seed = seed
        self.random = random.Random(seed)
        self.level = level
        self.noise = noise
        self.dgd = dgd
        self.rotation = rotation
        self.rotation_rate = rotation_rate

    def jones(self, frequency, cycle):
        angle = self.rotation + self.rotation_rate * cycle
        cosine, sine = math.cos(angle), math.sin(angle)
        phase = math.pi * frequency * self.dgd / FFT_SIZE
        fast, slow = cmath.exp(-1j * phase), cmath.exp(1j * phase)
        cross = cosine * sine * (fast - slow)
        return ((cosine * cosine * fast + sine * sine * slow, cross),
                (cross, sine * sine * fast + cosine * cosine * slow))

    @staticmethod
    def group_frequency(group):
        row, partition = divmod(group, PARTITIONS)
        centre = BINS_PER_CYCLE * (row % 6) + 4 * partition + 1.5
        return centre + (LOWER_EDGE_FIRST if row < 6 else UPPER_EDGE_FIRST)

    def matrix(self, group, cycle, rotation=0.0):
        """Inverse Jones matrix of one group in units of 1/16."""
        jones = self.jones(self.group_frequency(group), cycle)
        turn = cmath.exp(1j * rotation)
        entries = []
        for row in range(2):
            entries.append(tuple(jones[column][row].conjugate() * turn * 16 for column in range(2)))
        return tuple(
            tuple((clamp(round(value.real), -32, 31), clamp(round(value.imag), -32, 31)) for value in row)
            for row in entries)

    def pair_data(self, pair, cycle, rotation=0.0):
        low = encode_group(self.matrix(2 * pair, cycle, rotation))
        high = encode_group(self.matrix(2 * pair + 1, cycle, rotation))
        return low | high << 48

    def sample(self, value, gain):
        value += complex(self.random.gauss(0, self.noise), self.random.gauss(0, self.noise))
        value *= gain
        return clamp(round(value.real), -128, 127), clamp(round(value.imag), -128, 127)

    def block_rows(self, cycle, delay, gain=1.0):
        """Twelve rows of bin_data for a block with the given timing offset in samples."""
        rows = [0] * ROWS
        for index in range(EDGE_BINS):
            row, position = divmod(index, BINS_PER_CYCLE)
            symbol = [complex(self.random.gauss(0, self.level), self.random.gauss(0, self.level))
                      for _ in range(2)]
            shape = math.pi / 2 * (index + 0.5) / EDGE_BINS
            for edge, frequency, amplitude in (
                    (0, LOWER_EDGE_FIRST + index, math.sin(shape)),
                    (1, UPPER_EDGE_FIRST + index, math.cos(shape))):
                jones = self.jones(frequency, cycle)
                turn = amplitude * cmath.exp(-2j * math.pi * frequency * delay / FFT_SIZE)
                word = 0
                for polarization in range(2):
                    matrix_row = jones[polarization]
                    received = turn * (matrix_row[0] * symbol[0] + matrix_row[1] * symbol[1])
                    real, imaginary = self.sample(received, gain)
                    word |= ((real & 0xFF) | (imaginary & 0xFF) << 8) << (16 * polarization)
                rows[row + 6 * edge] |= word << (32 * position)
        return rows


# Synthetic blocks

# Entry of the correlation matrix that each corr_data word belongs to, as (lower, upper) polarizations
WORD_ENTRIES = ((0, 0), (0, 0), (1, 1), (1, 1), (0, 1), (0, 1), (1, 0), (1, 0))

# Jones matrices of large gain, (31 + 31j) / 16 on the diagonal
LARGE_GAIN = (((31, 31), (0, 0)), ((0, 0), (31, 31)))

# At full scale every part of a product nears 2^19. The X row of this matrix saturates
# both parts of X' for X = (-128, -128) and Y = (-128, 128), and the Y row turns
# Y = jX into Y' = -63X / 16 while X' stays 0.
FULL_SCALE = (((-32, 0), (0, -32)), ((-32, 0), (0, 31)))


def table_data(matrix):
    group = encode_group(matrix)
    return group | group << 48


def bin_word(x, y):
    word = 0
    for shift, value in enumerate((x.real, x.imag, y.real, y.imag)):
        word |= (clamp(round(value), -128, 127) & 0xFF) << (8 * shift)
    return word


def pair_rows(pairs):
    """Twelve rows of bin_data from the lower and upper bin of each of the 144 pairs."""
    rows = [0] * ROWS
    for index, (lower, upper) in enumerate(pairs):
        row, position = divmod(index, BINS_PER_CYCLE)
        rows[row] |= bin_word(*lower) << (32 * position)
        rows[row + ROWS // 2] |= bin_word(*upper) << (32 * position)
    return rows


def dominant_rows(word, amplitude, ratio, offset):
    """Bins whose summed correlation under LARGE_GAIN is largest in one word.

    The other polarization carries ratio times the amplitude with signs that cancel
    the two remaining entries, so the ratio sets the size of the determinant.
    """
    lower_polarization, upper_polarization = WORD_ENTRIES[word]
    angle = math.pi / 2 * (word % 2) + offset
    lower_tone = amplitude * cmath.exp(1j * (math.pi / 4 + offset / 2))
    upper_tone = lower_tone * cmath.exp(-1j * angle)
    weak = ratio * amplitude * cmath.exp(0.6j)
    pairs = []
    for index in range(ROWS // 2 * BINS_PER_CYCLE):
        sign = 1 if index % 4 < 2 else -1
        lower = [weak * sign, weak * sign]
        upper = [weak * sign, weak * sign]
        lower[lower_polarization] = lower_tone
        upper[upper_polarization] = upper_tone
        pairs.append((tuple(lower), tuple(upper)))
    return pair_rows(pairs)


def full_scale_rows(weak_pairs, turn):
    """Bins at the corner of the input range under FULL_SCALE, with a few weaker Y pairs."""
    pairs = []
    total = ROWS // 2 * BINS_PER_CYCLE
    for index in range(total):
        if index < total - weak_pairs:
            strong = (complex(-128, -128), complex(-128, 128))
            pairs.append((strong, strong))
        else:
            lower_x = complex(60, 40)
            upper_x = lower_x * cmath.exp(-1j * turn)
            pairs.append(((lower_x, 1j * lower_x), (upper_x, 1j * upper_x)))
    return pair_rows(pairs)


# Stimulus

class Stimulus:
    def __init__(self, channel):
        self.channel = channel
        self.core = []
        self.ring = []
        self.last_row11 = 0
        self.last_frame = 0

    def core_at(self, cycle):
        while len(self.core) <= cycle:
            self.core.append(CoreCycle())
        return self.core[cycle]

    def ring_at(self, line):
        while len(self.ring) <= line:
            self.ring.append(RingCycle())
        return self.ring[line]

    def core_reset(self, start, length):
        for cycle in range(start, start + length):
            self.core_at(cycle).reset_n = 0

    def ring_reset(self, start, length):
        for line in range(start, start + length):
            self.ring_at(line).reset_n = 0

    def block(self, start, delay=0.0, gain=1.0, zero=False, rows=None):
        if rows is None:
            rows = [0] * ROWS if zero else self.channel.block_rows(start, delay, gain)
        for row, data in enumerate(rows):
            line = self.core_at(start + row)
            line.bin_valid = 1
            line.bin_start = int(row == 0)
            line.bin_data = data
        self.last_row11 = max(self.last_row11, start + ROWS - 1)
        return start + ROWS

    def stray_rows(self, first, count=STRAY_ROWS):
        """bin_valid without bin_start outside any block, which must be ignored."""
        stray = random.Random(self.channel.seed ^ first)
        for cycle in range(first, first + count):
            line = self.core_at(cycle)
            if line.bin_valid:
                raise ValueError(f"stray row at {cycle} falls inside a block")
            line.bin_valid = 1
            line.bin_data = stray.getrandbits(768)

    def coefficients(self, cycle, pair, data=None):
        line = self.core_at(cycle)
        line.coef_valid = 1
        line.coef_group = pair
        line.coef_data = self.channel.pair_data(pair, cycle) if data is None else data

    def uniform_tables(self, first, matrix):
        for pair in range(PAIRS):
            self.coefficients(first + pair, pair, table_data(matrix))

    def stream(self, first, end):
        """Rounds of all pairs from the MIMO equalizer, one pair a cycle."""
        for index, cycle in enumerate(range(first, end)):
            self.coefficients(cycle, index % PAIRS)

    def frame(self, line, header, value):
        self.ring_at(line).frame = 1
        self.ring_at(line).data = header
        self.ring_at(line + 1).data = value & 0xFF
        self.ring_at(line + 2).data = value >> 8
        self.last_frame = max(self.last_frame, line)
        return line + FRAME_CYCLES

    def write(self, line, node, register, value):
        return self.frame(line, 0x80 | node << 4 | register, value)

    def read(self, line, node, register):
        return self.frame(line, node << 4 | register, READ_FILLER)

    def finish(self, margin=60):
        """Pad both streams to the same span, past the last correction and frame."""
        cycles = max(len(self.core), self.last_row11 + margin,
                     core_cycle_after(self.last_frame + FRAME_CYCLES + RING_PASS_CYCLES + 4))
        self.core_at(cycles - 1)
        self.ring_at(math.ceil(core_time(cycles) / RING_PERIOD_NS))

        # Idle buses carry random bits, which must be ignored without their valid
        idle = random.Random(self.channel.seed ^ 0x5EED)
        for line in self.core:
            if not line.bin_valid:
                line.bin_data = idle.getrandbits(768)
            if not line.coef_valid:
                line.coef_group = idle.getrandbits(6)
                line.coef_data = idle.getrandbits(96)


def start_run(seed, writes):
    stimulus = Stimulus(Channel(seed))
    stimulus.core_reset(0, 10)
    stimulus.ring_reset(0, 3)
    line = FIRST_FRAME
    for node, register, value in writes:
        line = stimulus.write(line, node, register, value)
    settled = settled_cycle(line - FRAME_CYCLES) if writes else FIRST_BLOCK
    return stimulus, settled


def drift(index, base=0.03, swing=0.04, period=90.0):
    return base + swing * math.sin(2 * math.pi * index / period)


# Runs

def run_workload():
    stimulus, settled = start_run(101, [(TOP_NODE, GAIN, 0x0803), (TOP_NODE, CTRL, 0x0001)])
    blocks = 150
    end = settled + ROWS * blocks
    stimulus.stream(FIRST_COEFFICIENT, end)
    for index in range(blocks):
        stimulus.block(settled + ROWS * index, drift(index))

    # status reads of every node under traffic, whose counts the bench times. A round
    # takes 23 ring cycles, so that in six rounds each node's reads fall at every phase
    # of the six-cycle snapshot handshake.
    line = ring_line_after(settled + 3 * ROWS)
    for _ in range(6):
        for node, spacing in zip((TOP_NODE,) + tuple(range(PARTITIONS)), (3, 3, 3, 3, 3, 4, 4)):
            stimulus.read(line, node, STATUS if node == TOP_NODE else PARTITION_STATUS)
            line += spacing

    # readback under traffic
    for node, register in ((TOP_NODE, GAIN), (TOP_NODE, STATUS), (0, PARTITION_STATUS),
                           (5, PARTITION_STATUS), (TOP_NODE, CTRL)):
        line = stimulus.read(line, node, register)

    # block counts past bit 7 once settled
    line = ring_line_after(stimulus.last_row11 + CORRECTION_LATEST) + SNAPSHOT_SETTLE_RING_CYCLES
    for node in (TOP_NODE,) + tuple(range(PARTITIONS)):
        line = stimulus.read(line, node, STATUS if node == TOP_NODE else PARTITION_STATUS)
    stimulus.finish()
    return stimulus


def run_core_reset(seed, writes, reset_row, pair_before, pair_first):
    stimulus, settled = start_run(seed, writes)
    stimulus.stray_rows(FIRST_BLOCK)
    assertion = settled + ROWS * 8 + reset_row
    length = 36
    release = assertion + length
    first_accepted = release + 4

    # traffic up to and into the reset
    stimulus.stream(FIRST_COEFFICIENT, assertion + 8)
    start = settled
    while start + RESYNC_CYCLES <= first_accepted:
        start = stimulus.block(start, drift(start / ROWS))
    stimulus.core_reset(assertion, length)

    # first accepted cycles
    ignored = stimulus.channel.pair_data(pair_before, release, rotation=2.0)
    stimulus.coefficients(release + 2, pair_before, ignored)
    stimulus.coefficients(release + 3, pair_first)
    reloaded = core_cycle_after(ring_line_after(release) + FRAME_CYCLES + REGISTER_SETTLE_RING_CYCLES)
    rest = [pair for pair in range(PAIRS) if pair not in (pair_before, pair_first)]
    for index, pair in enumerate(rest):
        stimulus.coefficients(reloaded + index, pair)
    last_pair = reloaded + len(rest) + 2 * ROWS
    stimulus.coefficients(last_pair, pair_before)
    start = first_accepted
    while start < last_pair + 9 * ROWS:
        start = stimulus.block(start, drift(start / ROWS))

    # readback
    line = ring_line_after(release) + 2
    for register in (CTRL, GAIN, FLOOR):
        line = stimulus.read(line, TOP_NODE, register)
    line = ring_line_after(stimulus.last_row11)
    for node, register in ((TOP_NODE, STATUS), (TOP_NODE, INTEG), (2, PARTITION_STATUS)):
        line = stimulus.read(line, node, register)
    stimulus.finish()
    return stimulus


def run_ring_reset(seed, writes, first_read):
    stimulus, settled = start_run(seed, writes)
    stimulus.stray_rows(FIRST_BLOCK)
    assertion = ring_line_after(settled + ROWS * 6 + 5)
    release = assertion + 3
    first_frame = release + 3
    stimulus.ring_reset(assertion, 3)

    # a frame to nobody whose first data byte would leave ring_out in the cycle of the cut
    stimulus.frame(assertion + RING_RESET_CUT_CYCLES - RING_PASS_CYCLES - 1, 0x80 | NOBODY << 4, 0x5AA5)

    # traffic through the reset until the reset values are certain in the core
    start = settled
    while start < settled_cycle(first_frame) + 2 * ROWS:
        start = stimulus.block(start, drift(start / ROWS, base=0.07))

    # first accepted ring cycle, a snapshot read before the first snapshot, then readback
    line = stimulus.read(first_frame, first_read, PARTITION_STATUS)
    line = stimulus.write(line, 5, CTRL, 0xA501)
    for node, register in ((5, CTRL), (TOP_NODE, GAIN), (TOP_NODE, FLOOR), (TOP_NODE, CTRL)):
        line = stimulus.read(line, node, register)

    # close the loop again at the reset gains, with zero bins while the write settles
    line = stimulus.write(ring_line_after(stimulus.last_row11 + CORRECTION_LATEST), TOP_NODE, CTRL, 0x0001)
    while start < settled_cycle(line - FRAME_CYCLES):
        start = stimulus.block(start, zero=True)
    for _ in range(6):
        start = stimulus.block(start, drift(start / ROWS, base=0.07))
    stimulus.stream(FIRST_COEFFICIENT, start)
    stimulus.read(ring_line_after(stimulus.last_row11), TOP_NODE, INTEG)
    stimulus.finish()
    return stimulus


def run_short_core_reset():
    stimulus, settled = start_run(404, [(TOP_NODE, GAIN, 0x0703), (TOP_NODE, CTRL, 0x0001)])
    stimulus.stray_rows(FIRST_BLOCK)

    # a three-cycle reset that no ring edge falls into, at row 5 of a block
    index = 9
    while True:
        assertion = settled + ROWS * index + 5
        ring_cycle = math.floor(core_time(assertion) / RING_PERIOD_NS)
        if ring_cycle == math.floor(core_time(assertion + 4) / RING_PERIOD_NS):
            break
        index += 1
    release = assertion + 3
    stimulus.core_reset(assertion, 3)

    stimulus.stream(FIRST_COEFFICIENT, assertion)
    reloaded = core_cycle_after(ring_line_after(release) + FRAME_CYCLES + REGISTER_SETTLE_RING_CYCLES)
    end = reloaded + PAIRS + ROWS * 8
    stimulus.stream(reloaded, end)
    start = settled
    while start < end:
        start = stimulus.block(start, drift(start / ROWS, base=-0.07))
    stimulus.finish()
    return stimulus


def run_coef_update():
    stimulus, settled = start_run(505, [(TOP_NODE, GAIN, 0x0800), (TOP_NODE, CTRL, 0x0001)])
    stimulus.stray_rows(FIRST_BLOCK)
    tested = settled + ROWS * 4
    stimulus.stream(FIRST_COEFFICIENT, tested)

    # one write in every cycle of two blocks, each turning a group in use
    turn = random.Random(55)
    for offset in range(2 * ROWS):
        pair = (5 * offset + 3) % PAIRS
        rotation = turn.choice((-1, 1)) * turn.uniform(0.3, 0.7)
        data = stimulus.channel.pair_data(pair, tested + offset, rotation=rotation)
        stimulus.coefficients(tested + offset, pair, data)
    start = settled
    for _ in range(10):
        start = stimulus.block(start, 0.03)

    # every pair written in the last cycle that reaches a block and in the first that misses it
    for index in range(PAIRS):
        for offset, pair, rotation in ((4, index, 1.6), (5, (7 * index + 5) % PAIRS, -1.1)):
            data = stimulus.channel.pair_data(pair, start + offset, rotation=rotation)
            stimulus.coefficients(start + offset, pair, data)
        start = stimulus.block(start, 0.03)

    # large gains, each word in turn largest at magnitude bit 24, then bits 23 and 25
    stimulus.uniform_tables(start + 6, LARGE_GAIN)
    start += 4 * ROWS
    for word in range(8):
        offset = (-0.35, 0.35)[word // 2 % 2]
        start = stimulus.block(start, rows=dominant_rows(word, 145.0, 0.3, offset))
    for word, amplitude, offset in ((0, 110.0, 0.4), (5, 110.0, -0.3), (2, 179.6, 0.0), (7, 179.6, 0.0)):
        start = stimulus.block(start, rows=dominant_rows(word, amplitude, 0.3, offset))

    # a weak polarization leaves a small determinant
    for ratio, offset in ((0.065, 0.5), (0.07, 1.7), (0.08, 2.6), (0.09, 0.5), (0.1, 2.3), (0.12, 1.4),
                          (0.07, -1.7), (0.2, 2.0), (0.35, 0.3)):
        start = stimulus.block(start, rows=dominant_rows(0, 140.0, ratio, offset))

    # full scale in almost every pair, magnitude bit 26
    stimulus.uniform_tables(start + 6, FULL_SCALE)
    start += 4 * ROWS
    for turn_angle in (0.7, -1.9):
        start = stimulus.block(start, rows=full_scale_rows(14, turn_angle))
    stimulus.finish()
    return stimulus


def run_ring_access():
    stimulus, _ = start_run(606, [])
    stimulus.stray_rows(FIRST_BLOCK)
    stimulus.stream(FIRST_COEFFICIENT, FIRST_COEFFICIENT + PAIRS)
    for index in range(8):
        stimulus.block(60 + ROWS * index, 0.06)

    # top node
    line = FIRST_FRAME
    for register in (CTRL, GAIN, FLOOR, 15):
        line = stimulus.read(line, TOP_NODE, register)
    for register, value in ((CTRL, 0xFFFE), (GAIN, 0x5A3C), (FLOOR, 0x1234), (ERROR, 0xFFFF),
                            (INTEG, 0x8001), (STATUS, 0x7FFF), (9, 0xBEEF)):
        line = stimulus.write(line, TOP_NODE, register, value)
    for register in (CTRL, GAIN, FLOOR, 9):
        line = stimulus.read(line, TOP_NODE, register)

    # partitions
    for partition in (0, 5):
        line = stimulus.read(line, partition, CTRL)
    for partition in range(PARTITIONS):
        line = stimulus.write(line, partition, CTRL, 0x1001 | partition << 9 | (partition & 1) << 14)
    for partition in range(PARTITIONS):
        line = stimulus.read(line, partition, CTRL)
    for partition in range(PARTITIONS):
        line = stimulus.write(line, partition, PARTITION_STATUS, 0xFFFF ^ partition)
    line = stimulus.write(line, 3, 7, 0x1111)
    line = stimulus.read(line, 3, 7)

    # nobody, and a header inside a frame
    line = stimulus.read(line, NOBODY, CTRL)
    line = stimulus.write(line, NOBODY, GAIN, 0x7777)
    stimulus.frame(line, 0x80 | TOP_NODE << 4 | FLOOR, 0x00FF)
    line = stimulus.read(line + 2, TOP_NODE, FLOOR)

    # snapshots once settled
    settled_line = ring_line_after(stimulus.last_row11 + CORRECTION_LATEST) + SNAPSHOT_SETTLE_RING_CYCLES
    line = max(line, settled_line)
    for register in (ERROR, INTEG, STATUS):
        line = stimulus.read(line, TOP_NODE, register)
    for partition in range(PARTITIONS):
        line = stimulus.read(line, partition, PARTITION_STATUS)
    stimulus.finish()
    return stimulus


def run_zero_bins():
    stimulus, settled = start_run(707, [(TOP_NODE, GAIN, 0x0604), (TOP_NODE, CTRL, 0x0001)])
    start = FIRST_BLOCK
    for _ in range(20):
        start = stimulus.block(start, zero=True)

    # signal, with the first coef_valid only once the gains are certain
    while start < settled + PAIRS:
        start = stimulus.block(start, 0.05)
    for _ in range(8):
        start = stimulus.block(start, 0.05)
    for _ in range(6):
        start = stimulus.block(start, zero=True)
    for _ in range(4):
        start = stimulus.block(start, 0.05)
    stimulus.stream(settled, start)

    line = ring_line_after(stimulus.last_row11 + CORRECTION_LATEST) + SNAPSHOT_SETTLE_RING_CYCLES
    for register in (INTEG, STATUS, ERROR):
        line = stimulus.read(line, TOP_NODE, register)
    stimulus.finish()
    return stimulus


def run_fade():
    stimulus, settled = start_run(808, [(TOP_NODE, GAIN, 0x0301), (TOP_NODE, CTRL, 0x0001)])
    stimulus.stray_rows(FIRST_BLOCK)
    start = settled
    for _ in range(20):
        start = stimulus.block(start, 0.12)
    for index in range(12):
        start = stimulus.block(start, 0.12, gain=0.02 if 1 < index < 10 else 0.1)
    for _ in range(8):
        start = stimulus.block(start, -0.12)
    stimulus.stream(FIRST_COEFFICIENT, start)
    stimulus.finish()
    return stimulus


def run_pause():
    stimulus, settled = start_run(909, [(TOP_NODE, CTRL, 0x0001)])
    stimulus.stray_rows(stimulus.block(FIRST_BLOCK, 0.04))
    start = settled
    for _ in range(2):
        start = stimulus.block(start, 0.04)
    stimulus.stream(FIRST_COEFFICIENT, start)

    # single blocks with pauses, and pair indices beyond 35 in the pauses
    start = stimulus.block(start, 0.04)
    for offset, pair in enumerate((36, 40, 63)):
        stimulus.coefficients(start + 10 + offset, pair, stimulus.channel.pair_data(pair % PAIRS, start, 3.0))
    start = stimulus.block(start + 100, 0.04)
    stimulus.stray_rows(start + 100 - STRAY_ROWS)
    start = stimulus.block(start + 100, 0.04)
    start = stimulus.block(start, 0.04)

    # rows 0 to 2 of the third block kept out of the bin store by test_mode, so that
    # the block reads those of the first, and a bin_start without bin_valid between
    # the first two, which must be ignored
    start = stimulus.block(start + 2 * ROWS, 0.04)
    stimulus.core_at(start + ROWS).bin_start = 1
    start = stimulus.block(start + 2 * ROWS, 0.04)
    start += 2 * ROWS
    for cycle in range(start + 1, start + 4):
        stimulus.core_at(cycle).test_mode = 1
    stimulus.block(start, 0.04)
    stimulus.finish()
    return stimulus


def run_include():
    writes = [(TOP_NODE, CTRL, 0x0001), (TOP_NODE, GAIN, 0x0604), (1, CTRL, 0x0000), (4, CTRL, 0x0000)]
    stimulus, settled = start_run(1010, writes)
    stimulus.stray_rows(FIRST_BLOCK)
    start = settled
    for _ in range(6):
        start = stimulus.block(start, 0.05)

    # every partition out and back in, switched while only zero bins flow
    for switches in (((1, 0x0001), (4, 0x0001), (0, 0x0000), (2, 0x0000)),
                     ((0, 0x0001), (2, 0x0001), (3, 0x0000), (5, 0x0000)),
                     ((3, 0x0001), (5, 0x0001))):
        line = ring_line_after(start + CORRECTION_LATEST)
        for partition, value in switches:
            line = stimulus.write(line, partition, CTRL, value)
        resume = settled_cycle(line - FRAME_CYCLES)
        while start < resume:
            start = stimulus.block(start, zero=True)
        for _ in range(6):
            start = stimulus.block(start, 0.05)

    # partition 5 switched in mid-traffic, each write clear of the reload before it. Zero
    # bins flow while the reload may land, and signal from the last cycle that it can take.
    line = ring_line_after(start + CORRECTION_LATEST)
    switches = []
    for value in (0x0000, 0x0001, 0x0000, 0x0001, 0x0000, 0x0001):
        stimulus.write(line, 5, CTRL, value)
        landed = core_cycle_after(line + FRAME_CYCLES + node_position(5) + RELOAD_LATEST_RING_CYCLES)
        switches.append((core_cycle_after(line) - ROWS - CORRECTION_LATEST, landed))
        line += SWITCH_SPACING
    while start < settled_cycle(line):
        zero = any(first <= start < landed for first, landed in switches)
        start = stimulus.block(start, 0.05, zero=zero)
    stimulus.stream(FIRST_COEFFICIENT, start)
    stimulus.finish()
    return stimulus


# Integrator preset

PRESET_GAIN = 0x0402
PRESET_VALUE = 0x0A5C
PRESET_LATER = 0xF3A1
PRESET_CLOSING = 0x1357
PRESET_HIGHEST = 0x7FFF
PRESET_LOWEST = 0x8000
WINDOW_CYCLES = ROWS - 1 + CORRECTION_LATEST

# The plan's loop latency, used only to place the sweep of closes around a
# block's update; the model does not rest on it. The reload's window starts
# from 16 cycles before the correction to the correction itself, in steps of at
# most one cycle, so that one close lands between a block's update and its
# correction whatever the latency inside the loop filter.
LOOP_LATENCY = 37
SWEEP_FIRST = -16.0
SWEEP_STEP = 0.8
SWEEP_TRIALS = 21


def landed_cycle(line, busy=False):
    """First core cycle after the window in which a write framed at this ring line lands on the top node."""
    settle = REGISTER_SETTLE_RING_CYCLES if busy else node_position(TOP_NODE) + RELOAD_LATEST_RING_CYCLES
    return core_cycle_after(line + FRAME_CYCLES + settle)


def clear_line(start):
    """First ring line at which a write lands after the window of the block started at this cycle."""
    return ring_line_after(start + WINDOW_CYCLES) + 1


def last_start(line):
    """Last block start whose window closes before a write framed at this ring line can land."""
    return math.floor(ring_time(line) / CORE_PERIOD_NS) - WINDOW_CYCLES - 1


def snapshot_line(cycle):
    """A ring line at which a snapshot read sees the core as it stands from this cycle on."""
    return ring_line_after(cycle) + SNAPSHOT_SETTLE_RING_CYCLES


def preset_run(seed, writes):
    return start_run(seed, [(TOP_NODE, GAIN, PRESET_GAIN)] + writes)


def blocks(stimulus, start, count, delay=0.0, zero=False):
    for _ in range(count):
        start = stimulus.block(start, delay, zero=zero)
    return start


def run_preset_open():
    stimulus, settled = preset_run(1101, [])
    stimulus.write(FIRST_FRAME + RELOAD_BUSY_RING_CYCLES, TOP_NODE, PRESET, PRESET_VALUE)

    # open-loop blocks through the preset's reload, then INTEG and PRESET read back
    read = snapshot_line(settled)
    start = FIRST_BLOCK
    while start <= last_start(read):
        start = stimulus.block(start, 0.12)
    line = stimulus.read(read, TOP_NODE, INTEG)
    line = stimulus.read(line, TOP_NODE, PRESET)

    # Closes swept across a block's update and correction, the window in which the
    # reload lands stepping by a core cycle against the block. Each close is followed
    # by an open that lands while the input pauses, and a block with the loop open.
    close = max(line, clear_line(start - ROWS))
    offsets = []
    for trial in range(SWEEP_TRIALS):
        target = SWEEP_FIRST + SWEEP_STEP * trial
        choices = []
        for line in range(close, close + 5):
            landing = ring_time(line + FRAME_CYCLES + 1) / CORE_PERIOD_NS - LOOP_LATENCY
            row11 = round(landing - target)
            choices.append((abs(landing - row11 - target), line, row11, landing - row11))
        _, close, row11, offset = min(choices)
        offsets.append(offset)
        if row11 - ROWS + 1 < start:
            raise ValueError(f"sweep block {trial} overlaps the block before it")
        stimulus.write(close, TOP_NODE, CTRL, 0x0001)
        start = stimulus.block(row11 - ROWS + 1, 0.12)
        opened = close + RELOAD_BUSY_RING_CYCLES
        stimulus.write(opened, TOP_NODE, CTRL, 0x0000)
        open_start = max(start, landed_cycle(opened))
        close = max(opened + RELOAD_BUSY_RING_CYCLES, clear_line(open_start))
        start = stimulus.block(open_start, 0.12)
    if max(later - earlier for earlier, later in zip(offsets, offsets[1:])) > 1.0:
        raise ValueError("the sweep of closes steps by more than one core cycle")
    stimulus.stream(FIRST_COEFFICIENT, start)
    stimulus.finish()
    return stimulus


def run_preset_close():
    stimulus, settled = preset_run(1102, [])
    stimulus.write(FIRST_FRAME + RELOAD_BUSY_RING_CYCLES, TOP_NODE, PRESET, PRESET_VALUE)
    start = blocks(stimulus, FIRST_BLOCK, 8, 0.12)

    # closed with the input paused: an unqualified block first, then qualified ones
    close = max(ring_line_after(settled), clear_line(start - ROWS))
    stimulus.write(close, TOP_NODE, CTRL, 0x0001)
    start = blocks(stimulus, landed_cycle(close), 1, zero=True)
    start = blocks(stimulus, start, 4, 0.12)

    # opened, a new preset, and closed again: a qualified block first, then an unqualified one
    opened = clear_line(start - ROWS)
    stimulus.write(opened, TOP_NODE, CTRL, 0x0000)
    start = blocks(stimulus, landed_cycle(opened), 3, 0.12)
    line = stimulus.write(opened + RELOAD_BUSY_RING_CYCLES, TOP_NODE, PRESET, PRESET_LATER)
    close = max(line + RELOAD_BUSY_RING_CYCLES, clear_line(start - ROWS))
    stimulus.write(close, TOP_NODE, CTRL, 0x0001)
    start = blocks(stimulus, landed_cycle(close), 1, -0.12)
    start = blocks(stimulus, start, 1, zero=True)
    start = blocks(stimulus, start, 3, -0.12)
    stimulus.stream(FIRST_COEFFICIENT, start)
    stimulus.finish()
    return stimulus


def run_preset_handover():
    stimulus, settled = preset_run(1103, [(TOP_NODE, CTRL, 0x0001)])
    start = blocks(stimulus, settled, 12, 0.12)
    stimulus.stream(FIRST_COEFFICIENT, start)

    # INTEG read back once the integrator stands still
    read = snapshot_line(start - 1 + CORRECTION_LATEST)
    stimulus.read(read, TOP_NODE, INTEG)
    partial = TedModel().run(stimulus.core, stimulus.ring)
    value = partial.frames[-1]
    if value.mask != 0xFFFF:
        raise ValueError("the INTEG read back before the handover is not certain")
    integrator = value.value

    # opened, with blocks while open, then the value read back written as PRESET and closed
    opened = read + FRAME_CYCLES
    stimulus.write(opened, TOP_NODE, CTRL, 0x0000)
    start = blocks(stimulus, landed_cycle(opened), 2, 0.12)
    line = stimulus.write(opened + RELOAD_BUSY_RING_CYCLES, TOP_NODE, PRESET, integrator)
    close = max(line - FRAME_CYCLES + RELOAD_BUSY_RING_CYCLES, clear_line(start - ROWS))
    stimulus.write(close, TOP_NODE, CTRL, 0x0001)
    start = blocks(stimulus, landed_cycle(close), 6, 0.05)
    stimulus.stream(FIRST_COEFFICIENT, start)
    stimulus.finish()
    return stimulus


def run_preset_back_to_back():
    stimulus, settled = preset_run(1104, [(TOP_NODE, CTRL, 0x0001)])
    start = blocks(stimulus, settled, 8, 0.12)

    # PRESET, enable = 0 and enable = 1 in consecutive frames while the input pauses
    line = clear_line(start - ROWS)
    line = stimulus.write(line, TOP_NODE, PRESET, PRESET_LATER)
    line = stimulus.write(line, TOP_NODE, CTRL, 0x0000)
    line = stimulus.write(line, TOP_NODE, CTRL, 0x0001)
    start = blocks(stimulus, landed_cycle(line - FRAME_CYCLES, busy=True), 6, -0.05)
    stimulus.stream(FIRST_COEFFICIENT, start)
    stimulus.finish()
    return stimulus


def run_preset_pause():
    stimulus, settled = preset_run(1105, [])
    stimulus.write(FIRST_FRAME + RELOAD_BUSY_RING_CYCLES, TOP_NODE, PRESET, PRESET_VALUE)
    start = blocks(stimulus, FIRST_BLOCK, 6, 0.12)

    # Closed while the input pauses, with a first new preset in the closing reload:
    # the gains rewritten keep the node busy, so that the preset and the close that
    # follow at once come to the core together. A second preset follows the close.
    line = max(ring_line_after(settled), clear_line(start - ROWS))
    line = stimulus.write(line, TOP_NODE, GAIN, PRESET_GAIN)
    line = stimulus.write(line, TOP_NODE, PRESET, PRESET_CLOSING)
    line = stimulus.write(line, TOP_NODE, CTRL, 0x0001)
    landed = landed_cycle(line - FRAME_CYCLES, busy=True)
    stimulus.write(ring_line_after(landed), TOP_NODE, PRESET, PRESET_LATER)
    line = stimulus.read(snapshot_line(landed), TOP_NODE, INTEG)
    line = stimulus.read(line, TOP_NODE, PRESET)

    # the first block updates from the preset of the closing reload
    start = blocks(stimulus, core_cycle_after(line), 4, 0.12)
    stimulus.stream(FIRST_COEFFICIENT, start)
    stimulus.finish()
    return stimulus


def run_preset_closed_write():
    stimulus, settled = preset_run(1106, [(TOP_NODE, CTRL, 0x0001)])
    start = blocks(stimulus, settled, 6, 0.12)

    # a preset written with the loop closed, in mid-traffic
    stimulus.write(ring_line_after(start), TOP_NODE, PRESET, PRESET_VALUE)
    start = blocks(stimulus, start, 8, 0.12)

    # opened and closed while the input pauses
    opened = clear_line(start - ROWS)
    stimulus.write(opened, TOP_NODE, CTRL, 0x0000)
    close = opened + RELOAD_BUSY_RING_CYCLES
    stimulus.write(close, TOP_NODE, CTRL, 0x0001)
    start = blocks(stimulus, landed_cycle(close), 4, -0.05)
    stimulus.stream(FIRST_COEFFICIENT, start)
    stimulus.finish()
    return stimulus


def run_preset_core_reset():
    stimulus, settled = preset_run(1107, [(TOP_NODE, PRESET, PRESET_VALUE), (TOP_NODE, CTRL, 0x0001)])
    start = settled
    streamed = FIRST_COEFFICIENT
    length = 36
    for access in ("read", "write"):
        # a core reset in mid-traffic, and PRESET accessed in the first ring frame after it
        assertion = start + ROWS * 6 + 5
        release = assertion + length
        first_accepted = release + 4
        stimulus.stream(streamed, assertion)
        while start + RESYNC_CYCLES <= first_accepted:
            start = stimulus.block(start, 0.12)
        stimulus.core_reset(assertion, length)
        line = ring_line_after(release)
        if access == "write":
            line = stimulus.write(line, TOP_NODE, PRESET, PRESET_LATER)
        stimulus.read(line, TOP_NODE, PRESET)

        # Traffic from the first accepted cycle. The tables are written anew only once
        # the reload after the reset has certainly landed, so that the blocks before
        # leave the integrator where the reload put it.
        streamed = core_cycle_after(ring_line_after(release) + FRAME_CYCLES + REGISTER_SETTLE_RING_CYCLES)
        start = first_accepted
        while start < streamed + PAIRS + ROWS * 4:
            start = stimulus.block(start, -0.05)

    # the preset written after the second reset, taken by an open and a close
    opened = clear_line(start - ROWS)
    stimulus.write(opened, TOP_NODE, CTRL, 0x0000)
    close = opened + RELOAD_BUSY_RING_CYCLES
    stimulus.write(close, TOP_NODE, CTRL, 0x0001)
    start = blocks(stimulus, landed_cycle(close), 4, 0.12)
    stimulus.stream(streamed, start)
    stimulus.finish()
    return stimulus


def run_preset_ring_reset():
    stimulus, settled = preset_run(1108, [(TOP_NODE, PRESET, PRESET_VALUE), (TOP_NODE, CTRL, 0x0001)])
    start = settled
    for access in ("read", "write"):
        # a ring reset in mid-traffic, and PRESET accessed in the first accepted frame after it
        assertion = ring_line_after(start + ROWS * 6 + 5)
        release = assertion + 3
        stimulus.ring_reset(assertion, 3)
        line = release + 3
        if access == "write":
            line = stimulus.write(line, TOP_NODE, PRESET, PRESET_LATER)
        stimulus.read(line, TOP_NODE, PRESET)

        # traffic until the reset values are certain in the core, and the loop open
        while start < settled_cycle(release + 3) + 2 * ROWS:
            start = stimulus.block(start, 0.12)

        # the gains and a preset written again, and the loop closed while the input pauses
        line = clear_line(start - ROWS)
        line = stimulus.write(line, TOP_NODE, GAIN, PRESET_GAIN)
        if access == "read":
            line = stimulus.write(line - FRAME_CYCLES + RELOAD_BUSY_RING_CYCLES, TOP_NODE, PRESET, PRESET_VALUE)
        close = line - FRAME_CYCLES + RELOAD_BUSY_RING_CYCLES
        stimulus.write(close, TOP_NODE, CTRL, 0x0001)
        start = blocks(stimulus, landed_cycle(close), 8, -0.05)
    stimulus.stream(FIRST_COEFFICIENT, start)
    stimulus.finish()
    return stimulus


def run_preset_rails():
    stimulus, settled = start_run(1109, [(TOP_NODE, GAIN, 0x0002)])
    start = FIRST_BLOCK
    close = FIRST_FRAME + RELOAD_BUSY_RING_CYCLES
    for preset, delay in ((PRESET_HIGHEST, 0.12), (PRESET_LOWEST, -0.12)):
        # each rail from its own preset, closed while the input pauses, and INTEG read back
        line = stimulus.write(close, TOP_NODE, PRESET, preset)
        close = max(line - FRAME_CYCLES + RELOAD_BUSY_RING_CYCLES, clear_line(start - ROWS), ring_line_after(settled))
        stimulus.write(close, TOP_NODE, CTRL, 0x0001)
        start = blocks(stimulus, max(start, landed_cycle(close)), 6, delay)
        line = stimulus.read(snapshot_line(start - 1 + CORRECTION_LATEST), TOP_NODE, INTEG)
        stimulus.write(line, TOP_NODE, CTRL, 0x0000)
        close = line + RELOAD_BUSY_RING_CYCLES
        start = blocks(stimulus, landed_cycle(line), 2, -delay)

    # off the lower rail again
    close = max(close, clear_line(start - ROWS))
    stimulus.write(close, TOP_NODE, CTRL, 0x0001)
    start = blocks(stimulus, landed_cycle(close), 3, 0.12)
    stimulus.stream(FIRST_COEFFICIENT, start)
    stimulus.finish()
    return stimulus


RUNS = {
    "workload": run_workload,
    "core_reset_odd": lambda: run_core_reset(
        202, [(TOP_NODE, CTRL, 0x0001), (TOP_NODE, GAIN, 0x0602), (TOP_NODE, FLOOR, 0x0010)], 5, 5, 17),
    "core_reset_even": lambda: run_core_reset(
        203, [(TOP_NODE, CTRL, 0x0001), (TOP_NODE, GAIN, 0x0602)], 9, 30, 2),
    "ring_reset_odd": lambda: run_ring_reset(
        302, [(TOP_NODE, CTRL, 0x0001), (TOP_NODE, GAIN, 0x0602), (TOP_NODE, FLOOR, 0x0010)], 1),
    "ring_reset_even": lambda: run_ring_reset(
        303, [(TOP_NODE, CTRL, 0x0001), (TOP_NODE, GAIN, 0x0602)], 2),
    "short_core_reset": run_short_core_reset,
    "coef_update": run_coef_update,
    "ring_access": run_ring_access,
    "zero_bins": run_zero_bins,
    "fade": run_fade,
    "pause": run_pause,
    "include": run_include,
    "preset_open": run_preset_open,
    "preset_close": run_preset_close,
    "preset_handover": run_preset_handover,
    "preset_back_to_back": run_preset_back_to_back,
    "preset_pause": run_preset_pause,
    "preset_closed_write": run_preset_closed_write,
    "preset_core_reset": run_preset_core_reset,
    "preset_ring_reset": run_preset_ring_reset,
    "preset_rails": run_preset_rails,
}


# Files

def core_word(line):
    word = line.test_mode << 874 | line.reset_n << 873 | line.bin_valid << 872 | line.bin_start << 871
    word |= line.coef_valid << 870
    return word | line.coef_group << 864 | line.coef_data << 768 | line.bin_data


def expect_word(correction):
    """Flags, row 11 and value, with the second value in bits 59:44 where flag bit 2 says there is one."""
    flags = int(correction.optional) | int(not correction.checked) << 1
    word = correction.row11 << 16 | correction.value & 0xFFFF
    if correction.alternative is None:
        return f"{flags << 40 | word:011x}"
    flags |= 4
    return f"{(correction.alternative & 0xFFFF) << 44 | flags << 40 | word:015x}"


def write_file(path, header, lines):
    with open(path, "w") as handle:
        handle.write(header + "\n")
        for line in lines:
            handle.write(line + "\n")


def write_run(name, stimulus, result, lanes, folder):
    folder.mkdir(parents=True, exist_ok=True)
    header = f"// generated by model/gen_cases.py (run {name}, LANES {lanes})"
    write_file(folder / "counts.hex", header, [
        f"{len(stimulus.core):08x}", f"{len(stimulus.ring):08x}",
        f"{len(result.corrections):08x}", f"{len(result.frames):08x}"])
    write_file(folder / "core.hex", header, [f"{core_word(line):0219x}" for line in stimulus.core])
    write_file(folder / "ring.hex", header, [
        f"{line.reset_n << 9 | line.frame << 8 | line.data:03x}" for line in stimulus.ring])
    expect = []
    for correction in result.corrections:
        expect.append(expect_word(correction))
    write_file(folder / "expect.hex", header, expect)
    frames = []
    for frame in result.frames:
        flags = 2 if frame.mask == 0 else 0
        frames.append(f"{flags << 40 | frame.header << 32 | frame.mask << 16 | frame.value:011x}")
    write_file(folder / "ring_expect.hex", header, frames)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lanes", type=int, default=2)
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    arguments = parser.parse_args()

    print(f"{'run':18} {'core':>6} {'ring':>5} {'corrections':>11} {'optional':>8} {'unchecked':>9} "
          f"{'frames':>6} {'masked':>6} {'core.hex':>9}")
    for name in arguments.runs:
        stimulus = RUNS[name]()
        result = TedModel(arguments.lanes).run(stimulus.core, stimulus.ring)
        folder = arguments.out / name
        write_run(name, stimulus, result, arguments.lanes, folder)
        optional = sum(correction.optional for correction in result.corrections)
        unchecked = sum(not correction.checked for correction in result.corrections)
        masked = sum(frame.mask != 0xFFFF for frame in result.frames)
        size = (folder / "core.hex").stat().st_size
        print(f"{name:18} {len(stimulus.core):6} {len(stimulus.ring):5} {len(result.corrections):11} "
              f"{optional:8} {unchecked:9} {len(result.frames):6} {masked:6} {size:9}")


if __name__ == "__main__":
    main()
