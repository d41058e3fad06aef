"""Unit tests of the reference model, and a check that the committed vectors are current."""

import math
from pathlib import Path

import pytest

import ted_model
from gen_cases import RUNS, expect_word
from ted_model import (
    CORDIC_ANGLES, CTRL, FLOOR, GAIN, INTEG, PAIRS, PARTITIONS, PRESET, SLOTS, TOP_NODE, CoreCycle,
    RingCycle, TedModel, cordic_phase, decode_group, demultiplex, determinant, encode_group,
    group_place, loop_filter, normalization_shift, partition_correlation, passes_floor, phase_error,
    saturate, wrap,
)

IDENTITY = (((16, 0), (0, 0)), ((0, 0), (16, 0)))
SWAPPED = (((0, 0), (16, 0)), ((16, 0), (0, 0)))


# Helpers

def quiet_run(cycles, ring_lines=60):
    core = [CoreCycle() for _ in range(cycles)]
    ring = [RingCycle() for _ in range(ring_lines)]
    for line in core[:10]:
        line.reset_n = 0
    for line in ring[:3]:
        line.reset_n = 0
    return core, ring


def pair_word(low, high):
    return encode_group(low) | encode_group(high) << 48


def write_pair(core, cycle, pair, low=IDENTITY, high=IDENTITY):
    core[cycle].coef_valid = 1
    core[cycle].coef_group = pair
    core[cycle].coef_data = pair_word(low, high)


def fill_tables(core, first=13):
    for pair in range(PAIRS):
        write_pair(core, first + pair, pair)


def put_block(core, start, x=(20, 10), y=(-5, 15)):
    # X alone on even bins and Y alone on odd ones, so that the determinant is not zero
    x_word = (x[0] & 0xFF) | (x[1] & 0xFF) << 8
    y_word = ((y[0] & 0xFF) | (y[1] & 0xFF) << 8) << 16
    data = 0
    for position in range(24):
        data |= (y_word if position % 2 else x_word) << (32 * position)
    for row in range(12):
        core[start + row].bin_valid = 1
        core[start + row].bin_start = int(row == 0)
        core[start + row].bin_data = data


def frame(ring, line, header, value):
    ring[line].frame = 1
    ring[line].data = header
    ring[line + 1].data = value & 0xFF
    ring[line + 2].data = value >> 8


# CORDIC

def test_cordic_constants_follow_their_formula():
    for step, angle in enumerate(CORDIC_ANGLES):
        assert angle == round(math.atan(2.0 ** -step) * 65536 / (2 * math.pi))


def test_cordic_positive_real_axis_hand_worked():
    # twelve steps by hand: z runs 8192, 3356, 801, -496, 155, -171, -8, 73, 32, 12, 2, 7
    assert cordic_phase(1000, 0) == 7


def test_cordic_negative_real_axis_is_folded():
    assert cordic_phase(-1000, 0) == -32768 + 7


def test_cordic_zero_vector_sums_every_angle():
    assert cordic_phase(0, 0) == sum(CORDIC_ANGLES) == 18177


@pytest.mark.parametrize("real, imaginary, angle", [
    (1000, 1000, 8192), (0, 1000, 16384), (-1000, 1000, 24576),
    (-1000, -1000, -24576), (0, -1000, -16384), (1000, -1000, -8192),
    (32767, 32767, 8192), (-32768, -32768, -24576), (-32768, 32767, 24576),
])
def test_cordic_axes_and_diagonals(real, imaginary, angle):
    assert abs(wrap(cordic_phase(real, imaginary) - angle, 16)) <= 12


# Saturation and rounding

def test_saturation_edges():
    assert saturate(32767, 16) == 32767
    assert saturate(32768, 16) == 32767
    assert saturate(-32768, 16) == -32768
    assert saturate(-32769, 16) == -32768
    assert saturate(1 << 30, 24) == (1 << 23) - 1
    assert wrap(0x20, 6) == -32
    assert wrap(0x1F, 6) == 31


