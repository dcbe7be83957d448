# =============================================================================
# test_model.py          Self-tests of the reference model
# =============================================================================

import math
import os
import random
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dtsp_model as model
import gen_cases
from dtsp_model import BINS, INVALID, Case

DERIVATIVE = 8192
SIZES      = (BINS, DERIVATIVE)

CODE_A_64 = "1110110111100010111011010001110111101101111000100001001011100010"
CODE_B_64 = "1011100010110111101110000100100010111000101101110100011110110111"


# =============================================================================
# Codes and correlator
# =============================================================================

def test_codes_match_specification():
    code_a, code_b = model.code_bits(64)
    assert model.code_string(code_a) == CODE_A_64
    assert model.code_string(code_b) == CODE_B_64


@pytest.mark.parametrize("length", model.LENGTHS)
def test_codes_are_complementary(length):
    code_a, code_b = model.code_signs(length)
    total = np.correlate(code_a, code_a, "full") + np.correlate(code_b, code_b, "full")
    expected = np.zeros(2 * length - 1, dtype=np.int64)
    expected[length - 1] = 2 * length
    assert np.array_equal(total, expected)


@pytest.mark.parametrize("length", model.LENGTHS)
def test_fast_correlator_equals_direct(length):
    generator = np.random.default_rng(length)
    trace = generator.integers(-(1 << 31), 1 << 31, size=3000, dtype=np.int64)
    trace[:4] = [-(1 << 31), -(1 << 31), (1 << 31) - 1, (1 << 31) - 1]
    for code_sel in (0, 1):
        fast = model.fast_correlate(trace, length, code_sel)
        direct = model.direct_correlate(trace, length, code_sel)
        assert len(fast) == len(trace) + length - 1
        assert np.array_equal(fast, direct)


def test_correlator_width_check():
    with pytest.raises(OverflowError):
        model.fast_correlate(np.full(200, 1 << 33, dtype=np.int64), 64, 0)


@pytest.mark.parametrize("length", model.LENGTHS)
@pytest.mark.parametrize("position", [0, 1, 100])
def test_impulse_decodes_to_2l(length, position):
    case = Case(length=length, shot_groups=1, background_as=200, background_st=300,
                noise_amp=0,
                segments=[(0, 0, 0), (position, 1, 3), (position + 1, 0, 0)])
    profile = model.run(case)
    expected = np.zeros(BINS, dtype=np.int64)
    expected[position] = 2 * length
    assert np.array_equal(profile.anti_stokes, expected)
    assert np.array_equal(profile.stokes, 3 * expected)


@pytest.mark.parametrize("bins", SIZES)
def test_far_end_impulse_with_groups(bins):
    case = Case(bins=bins, length=64, shot_groups=3, noise_amp=0,
                segments=[(0, 0, 0), (bins - 64, 5, 7), (bins - 63, 0, 0)])
    profile = model.run(case)
    assert len(profile.anti_stokes) == bins
    assert profile.anti_stokes[bins - 64] == 3 * 2 * 64 * 5
    assert np.count_nonzero(profile.anti_stokes) == 1


@pytest.mark.parametrize("length", model.LENGTHS)
@pytest.mark.parametrize("position", [0, 1, 100, DERIVATIVE - 64])
def test_impulse_decodes_at_8192_bins(length, position):
    case = Case(bins=DERIVATIVE, length=length, shot_groups=1, background_as=200,
                background_st=300, noise_amp=0,
                segments=[(0, 0, 0), (position, 1, 3), (position + 1, 0, 0)])
    profile = model.run(case)
    expected = np.zeros(DERIVATIVE, dtype=np.int64)
    expected[position] = 2 * length
    assert np.array_equal(profile.anti_stokes, expected)
    assert np.array_equal(profile.stokes, 3 * expected)
    assert len(profile.words) == 4096


def test_segments_beyond_the_bins():
    with pytest.raises(ValueError):
        model.responses([(0, 1, 1), (DERIVATIVE, 2, 2)], DERIVATIVE)
    assert len(model.responses([(0, 1, 1), (DERIVATIVE, 2, 2)])[0]) == BINS


