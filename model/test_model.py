# =============================================================================
# test_model.py          Self-tests of the reference model
# =============================================================================

import math
import random

import numpy as np
import pytest

import dtsp_model as model
from dtsp_model import BINS, INVALID, Case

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


def test_far_end_impulse_with_groups():
    case = Case(length=64, shot_groups=3, noise_amp=0,
                segments=[(0, 0, 0), (BINS - 64, 5, 7), (BINS - 63, 0, 0)])
    profile = model.run(case)
    assert profile.anti_stokes[BINS - 64] == 3 * 2 * 64 * 5
    assert np.count_nonzero(profile.anti_stokes) == 1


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


# =============================================================================
# Shot schedule
# =============================================================================

def test_period_clamp():
    assert model.effective_period(0, 0, 64) == 16763
    assert model.effective_period(17785, 1023, 64) == 17786
    assert model.effective_period(17787, 1023, 64) == 17787
    assert model.effective_period(0, 0, 32) == 16731
    assert model.effective_period(0x100000, 0, 64) == 16763


@pytest.mark.parametrize("trig_delay, floor_value", [(0, 16763), (1023, 17786)])
def test_floor_used_boundaries(trig_delay, floor_value):
    assert model.period_floor(trig_delay, 64) == floor_value
    for shot_period in (0, 1, floor_value - 1, floor_value):
        assert model.floor_used(shot_period, trig_delay, 64)
        assert model.effective_period(shot_period, trig_delay, 64) == floor_value
    for shot_period in (floor_value + 1, 0xFFFFF):
        assert not model.floor_used(shot_period, trig_delay, 64)
        assert model.effective_period(shot_period, trig_delay, 64) == shot_period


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
              bin_index=0, length=64):
    return model.solve_bin(bin_index, anti_stokes, stokes, offset, atten, gamma, length)


def test_valid_bin():
    result = solve_one(anti_stokes=1 << 21, offset=0x2000, gamma=123456789)
    assert result.ratio == 1 << 16
    assert result.divisor == (0x2000 << 4) - (1 << 16)
    assert result.temperature == 123456789 // result.divisor


@pytest.mark.parametrize("arguments, reason", [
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


def test_offset_lanes():
    case = Case(fill_lo=0x00020001, fill_hi=0x00040003,
                offset_words=[(4095, 0xFFFF8000, 0x7FFF0005)])
    offsets = model.bin_offsets(model.offset_table(case))
    assert offsets[:4] == [1, 2, 3, 4]
    assert offsets[-4:] == [-32768, -1, 5, 32767]


# =============================================================================
# Packing and case files
# =============================================================================

def test_packing_order_and_last_word():
    words = model.pack(list(range(BINS)))
    assert len(words) == 8192
    assert words[0] == 0x00010000
    assert words[1] == 0x00030002
    assert words[8191] == (16383 << 16) | 16382


def test_case_file_round_trip(tmp_path):
    case = Case(trig_delay=5, shot_period=17000, shot_groups=2, atten=0xFEB2,
                gamma=0x12345678, noise_amp=4, noise_seed=9, fill_lo=1, fill_hi=2,
                offset_words=[(0, 3, 4), (4095, 5, 6)],
                segments=[(0, 1, 2), (100, 0xFFFFFFFF, 3)])
    path = tmp_path / "case.memh"
    model.write_memh(path, model.case_words(case), ["test case"])
    again = model.read_case(path)
    assert model.case_words(again) == model.case_words(case)
    assert again.atten_signed == -334
    assert model.responses(again.segments)[0][100] == -1