def test_jones_rounding_and_sat10():
    unit = (((1, 0), (0, 0)), ((0, 0), (1, 0)))
    assert demultiplex(unit, (8, 0), (0, 0))[0] == (1, 0)
    assert demultiplex(unit, (7, 0), (0, 0))[0] == (0, 0)
    assert demultiplex(unit, (-8, 0), (0, 0))[0] == (0, 0)
    assert demultiplex(unit, (-9, 0), (0, 0))[0] == (-1, 0)
    assert demultiplex(IDENTITY, (100, -50), (3, 4)) == ((100, -50), (3, 4))

    # 8192 rounds to 512, which clamps to 511; -8192 rounds to -512 and fits
    largest = (((-32, 0), (-32, 0)), ((0, -32), (0, -32)))
    x_out, y_out = demultiplex(largest, (-128, 0), (-128, 0))
    assert x_out == (511, 0)
    assert y_out == (0, 511)
    x_out, y_out = demultiplex(largest, (0, -128), (0, -128))
    assert x_out == (0, 511)
    assert y_out == (-512, 0)


def test_loop_filter_hand_worked():
    assert loop_filter(0, 1000, True, 1, 4, 10) == (250, 62)
    assert loop_filter(0, -1000, True, 1, 4, 10) == (-250, -64)
    assert loop_filter(51200, 5000, False, 1, 4, 10) == (51200, 200)
    assert loop_filter(51200, 5000, True, 0, 4, 10) == (0, 0)


def test_loop_filter_rails():
    assert loop_filter((1 << 23) - 10, 32767, True, 1, 0, 0) == ((1 << 23) - 1, 32767)
    assert loop_filter(-(1 << 23) + 5, -32768, True, 1, 0, 0) == (-(1 << 23), -32768)


def test_loop_filter_open_follows_the_preset_and_sends_zero():
    assert loop_filter(51200, 5000, True, 0, 4, 10, 0x0400) == (0x040000, 0)
    assert loop_filter(None, None, False, 0, 4, 10, 0x7FFF) == (0x7FFF00, 0)
    assert loop_filter(None, None, False, 0, 4, 10, 0x8000) == (-(1 << 23), 0)

    # the first closed block from each rail
    assert loop_filter(0x7FFF00, 1000, True, 1, 2, 0) == ((1 << 23) - 1, 32767)
    assert loop_filter(-(1 << 23), -1000, True, 1, 2, 0) == (-(1 << 23), -32768)


# Normalization and determinant

def test_normalization_of_all_zero_words():
    assert normalization_shift([0] * 8, 10) == 0
    assert determinant((0,) * 8) == (0, 0)
    assert phase_error((0, 0)) == 18177
    assert not passes_floor((0, 0), 1)
    assert passes_floor((0, 0), 0)


def test_normalization_of_single_large_word():
    assert normalization_shift([(1 << 27) - 1] + [0] * 7, 10) == 16
    assert normalization_shift([-(1 << 27)] + [0] * 7, 10) == 16
    assert ((1 << 27) - 1) >> 16 == 2047
    assert -(1 << 27) >> 16 == -2048
    assert normalization_shift([2047], 10) == 0
    assert normalization_shift([2048], 10) == 1
    assert normalization_shift([-2048], 10) == 0
    assert normalization_shift([-2049], 10) == 1

    # XX alone leaves the determinant at zero
    assert determinant(((1 << 27) - 1,) + (0,) * 7) == (0, 0)

    # XX and YY real give 2047 squared
    assert determinant(((1 << 27) - 1, 0, (1 << 27) - 1, 0, 0, 0, 0, 0)) == (2047 * 2047, 0)


def test_second_normalization_keeps_sixteen_bits():
    assert normalization_shift(((1 << 25) - 1, 0), 14) == 10
    assert ((1 << 25) - 1) >> 10 == 32767


# Correlation

def test_partition_correlation_of_one_pair():
    rows = [[((0, 0), (0, 0))] * 4 for _ in range(12)]
    rows[2][1] = ((10, 0), (0, 3))
    rows[8][1] = ((0, 5), (2, 0))
    table = [IDENTITY] * SLOTS
    words = partition_correlation(rows, table)
    # XX = 10 * conj(5j), YY = 3j * conj(2), XY = 10 * conj(2), YX = 3j * conj(5j)
    assert words == (0, -50, 0, 6, 20, 0, 15, 0)
    assert partition_correlation(rows, table, lanes=1) == (0,) * 8
    assert partition_correlation(rows, table, include=0) == (0,) * 8

    rows[2][2], rows[8][2] = rows[2][1], rows[8][1]
    assert partition_correlation(rows, table, lanes=1) == words