def test_bin_count_check():
    for bins in (4096, 8191, 16383, 32768):
        with pytest.raises(ValueError):
            model.check_bins(bins)
        with pytest.raises(ValueError):
            model.run(Case(bins=bins, segments=[(0, 0, 0)]))


# =============================================================================
# Stimulus, conditioner and accumulation
# =============================================================================

def test_xorshift_sequence():
    assert model.xorshift_noise(1, 0x7FFFFFFF, 1)[0] == 270369 - 0x7FFFFFFF
    values = model.xorshift_noise(0x2545F491, 3, 5000)
    assert values.min() == -3 and values.max() == 3


def test_sample_pair_and_conditioner():
    level = np.array([0, 1, 5, 32766], dtype=np.int64)
    noise = np.array([0, 0, 2, 0], dtype=np.int64)
    words = model.sample_pair(level, noise)
    assert list(words & 0x3FFF) == [0, 0, 4, 16383]
    assert list(words >> 14) == [0, 1, 3, 16383]
    assert list(model.condition(words, 10)) == [-20, -19, -13, 32746]
    with pytest.raises(ValueError):
        model.sample_pair(np.array([32768]), np.array([0]))
    with pytest.raises(ValueError):
        model.sample_pair(np.array([0]), np.array([-1]))


def test_first_shot_writes_and_complement_subtracts():
    case = Case(shot_groups=2)
    shots = model.shot_schedule(case)
    assert [shot.first for shot in shots] == [True, False, True, False] + [False] * 4
    bins = np.array([[10 * (index + 1)] for index in range(8)], dtype=np.int64)
    assert model.accumulate(shots, bins, 0)[0] == 10 - 20 + 50 - 60
    assert model.accumulate(shots, bins, 1)[0] == 30 - 40 + 70 - 80


def test_bank_and_offset_locations():
    assert model.bank_location(0) == (0, 0, 0)
    assert model.bank_location(5) == (2, 0, 1)
    assert model.bank_location(16383) == (3, 2047, 1)
    assert model.offset_location(8191) == (0, 2047, 3)
    assert model.offset_location(8192) == (1, 0, 0)
    assert model.offset_location(16383) == (1, 2047, 3)


def test_locations_at_8192_bins():
    assert model.bank_location(8191) == (3, 1023, 1)
    assert model.bank_location(8190) == (3, 1023, 0)
    assert model.offset_words(DERIVATIVE) == 2048
    assert model.offset_location(0, DERIVATIVE) == (0, 0, 0)
    assert model.offset_location(4095, DERIVATIVE) == (0, 1023, 3)
    assert model.offset_location(4096, DERIVATIVE) == (1, 0, 0)
    assert model.offset_location(8191, DERIVATIVE) == (1, 1023, 3)


# =============================================================================
# Shot schedule
# =============================================================================

def test_period_clamp():
    assert model.effective_period(0, 0, 64) == 16763
    assert model.effective_period(17785, 1023, 64) == 17786
    assert model.effective_period(17787, 1023, 64) == 17787
    assert model.effective_period(0, 0, 32) == 16731
    assert model.effective_period(0x100000, 0, 64) == 16763


def test_period_clamp_at_8192_bins():
    assert model.period_floor(0, 64, DERIVATIVE) == 8430
    assert model.effective_period(0, 0, 64, DERIVATIVE) == 8430
    assert model.effective_period(9452, 1023, 64, DERIVATIVE) == 9453
    assert model.effective_period(9454, 1023, 64, DERIVATIVE) == 9454
    assert model.effective_period(0, 0, 32, DERIVATIVE) == 8398
    assert model.effective_period(0x100000, 0, 64, DERIVATIVE) == 8430

    # The least gap between two shots' bins, which the slice testbench keeps
    for bins, gap in ((BINS, 379), (DERIVATIVE, 238)):
        assert model.period_floor(0, 64, bins) - bins == gap


@pytest.mark.parametrize("bins, trig_delay, floor_value", [
    (BINS, 0, 16763), (BINS, 1023, 17786), (DERIVATIVE, 0, 8430), (DERIVATIVE, 1023, 9453)])
