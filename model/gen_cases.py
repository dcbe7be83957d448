#!/usr/bin/env python3
# =============================================================================
# gen_cases.py           Generates the testbench cases in tests/cases
# =============================================================================

import argparse
import math
import os
import shutil
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dtsp_model as model
from dtsp_model import BINS, INVALID, Case

ROOT      = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIR = os.path.join(ROOT, "tests", "cases")
GENERATOR = "model/gen_cases.py"

# The derivative's cases stand in a folder of their own, since case.memh
# does not hold the bin count.
FOLDERS   = {16384: CASES_DIR, 8192: os.path.join(CASES_DIR, "dtsp8k")}


# =============================================================================
# Fiber and instrument
# =============================================================================

# Raman shift of silica (13.2 THz) expressed as h*dv/k, in kelvin.
RAMAN_THETA   = 633.5
BIN_KM        = 0.0012
LOSS_ST_DB    = 0.40
LOSS_AS_DB    = 0.45
GAIN_AS       = 3.0
SCALE         = 600.0
SEGMENT_BINS  = 128
BASE_KELVIN   = 293.0

DARK_AS       = 480
DARK_ST       = 470
BACKGROUND_AS = 1000
BACKGROUND_ST = 990

# Hot and cold zones as (first bin, last bin + 1, kelvin). The 8,192-bin
# derivative sees the first 9.8 km of the same fiber, with the zones in it.
FIBER_LENGTH  = 16384
ZONES = [
    (1800,  1950,  358.0),
    (4200,  4215,  395.0),
    (6000,  6400,  255.0),
    (9000,  9120,  400.0),
    (11500, 11900, 330.0),
    (13800, 13830, 250.0),
    (15200, 15600, 310.0),
]


def gamma_for(steps_per_kelvin):
    """GAMMA giving T in 1/steps_per_kelvin K with D in log2 units (16 fraction bits)."""
    return round(steps_per_kelvin * 65536 * RAMAN_THETA / math.log(2))


def atten_setting():
    """ATTEN that cancels the anti-Stokes excess loss, 24 fraction bits of log2 per bin."""
    per_bin = (LOSS_AS_DB - LOSS_ST_DB) * BIN_KM * math.log2(10) / 10
    return -round(per_bin * (1 << 24))


def offset_setting():
    """Offset that cancels log2 of the anti-Stokes gain, 12 fraction bits."""
    return round(math.log2(GAIN_AS) * 4096)


def fiber_temperature(bin_index):
    for first, end, kelvin in ZONES:
        if first <= bin_index < end:
            return kelvin
    return BASE_KELVIN + 4.0 * math.sin(2 * math.pi * bin_index / FIBER_LENGTH)


def raman_segments(bins, steps=(), scale=SCALE):
    """Piecewise-constant anti-Stokes and Stokes responses along the fiber.

    steps holds (bin, factor) pairs that scale h_as from that bin on."""
    edges = set(range(0, bins, SEGMENT_BINS))
    for first, end, _ in ZONES:
        edges.update((first, end))
    edges.update(bin_index for bin_index, _ in steps)
    edges = sorted(edge for edge in edges if edge < bins)

    segments = []
    for number, start in enumerate(edges):
        end = edges[number + 1] if number + 1 < len(edges) else bins
        middle = (start + end - 1) / 2
        kelvin = fiber_temperature(start)
        distance = middle * BIN_KM
        phonons = 1 / math.expm1(RAMAN_THETA / kelvin)
        stokes = scale * (phonons + 1) * 10 ** (-LOSS_ST_DB * distance / 10)
        anti_stokes = scale * GAIN_AS * phonons * 10 ** (-LOSS_AS_DB * distance / 10)
        for step_bin, factor in steps:
            if start >= step_bin:
                anti_stokes *= factor
        segment = (start, round(anti_stokes), round(stokes))
        if segments and segment[1:] == segments[-1][1:]:
            continue
        segments.append(segment)
    return segments


def fiber_case(bins, **settings):
    offset = offset_setting() & 0xFFFF
    fill = (offset << 16) | offset
    case = Case(bins=bins,
                length=64,
                dark_as=DARK_AS,
                dark_st=DARK_ST,
                atten=atten_setting() & 0xFFFF,
                gamma=gamma_for(16),
                background_as=BACKGROUND_AS,
                background_st=BACKGROUND_ST,
                noise_amp=8,
                fill_lo=fill,
                fill_hi=fill,
                segments=raman_segments(bins))
    for name, value in settings.items():
        setattr(case, name, value)
    return case