def test_unwritten_slot_is_unknown_unless_bins_are_zero():
    rows = [[((1, 0), (0, 0))] * 4 for _ in range(12)]
    table = [IDENTITY] * SLOTS
    table[7] = None
    assert partition_correlation(rows, table) is None
    assert partition_correlation(rows, table, include=0) == (0,) * 8
    zero_rows = [[((0, 0), (0, 0))] * 4 for _ in range(12)]
    assert partition_correlation(zero_rows, table) == (0,) * 8


# Coefficient tables

def test_group_word_round_trip():
    matrix = (((-32, 31), (1, -1)), ((0, 15), (-16, 7)))
    assert decode_group(encode_group(matrix)) == matrix


def test_slot_mapping_for_each_partition():
    for partition in range(PARTITIONS):
        for slot in range(SLOTS):
            group = 6 * slot + partition
            assert group_place(group) == (partition, slot)
            assert group // 2 == 3 * slot + partition // 2
            assert group % 2 == partition % 2

    # one distinct matrix per group through the model
    core, ring = quiet_run(120)
    for pair in range(PAIRS):
        low = (((pair % 32, 0), (0, 0)), ((0, 0), (0, 1)))
        high = (((pair % 32, 1), (0, 0)), ((0, 0), (0, 1)))
        write_pair(core, 13 + pair, pair, low, high)
    put_block(core, 60)
    block = TedModel().run(core, ring).blocks[0]
    for partition in range(PARTITIONS):
        for slot in range(SLOTS):
            pair = 3 * slot + partition // 2
            assert block.tables[partition][slot] == (((pair % 32, partition % 2), (0, 0)), ((0, 0), (0, 1)))


@pytest.mark.parametrize("offset, applies", [(4, True), (5, False)])
def test_pin_cycle_rule(offset, applies):
    core, ring = quiet_run(160)
    fill_tables(core)
    put_block(core, 60)
    put_block(core, 72)
    write_pair(core, 60 + offset, 0, SWAPPED, IDENTITY)
    first, second = TedModel().run(core, ring).blocks
    assert (first.tables[0][0] == SWAPPED) == applies
    assert second.tables[0][0] == SWAPPED


def test_table_full_only_when_every_slot_is_written():
    core, ring = quiet_run(160)
    for pair in range(PAIRS - 1):
        write_pair(core, 13 + pair, pair)
    put_block(core, 60)
    write_pair(core, 80, PAIRS - 1)
    put_block(core, 84)
    first, second = TedModel().run(core, ring).blocks
    assert first.full == [True] * 4 + [False] * 2
    assert first.qualified == {False}
    assert second.full == [True] * 6


# Resets

def test_coefficients_and_blocks_after_a_core_reset():
    core, ring = quiet_run(400)
    fill_tables(core)
    for line in core[100:130]:
        line.reset_n = 0
    for pair in range(PAIRS):
        write_pair(core, 132 + pair, pair)
    put_block(core, 200)
    write_pair(core, 132, 0, SWAPPED, SWAPPED)
    first = TedModel().run(core, ring).blocks[0]
    assert first.tables[0][0] is None
    assert first.tables[1][0] is None
    assert first.tables[2][0] == IDENTITY

    # a block start one cycle before the first accepted one
    put_block(core, 133)
    with pytest.raises(ValueError):
        TedModel().run(core, ring)


def test_block_in_flight_at_a_core_reset_is_optional():
    core, ring = quiet_run(300)
    fill_tables(core)
    put_block(core, 60)
    put_block(core, 130)
    for line in core[150:160]:
        line.reset_n = 0
    corrections = TedModel().run(core, ring).corrections
    assert [correction.optional for correction in corrections] == [False, True]


# Ring

def ring_results(frames, ring_lines=60, resets=()):
    core, ring = quiet_run(800, ring_lines)
    for start, length in resets:
        for line in ring[start:start + length]:
            line.reset_n = 0
    for line, header, value in frames:
        frame(ring, line, header, value)
    return TedModel().run(core, ring).frames