def test_floor_used_boundaries(bins, trig_delay, floor_value):
    assert model.period_floor(trig_delay, 64, bins) == floor_value
    for shot_period in (0, 1, floor_value - 1, floor_value):
        assert model.floor_used(shot_period, trig_delay, 64, bins)
        assert model.effective_period(shot_period, trig_delay, 64, bins) == floor_value
    for shot_period in (floor_value + 1, 0xFFFFF):
        assert not model.floor_used(shot_period, trig_delay, 64, bins)
        assert model.effective_period(shot_period, trig_delay, 64, bins) == shot_period


def test_floor_used_fields():
    assert model.floor_used(0xFFF00000, 1023, 64)
    assert model.floor_used(0x100000 | 16763, 0, 64)
    assert not model.floor_used(0x100000 | 16764, 0, 64)
    assert model.floor_used(17786, 0x7FF, 64)
    assert not model.floor_used(16764, 0x400, 64)
    assert model.floor_used(16731, 0, 32)
    assert not model.floor_used(16732, 0, 32)


def test_schedule_order_and_groups():
    case = Case(trig_delay=7, shot_period=20000, shot_groups=2)
    shots = model.shot_schedule(case)
    assert [shot.kind for shot in shots] == [0, 1, 2, 3, 0, 1, 2, 3]
    assert [shot.trigger for shot in shots] == [20000 * index for index in range(8)]
    assert shots[3].window == 60007
    assert model.effective_groups(0) == 1
    assert model.effective_groups(0x4000) == 1
    assert model.effective_groups(9000) == 8192


def test_schedule_at_8192_bins():
    case = Case(bins=DERIVATIVE, trig_delay=7, shot_period=9000, shot_groups=1)
    assert [shot.trigger for shot in model.shot_schedule(case)] == [0, 9000, 18000, 27000]
    case.shot_period = 8000
    assert [shot.trigger for shot in model.shot_schedule(case)] == [0, 8437, 16874, 25311]


# =============================================================================
# Solve
# =============================================================================

def test_log2fix_exact_at_powers_of_two():
    for exponent in range(39):
        assert model.log2fix(1 << exponent) == exponent << 16


def test_log2fix_error_bound():
    # Interpolation (2.9), mantissa truncation (1.5), floor (1) and table
    # rounding (0.5) give at most 6 LSB below and 0.5 LSB above log2.
    generator = random.Random(11)
    values = list(range(1, 5000)) + [generator.randrange(1, 1 << 39) for _ in range(50000)]
    for value in values:
        error = model.log2fix(value) - 65536 * math.log2(value)
        assert -6 <= error <= 0.5, value


def test_log2_table():
    assert len(model.LOG2_TABLE) == 65
    assert model.LOG2_TABLE[0] == 0 and model.LOG2_TABLE[64] == 65536
    for index, entry in enumerate(model.LOG2_TABLE):
        assert entry == math.floor(65536 * math.log2(1 + index / 64) + 0.5)


def test_atten_term_floors():
    assert model.atten_term(256, 3) == 3
    assert model.atten_term(0xFFFF, 1) == -1
    assert model.atten_term(0xFFFF, 256) == -1
    assert model.atten_term(0xFFFF, 257) == -2
    assert model.atten_term(0x8000, 16383) == (-32768 * 16383) >> 8


def solve_one(anti_stokes=1 << 20, stokes=1 << 20, offset=1, atten=0, gamma=1000,
              bin_index=0, length=64, bins=BINS):
    return model.solve_bin(bin_index, anti_stokes, stokes, offset, atten, gamma, length, bins)


def test_valid_bin():
    result = solve_one(anti_stokes=1 << 21, offset=0x2000, gamma=123456789)
    assert result.ratio == 1 << 16
    assert result.divisor == (0x2000 << 4) - (1 << 16)
    assert result.temperature == 123456789 // result.divisor