class Xorshift:
    def __init__(self, seed):
        self.state = seed

    def next(self):
        self.state ^= (self.state << 13) & 0xFFFFFFFF
        self.state ^= self.state >> 17
        self.state ^= (self.state << 5) & 0xFFFFFFFF
        return self.state

    def below(self, limit):
        return self.next() % limit


def lane_word(low_lane, high_lane):
    return ((high_lane & 0xFFFF) << 16) | (low_lane & 0xFFFF)


# =============================================================================
# Cases
# =============================================================================

def workload(bins):
    return fiber_case(bins, trig_delay=100, shot_groups=2, noise_seed=0x2545F491)


def reflectors(bins):
    """Single-bin reflectors on a response of zero, so only noise is left elsewhere."""
    offset = offset_setting()
    reflections = [(0, 300.0, 9000), (1, 280.0, 7000), (100, 340.0, 12000),
                   (bins - 64, 320.0, 5000)]
    segments = []
    for bin_index, kelvin, stokes in reflections:
        ratio = GAIN_AS * math.exp(-RAMAN_THETA / kelvin)
        if segments and segments[-1][0] == bin_index:
            segments.pop()
        segments.append((bin_index, round(stokes * ratio), stokes))
        if bin_index + 1 < bins:
            segments.append((bin_index + 1, 0, 0))
    return Case(bins=bins, length=64, trig_delay=16, shot_groups=1,
                dark_as=DARK_AS, dark_st=DARK_ST, atten=0, gamma=gamma_for(16),
                background_as=BACKGROUND_AS, background_st=BACKGROUND_ST,
                noise_amp=2, noise_seed=0x1F123BB5,
                fill_lo=lane_word(offset, offset), fill_hi=lane_word(offset, offset),
                segments=segments)


def offsets(bins):
    """Fill with a different value per lane, then 64 single words at spread addresses.

    The table's first and last words and those on each side of the boundary
    between the two macros are always among them."""
    base = offset_setting()
    case = fiber_case(bins, trig_delay=30, shot_groups=1, noise_seed=0x6A09E667,
                      fill_lo=lane_word(base - 90, base - 30),
                      fill_hi=lane_word(base + 30, base + 90))
    random = Xorshift(0x3C6EF372)
    words = model.offset_words(bins)
    boundary = words // 2
    addresses = {0, boundary - 1, boundary, words - 1}
    while len(addresses) < 64:
        addresses.add(random.below(words))

    # A few lanes take extreme offsets to check sign extension and the D <= 0 rule.
    extremes = {0: [-0x8000, 0x7FFF, -20000, base],
                boundary - 1: [base, -0x8000, base, 0x7FFF],
                boundary: [0x7FFF, base, -20000, base]}
    for word in sorted(addresses):
        lanes = extremes.get(word)
        if lanes is None:
            lanes = [base + random.below(2401) - 1200 for _ in range(4)]
        case.offset_words.append((word, lane_word(lanes[0], lanes[1]),
                                  lane_word(lanes[2], lanes[3])))
    return case