def test_ring_reads_writes_and_unused_registers():
    results = ring_results([
        (6, 0x80 | TOP_NODE << 4 | FLOOR, 0x1234),
        (9, TOP_NODE << 4 | FLOOR, 0xA55A),
        (12, TOP_NODE << 4 | 12, 0xA55A),
        (15, 3 << 4 | CTRL, 0xA55A),
        (18, 7 << 4 | CTRL, 0xA55A),
    ])
    assert [(result.value, result.mask) for result in results] == [
        (0x1234, 0xFFFF), (0x1234, 0xFFFF), (0, 0xFFFF), (1, 0xFFFF), (0xA55A, 0xFFFF)]


def test_header_inside_a_frame_drops_the_write():
    core_frames = [
        (6, 0x80 | TOP_NODE << 4 | FLOOR, 0x00FF),
        (8, TOP_NODE << 4 | FLOOR, 0xA55A),
    ]
    results = ring_results(core_frames)
    assert results[0].mask == 0
    assert (results[1].value, results[1].mask) == (0x0004, 0xFFFF)


def test_preset_reads_its_master_copy_and_a_ring_reset_clears_it():
    results = ring_results([
        (6, TOP_NODE << 4 | PRESET, 0xA55A),
        (9, 0x80 | TOP_NODE << 4 | PRESET, 0x8001),
        (12, TOP_NODE << 4 | PRESET, 0xA55A),
        (36, TOP_NODE << 4 | PRESET, 0xA55A),
    ], resets=[(30, 3)])
    assert [(result.value, result.mask) for result in results] == [
        (0, 0xFFFF), (0x8001, 0xFFFF), (0x8001, 0xFFFF), (0, 0xFFFF)]


def test_ring_reset_restores_registers_and_first_accepted_cycle():
    frames = [(6, 0x80 | TOP_NODE << 4 | CTRL, 0x0001), (26, TOP_NODE << 4 | CTRL, 0xA55A)]
    results = ring_results(frames, resets=[(20, 3)])
    assert (results[1].value, results[1].mask) == (0, 0xFFFF)
    with pytest.raises(ValueError):
        ring_results([(25, TOP_NODE << 4 | CTRL, 0xA55A)], resets=[(20, 3)])


def test_ring_reset_cuts_a_frame_in_flight():
    # ring_rst_n falls in ring cycle 20, so ring_out is zero from cycle 22 on
    nobody = 0x80 | 7 << 4
    results = ring_results([(9, nobody, 0x5AA5), (12, nobody | 1, 0x1234), (15, nobody | 2, 0x4321)],
                           resets=[(20, 3)])
    assert [(result.header, result.value, result.mask) for result in results] == [
        (nobody, 0x5AA5, 0xFFFF), (nobody | 1, 0x0034, 0xFFFF)]
    with pytest.raises(ValueError):
        ring_results([(12, 0x80 | TOP_NODE << 4 | CTRL, 0x0001)], resets=[(20, 3)])


def include_copy(writes):
    """Values that the core copy of partition 5's CTRL can hold, as a function of time in ns."""
    core, ring = quiet_run(1300, 120)
    for line, value in writes:
        frame(ring, line, 0x80 | 5 << 4 | CTRL, value)
    model = TedModel()
    model.run(core, ring)
    return lambda time: model.copy_values(5, CTRL, time, time)


def test_reload_of_an_idle_node_lands_within_two_ring_cycles():
    # the high byte passes partition 5 at ring edge 49, so the reload lands by edge 51
    copy = include_copy([(40, 0x0000)])
    assert copy(319.0) == {1}
    assert copy(400.0) == {0, 1}
    assert copy(409.0) == {0}

    # a second write soon after the first may meet its reload in flight
    copy = include_copy([(36, 0x0001), (40, 0x0000)])
    assert copy(409.0) == {0, 1}