@pytest.mark.parametrize("arguments, reason", [
    (dict(bin_index=DERIVATIVE - 63, bins=DERIVATIVE), "far end"),
    (dict(bin_index=DERIVATIVE - 31, length=32, bins=DERIVATIVE), "far end"),
    (dict(bin_index=DERIVATIVE - 1, bins=DERIVATIVE), "far end"),
    (dict(anti_stokes=0), "signal"),
    (dict(anti_stokes=-1), "signal"),
    (dict(stokes=0), "signal"),
    (dict(stokes=-5), "signal"),
    (dict(offset=0), "divisor"),
    (dict(offset=0, atten=0xFFFF, bin_index=1), "divisor"),
    (dict(offset=-1), "divisor"),
    (dict(offset=1, gamma=0xFFFF * 16), "overflow"),
    (dict(offset=1, gamma=0xFFFFFFFF), "overflow"),
    (dict(bin_index=BINS - 63), "far end"),
    (dict(bin_index=BINS - 31, length=32), "far end"),
])
def test_invalid_rules(arguments, reason):
    result = solve_one(**arguments)
    assert result.temperature == INVALID
    assert result.reason == reason


def test_divisor_of_one():
    assert solve_one(anti_stokes=2, stokes=2, offset=0, atten=256, bin_index=1,
                     gamma=0xFFFE).temperature == 0xFFFE
    assert solve_one(anti_stokes=2, stokes=2, offset=0, atten=256, bin_index=1,
                     gamma=0xFFFF).temperature == INVALID


def test_quotient_limit_and_last_bin():
    assert solve_one(gamma=0xFFFF * 16 - 1).temperature == 0xFFFE
    assert solve_one(bin_index=BINS - 64).temperature == 1000 // 16
    assert solve_one(bin_index=BINS - 32, length=32).temperature == 1000 // 16
    assert solve_one(bin_index=DERIVATIVE - 64, bins=DERIVATIVE).temperature == 1000 // 16
    assert solve_one(bin_index=DERIVATIVE - 32, length=32,
                     bins=DERIVATIVE).temperature == 1000 // 16
    assert model.last_exact_bin(64, DERIVATIVE) == 8128
    assert model.last_exact_bin(32, DERIVATIVE) == 8160


def test_offset_lanes():
    case = Case(fill_lo=0x00020001, fill_hi=0x00040003,
                offset_words=[(4095, 0xFFFF8000, 0x7FFF0005)])
    offsets = model.bin_offsets(model.offset_table(case))
    assert offsets[:4] == [1, 2, 3, 4]
    assert offsets[-4:] == [-32768, -1, 5, 32767]


def test_offset_table_at_8192_bins():
    case = Case(bins=DERIVATIVE, fill_lo=0x00020001, fill_hi=0x00040003,
                offset_words=[(2047, 0xFFFF8000, 0x7FFF0005)])
    offsets = model.bin_offsets(model.offset_table(case))
    assert len(offsets) == DERIVATIVE
    assert offsets[:4] == [1, 2, 3, 4]
    assert offsets[-4:] == [-32768, -1, 5, 32767]

    # A case never aims a word beyond the table, where the design stores nothing.
    for word in (2048, 4095):
        case.offset_words = [(word, 0, 0)]
        with pytest.raises(ValueError):
            model.offset_table(case)


@pytest.mark.parametrize("length, bins, value", [
    (64, BINS, 0x40000440), (32, BINS, 0x40000420),
    (64, DERIVATIVE, 0x20000440), (32, DERIVATIVE, 0x20000420)])
def test_config_value(length, bins, value):
    assert model.config_value(length, bins) == value


# =============================================================================
# Packing and case files
# =============================================================================

def test_packing_order_and_last_word():
    words = model.pack(list(range(BINS)))
    assert len(words) == 8192
    assert words[0] == 0x00010000
    assert words[1] == 0x00030002
    assert words[8191] == (16383 << 16) | 16382
    assert model.host_last(8191) and not model.host_last(4095)


def test_packing_at_8192_bins():
    words = model.pack(list(range(DERIVATIVE)))
    assert len(words) == model.host_words(DERIVATIVE) == 4096
    assert words[4095] == (8191 << 16) | 8190
    assert model.host_last(4095, DERIVATIVE)
    assert not model.host_last(4094, DERIVATIVE) and not model.host_last(8191, DERIVATIVE)