def limits(bins):
    """Far-end step, and bins placed exactly on the quotient and divisor limits."""
    case = fiber_case(bins, trig_delay=200, shot_groups=1, noise_seed=0x510E527F,
                      segments=raman_segments(bins, steps=[(bins - 24, 1.1)]))
    profile = model.run(case)

    # The six limit bins are spread over the profile, 2,000 bins apart at
    # 16,384 bins.
    spacing = 2000 * bins // BINS
    starts = [1 + spacing * (number + 1) for number in range(6)]

    # The divisor moves in steps of 16 with the offset, so pick bins whose
    # other terms already have the residue that the target needs.
    def find_bin(start, target):
        for bin_index in range(start, bins - case.length):
            result = profile.bins[bin_index]
            if result.ratio is None:
                continue
            rest = result.atten - result.ratio
            if (target - rest) % 16 == 0 and -0x8000 <= (target - rest) // 16 <= 0x7FFF:
                return bin_index, (target - rest) // 16
        raise RuntimeError(f"no bin for divisor {target}")

    # GAMMA is set to exactly 0xFFFF times a divisor that the first bin can reach.
    nominal = round(gamma_for(16) / model.QUOTIENT_MAX)
    first = next(z for z in range(starts[0], bins) if profile.bins[z].ratio is not None)
    rest = profile.bins[first].atten - profile.bins[first].ratio
    threshold = next(value for value in range(nominal - 8, nominal + 8)
                     if (value - rest) % 16 == 0)
    case.gamma = model.QUOTIENT_MAX * threshold

    targets = zip(starts, [threshold, threshold + 1, threshold - 1, 1, 0, -1])
    fill = offset_setting()
    for start, target in targets:
        bin_index, offset = find_bin(start, target)
        lanes = [fill] * 4
        lanes[bin_index & 3] = offset
        case.offset_words.append((bin_index >> 2, lane_word(lanes[0], lanes[1]),
                                  lane_word(lanes[2], lanes[3])))
    return case


def first_shot(bins):
    return fiber_case(bins, trig_delay=60, shot_groups=1, noise_seed=0x9B05688C)


# The derivative's fiber ends before its returns are as weak as at the end of
# 20 km, so its period case takes a third of the return. Its channel sums then
# reach the smallest leading bits that the 16,384-bin cases reach (2^13 for
# Stokes, 2^11 for anti-Stokes).
PERIOD_SCALE = {16384: SCALE, 8192: SCALE / 3}


def period(bins):
    """Largest TD and a period one cycle below its floor."""
    floor = model.period_floor(1023, 64, bins)
    return fiber_case(bins, trig_delay=1023, shot_period=floor - 1, shot_groups=1,
                      noise_seed=0x1F83D9AB,
                      segments=raman_segments(bins, scale=PERIOD_SCALE[bins]))


def settings_a(bins):
    return fiber_case(bins, trig_delay=40, shot_period=0, shot_groups=2, noise_seed=0x5BE0CD19)


# A period above the floor at TD 300, shorter for the derivative's shorter floor
SETTINGS_PERIOD = {16384: 20000, 8192: 10000}