def test_rows_written_under_test_mode_come_from_two_blocks_before():
    core, ring = quiet_run(400)
    fill_tables(core)
    put_block(core, 60, x=(20, 10), y=(-5, 15))
    put_block(core, 100, x=(-30, 7), y=(9, 2))
    put_block(core, 140, x=(11, -40), y=(3, 3))
    plain = TedModel().run(core, ring).blocks[2].errors
    for line in core[141:144]:
        line.test_mode = 1
    mixed = TedModel().run(core, ring).blocks[2].errors
    assert mixed != plain

    # the same as a third block whose rows 0 to 2 are those of the first
    for row in range(3):
        core[140 + row].bin_data = core[60 + row].bin_data
        core[141 + row].test_mode = 0
    assert TedModel().run(core, ring).blocks[2].errors == mixed

    # test_mode while a block is read
    for line in core[147:150]:
        line.test_mode = 1
    with pytest.raises(ValueError):
        TedModel().run(core, ring)


# Committed vectors

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


def hex_lines(path):
    lines = path.read_text().splitlines()
    assert lines[0].startswith("// generated by model/gen_cases.py")
    return [int(line, 16) for line in lines[1:]]


def parse_core(word):
    return CoreCycle(
        test_mode=word >> 874 & 1, reset_n=word >> 873 & 1, bin_valid=word >> 872 & 1, bin_start=word >> 871 & 1,
        coef_valid=word >> 870 & 1, coef_group=word >> 864 & 0x3F,
        coef_data=word >> 768 & ((1 << 96) - 1), bin_data=word & ((1 << 768) - 1))


def committed_mismatches(run):
    """Files of a committed run whose lines differ from what the model gives now."""
    folder = CASES / run
    core = [parse_core(word) for word in hex_lines(folder / "core.hex")]
    ring = [RingCycle(word >> 9 & 1, word >> 8 & 1, word & 0xFF) for word in hex_lines(folder / "ring.hex")]
    lanes = int((folder / "core.hex").read_text().split("LANES ")[1].split(")")[0])
    result = TedModel(lanes).run(core, ring)
    expected = [int(expect_word(correction), 16) for correction in result.corrections]
    frames = [(2 if frame.mask == 0 else 0) << 40 | frame.header << 32 | frame.mask << 16 | frame.value
              for frame in result.frames]
    wrong = []
    if hex_lines(folder / "expect.hex") != expected:
        wrong.append("expect.hex")
    if hex_lines(folder / "ring_expect.hex") != frames:
        wrong.append("ring_expect.hex")
    if hex_lines(folder / "counts.hex") != [len(core), len(ring), len(expected), len(frames)]:
        wrong.append("counts.hex")
    return wrong


@pytest.mark.parametrize("run", sorted(RUNS))
def test_committed_vectors_match_the_model(run):
    assert committed_mismatches(run) == []


def test_committed_check_fails_on_a_model_without_the_forced_zero(monkeypatch):
    # the open loop's correction taken from the preset, as if the enable did not travel
    def without_forced_zero(integrator, error, qualified, enable, kp_shift, ki_shift, preset=0):
        if not enable:
            held = wrap(preset, 16) << 8
            return held, saturate(held >> 8, 16)
        return loop_filter(integrator, error, qualified, enable, kp_shift, ki_shift)
    monkeypatch.setattr(ted_model, "loop_filter", without_forced_zero)
    assert committed_mismatches("preset_open") == ["expect.hex"]


def test_committed_check_fails_on_a_model_without_the_sticky_open(monkeypatch):
    # a write of enable = 0 that a write of enable = 1 follows within one reload is lost
    episodes = TedModel.open_episodes

    def without_sticky_open(self):
        return [episode for episode in episodes(self)
                if episode.closed is None or episode.opened[1] <= episode.closed[0]]
    monkeypatch.setattr(TedModel, "open_episodes", without_sticky_open)
    assert committed_mismatches("preset_back_to_back") == ["expect.hex"]


def test_write_during_a_core_reset_arrives_by_the_reload():
    core, ring = quiet_run(1800, 240)
    for line in core[100:1000]:
        line.reset_n = 0
    frame(ring, 10, 0x80 | TOP_NODE << 4 | CTRL, 0x0001)
    fill_tables(core, 1003)
    for start in range(1040, 1700, 12):
        put_block(core, start)
    blocks = TedModel().run(core, ring).blocks

    # the reset value holds until the reload lands, some time after the release
    assert len(blocks[0].corrections) == 2
    assert 0 in blocks[0].corrections
    assert len(blocks[-1].corrections) == 1
    assert blocks[-1].corrections != {0}