@pytest.mark.parametrize("bins", SIZES)
def test_case_file_round_trip(tmp_path, bins):
    case = Case(trig_delay=5, shot_period=17000, shot_groups=2, atten=0xFEB2,
                gamma=0x12345678, noise_amp=4, noise_seed=9, fill_lo=1, fill_hi=2,
                offset_words=[(0, 3, 4), (4095, 5, 6)],
                segments=[(0, 1, 2), (100, 0xFFFFFFFF, 3)], bins=bins)
    path = tmp_path / "case.memh"
    model.write_memh(path, model.case_words(case), ["test case"])
    again = model.read_case(path, bins)
    assert again.bins == bins
    assert model.case_words(again) == model.case_words(case)
    assert again.atten_signed == -334
    assert model.responses(again.segments)[0][100] == -1


# =============================================================================
# Headroom run
# =============================================================================

# The probe bench adds plus or minus M times each slice's code at these bins
# after the first shot of the code, as (bin, anti-Stokes sign, Stokes sign).
PEAK_SIZE = (1 << 31) - (1 << 15) + (1 << 13)


# The middle four are 100 bins apart or more, so no two peaks overlap.
MIDDLE_PEAKS = {BINS: (8000, 12000, 12100, 14000), DERIVATIVE: (4000, 6000, 6100, 7000)}


def peaks(bins):
    middle = MIDDLE_PEAKS[bins]
    return [(4, 1, 1), (middle[0], -1, -1), (middle[1], 1, -1), (middle[2], -1, 1),
            (middle[3], 1, 0), (bins - 64, 1, 1)]


@pytest.mark.parametrize("bins, first_peak, last_peak", [
    (BINS, 0x240A, 0x2D55), (DERIVATIVE, 0x240A, 0x2823)])
def test_headroom_peaks(bins, first_peak, last_peak):
    case = gen_cases.first_shot(bins)
    profile = model.run(case)
    codes = model.code_signs(case.length)
    traces = [trace.copy() for trace in profile.traces]
    for number, trace in enumerate(traces):
        for first, sign_as, sign_st in peaks(bins):
            sign = sign_as if number < 2 else sign_st
            trace[first:first + case.length] += sign * PEAK_SIZE * codes[number & 1]
        assert trace.min() >= -(1 << 31) and trace.max() < 1 << 31

    anti_stokes, stokes = model.channel_sums(traces, case.length)
    offsets = model.bin_offsets(model.offset_table(case))
    results = model.solve(anti_stokes, stokes, offsets, case.atten, case.gamma, case.length, bins)
    words = model.pack([result.temperature for result in results])

    peak_bins = {first for first, _, _ in peaks(bins)}
    changed = {word for word in range(len(words)) if words[word] != profile.words[word]}
    assert changed <= {first // 2 for first in peak_bins}
    for z in range(bins):
        if z not in peak_bins:
            assert results[z].temperature == profile.bins[z].temperature
    temperatures = {first: results[first].temperature for first in peak_bins}
    assert temperatures[4] == first_peak
    assert temperatures[bins - 64] == last_peak
    assert all(temperatures[first] == INVALID for first, _, _ in peaks(bins)[1:5])
    assert results[4].ratio == 0 and results[bins - 64].ratio == 0


# =============================================================================
# Cases
# =============================================================================

def leading_bits(bins):
    """Leading-one positions of AS and S over the exact bins of every case."""
    found = (set(), set())
    for _, build, _ in gen_cases.CASES:
        case = build(bins)
        profile = model.run(case)
        for z in range(model.last_exact_bin(case.length, bins) + 1):
            for channel, value in enumerate((int(profile.anti_stokes[z]), int(profile.stokes[z]))):
                if value > 0:
                    found[channel].add(value.bit_length() - 1)
    return found


def test_cases_reach_the_same_leading_bits():
    # The fiber sums of the derivative's cases must span the leading bits of
    # log2fix that the 16,384-bin cases span.
    full = leading_bits(BINS)
    derivative = leading_bits(DERIVATIVE)
    for channel in range(2):
        fiber = {bit for bit in full[channel] if 11 <= bit <= 17}
        assert fiber <= derivative[channel], (channel, sorted(fiber - derivative[channel]))