def settings_b(bins):
    """Same fiber and offsets as settings_a, every other setting changed.

    The dark levels are set high so that the conditioned bins change sign
    along the fiber."""
    return fiber_case(bins, trig_delay=300, shot_period=SETTINGS_PERIOD[bins], shot_groups=1,
                      dark_as=1300, dark_st=3000, atten=(atten_setting() // 2) & 0xFFFF,
                      gamma=gamma_for(32), noise_seed=0xCBBB9D5D)


CASES = [
    ("workload",   workload,   "two groups on a {km} km fiber with hot and cold zones"),
    ("reflectors", reflectors, "single reflectors at bins 0, 1, 100 and {far}"),
    ("offsets",    offsets,    "per-lane fill and 64 single offset words"),
    ("limits",     limits,     "far-end step and divisor and quotient limits"),
    ("first_shot", first_shot, "one group for the first acquisition after reset"),
    ("period",     period,     "TD 1023 and a period one below the floor"),
    ("settings_a", settings_a, "first of two back-to-back profiles"),
    ("settings_b", settings_b, "second of two back-to-back profiles"),
]

FIBER_KM = {16384: "20", 8192: "9.8"}


# =============================================================================
# Checks
# =============================================================================

def check_profile(name, case, profile):
    """Cross-check the correlator and the case's own promises."""
    bins = case.bins
    traces = profile.traces
    for number, trace in enumerate(traces):
        fast = model.fast_correlate(trace, case.length, number & 1)
        direct = model.direct_correlate(trace, case.length, number & 1)
        if not np.array_equal(fast, direct):
            raise AssertionError(f"{name}: correlators differ in slice {number}")

    last_valid = model.last_exact_bin(case.length, bins)
    if len(profile.words) != model.host_words(bins):
        raise AssertionError(f"{name}: {len(profile.words)} host words at {bins} bins")
    for bin_index in range(last_valid + 1, bins):
        if profile.bins[bin_index].temperature != INVALID:
            raise AssertionError(f"{name}: bin {bin_index} beyond the far end is valid")

    if name == "reflectors":
        for bin_index in (0, 1, 100, last_valid):
            if profile.bins[bin_index].temperature == INVALID:
                raise AssertionError(f"{name}: reflector at bin {bin_index} is invalid")

    if name == "limits":
        if profile.bins[last_valid].temperature == INVALID:
            raise AssertionError(f"{name}: bin {last_valid} is invalid")
        far = {profile.bins[z].reason for z in range(last_valid + 1, bins)}
        if far != {"far end"}:
            raise AssertionError(f"{name}: far-end bins invalid for {far}")
        divisors = {result.divisor for result in profile.bins}
        threshold = case.gamma // model.QUOTIENT_MAX
        for target in (threshold, threshold + 1, threshold - 1, 1, 0, -1):
            if target not in divisors:
                raise AssertionError(f"{name}: no bin with D = {target}")


def figures(name, case, profile):
    temperatures = profile.temperatures
    valid = [t for t in temperatures if t != INVALID]
    words = sum(1 for word in profile.words if word & 0xFFFF != INVALID
                and word >> 16 != INVALID)
    steps = 32 if case.gamma == gamma_for(32) else 16
    reasons = {}
    for result in profile.bins:
        reasons[result.reason] = reasons.get(result.reason, 0) + 1
    span = (f"T {min(valid) / steps:.1f} K to {max(valid) / steps:.1f} K"
            if valid else "no valid T")
    return (f"{name:<11} groups {case.groups}  valid bins {len(valid):5d}  "
            f"valid words {words:4d}  {span}  segments {len(case.segments)}  "
            f"offset words {len(case.offset_words)}  "
            + "  ".join(f"{key} {value}" for key, value in sorted(reasons.items())))


# =============================================================================
# Files
# =============================================================================

def limit_bins(case, profile):
    """Bins of the limits case that sit on a chosen divisor."""
    threshold = case.gamma // model.QUOTIENT_MAX
    targets = (threshold, threshold + 1, threshold - 1, 1, 0, -1)
    found = []
    for word, _, _ in case.offset_words:
        for bin_index in range(4 * word, 4 * word + 4):
            result = profile.bins[bin_index]
            if result.divisor in targets:
                found.append(f"{bin_index} (D {result.divisor}, T {result.temperature:04x})")
    return "Limit bins: " + ", ".join(found) + "."


def write_case(folder, name, purpose, case, profile):
    os.makedirs(folder)
    words = model.case_words(case)
    header = [f"Generated by {GENERATOR} from the reference model; do not edit.",
              f"Case {name}: {purpose}."]
    if name == "limits":
        header.append(limit_bins(case, profile))
    if case.bins != BINS:
        header.append(f"Bins per profile: {case.bins}.")
    last = len(profile.words) - 1
    model.write_memh(os.path.join(folder, "case.memh"), words, header)
    model.write_memh(os.path.join(folder, "expected.memh"), profile.words,
                     [f"Generated by {GENERATOR}: host words 0 to {last} of case {name}."])


def reread(folder, bins):
    """Run the model again from the written file alone."""
    case = model.read_case(os.path.join(folder, "case.memh"), bins)
    expected = model.read_memh(os.path.join(folder, "expected.memh"))
    if model.run(case).words != expected:
        raise AssertionError(f"{folder}: case.memh does not reproduce expected.memh")


def main(arguments):
    parser = argparse.ArgumentParser(description="Write the testbench cases of tests/cases.")
    parser.add_argument("--bins", type=int, choices=sorted(FOLDERS), action="append",
                        help="bin count to write (default both)")
    options = parser.parse_args(arguments)
    started = time.time()
    written = 0
    for bins in options.bins or sorted(FOLDERS, reverse=True):
        for name, build, purpose in CASES:
            folder = os.path.join(FOLDERS[bins], name)
            if os.path.isdir(folder):
                shutil.rmtree(folder)
            case = build(bins)
            profile = model.run(case)
            check_profile(name, case, profile)
            text = purpose.format(km=FIBER_KM[bins], far=model.last_exact_bin(case.length, bins))
            write_case(folder, name, text, case, profile)
            reread(folder, bins)
            print(f"{bins:5d} " + figures(name, case, profile))
            written += 1
    print(f"{written} cases written in {time.time() - started:.1f} s")


if __name__ == "__main__":
    main(sys.argv[1:])