# Integrator preset

def preset_run(cycles, ring_lines, writes, starts, x=(20, 10), y=(-5, 15)):
    """Tables written, the given top writes as (line, register, value), and a block at each start."""
    core, ring = quiet_run(cycles, ring_lines)
    fill_tables(core)
    for line, register, value in writes:
        frame(ring, line, 0x80 | TOP_NODE << 4 | register, value)
    for start in starts:
        put_block(core, start, x, y)
    return core, ring


def closed_outcome(block, integrator, kp_shift=2, ki_shift=4):
    (error,) = block.errors
    (qualified,) = block.qualified
    return loop_filter(integrator, error, qualified, 1, kp_shift, ki_shift)


def test_open_loop_sends_zero_and_integ_reads_the_preset():
    core, ring = preset_run(1400, 120, [(6, GAIN, 0x0402), (18, PRESET, 0x0400)], range(60, 660, 12))
    frame(ring, 100, TOP_NODE << 4 | INTEG, 0xA55A)
    result = TedModel().run(core, ring)
    assert all(block.qualified == {True} for block in result.blocks[-20:])
    assert {(correction.value, correction.checked) for correction in result.corrections} == {(0, True)}
    assert (result.frames[-1].value, result.frames[-1].mask) == (0x0400, 0xFFFF)


def test_close_starts_from_the_preset_of_its_reload():
    # the close lands while the input pauses, and the later PRESET write changes nothing
    writes = [(6, GAIN, 0x0402), (18, PRESET, 0x0400), (80, CTRL, 0x0001), (92, PRESET, 0x7000)]
    core, ring = preset_run(2000, 180, writes, [600] + list(range(1700, 1760, 12)))
    frame(ring, 140, TOP_NODE << 4 | INTEG, 0xA55A)
    result = TedModel().run(core, ring)
    first = result.blocks[1]
    integrator, correction = closed_outcome(first, 0x0400 << 8)
    assert (result.corrections[0].value, result.corrections[0].checked) == (0, True)
    assert (result.corrections[1].value, result.corrections[1].checked) == (correction, True)
    assert first.integrators == {integrator}
    assert (result.frames[-1].value, result.frames[-1].mask) == (0x0400, 0xFFFF)


def test_back_to_back_frames_open_and_close_the_loop():
    # PRESET, enable = 0 and enable = 1 in consecutive frames, with the loop closed before
    writes = [(6, GAIN, 0x0402), (9, CTRL, 0x0001), (70, PRESET, 0x0300), (73, CTRL, 0x0000), (76, CTRL, 0x0001)]
    core, ring = preset_run(1600, 140, writes, list(range(650, 710, 12)) + [1420])
    result = TedModel().run(core, ring)
    assert all(correction.checked and correction.alternative is None for correction in result.corrections)
    last = result.blocks[-1]
    assert result.corrections[-1].value == closed_outcome(last, 0x0300 << 8)[1]
    assert result.corrections[-1].value != closed_outcome(last, max(result.blocks[-2].integrators))[1]


def test_close_inside_a_block_window_gives_two_outcomes():
    writes = [(6, GAIN, 0x0402), (18, PRESET, 0x0400), (80, CTRL, 0x0001)]
    core, ring = preset_run(1200, 110, writes, [900])
    correction = TedModel().run(core, ring).corrections[0]
    block = TedModel().run(core, ring).blocks[0]
    assert correction.checked
    assert {correction.value, correction.alternative} == {0, closed_outcome(block, 0x0400 << 8)[1]}


def test_core_reset_restarts_from_the_master_preset():
    writes = [(6, GAIN, 0x0402), (9, PRESET, 0x0C00), (12, CTRL, 0x0001)]
    core, ring = preset_run(2400, 210, writes, [1500])
    for line in core[700:740]:
        line.reset_n = 0
    fill_tables(core, 760)
    result = TedModel().run(core, ring)
    block = result.blocks[0]
    assert block.tables[0][0] is not None
    assert result.corrections[0].checked
    assert result.corrections[0].value == closed_outcome(block, 0x0C00 << 8)[1]
