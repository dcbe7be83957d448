# =============================================================================
# dtsp_model.py          Bit-exact reference model of Melfort-DTSP
# =============================================================================

import argparse
import sys
from dataclasses import dataclass, field
from decimal import Decimal, getcontext, ROUND_HALF_UP

import numpy as np

BINS          = 16384
OFFSET_SPAN   = 4096
INVALID       = 0xFFFF
QUOTIENT_MAX  = 0xFFFF
PIPELINE      = 32
SLICES        = 4
MAX_GROUPS    = 8192
SAMPLE_MAX    = 0x3FFF
BANK_BITS     = 32
LENGTHS       = (32, 64)

SHOT_A        = 0
SHOT_A_COMP   = 1
SHOT_B        = 2
SHOT_B_COMP   = 3

CHANNEL_AS    = 0
CHANNEL_ST    = 1


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def wrap_signed(values, bits):
    span = 1 << bits
    return ((values + (span >> 1)) % span) - (span >> 1)


def check_length(length):
    if length not in LENGTHS:
        raise ValueError(f"CODE_LENGTH {length} is not one of {LENGTHS}")
    return length.bit_length() - 1


# =============================================================================
# Bin count
# =============================================================================

# Bins of the fiber that the shot-period floor keeps clear: 20 km of the
# 16,384-bin design and 10 km of the 8,192-bin derivative, in bins of 1.2 m
# rounded up.
FIBER_BINS    = {16384: 16667, 8192: 8334}


def check_bins(bins):
    if bins not in FIBER_BINS:
        raise ValueError(f"bin count {bins} is not one of {sorted(FIBER_BINS)}")
    return bins


def host_words(bins=BINS):
    return check_bins(bins) // 2


def offset_words(bins=BINS):
    """Words of the offset table, four bins each, half in each macro."""
    return check_bins(bins) // 4


def last_exact_bin(length, bins=BINS):
    return check_bins(bins) - length


def host_last(word, bins=BINS):
    return word == host_words(bins) - 1


def config_value(length, bins=BINS):
    """CONFIG register: bin count, slices and CODE_LENGTH."""
    check_length(length)
    return (check_bins(bins) << 16) | (SLICES << 8) | length


# =============================================================================
# Fast Golay correlator
# =============================================================================

def stage_delays(length):
    stages = check_length(length)
    return [length >> stage for stage in range(1, stages + 1)]


def delayed(values, delay):
    out = np.zeros_like(values)
    out[delay:] = values[:len(values) - delay]
    return out


def golay_stages(signal, length, input_bits=None):
    """Run the add-subtract stages and return the outputs x_N and y_N."""
    x = np.asarray(signal, dtype=np.int64)
    y = x.copy()
    for stage, delay in enumerate(stage_delays(length), start=1):
        late = delayed(x, delay)
        x, y = late + y, late - y

        # Each stage may double the magnitude, so its output needs one more bit.
        if input_bits is not None:
            low = -(1 << (input_bits + stage - 1))
            high = -low - 1
            if min(x.min(), y.min()) < low or max(x.max(), y.max()) > high:
                raise OverflowError(f"stage {stage} exceeds {input_bits + stage} bits")
    return x, y


def decoder_input(trace, length):
    padded = np.zeros(len(trace) + length - 1, dtype=np.int64)
    padded[:len(trace)] = trace
    return padded


def fast_correlate(trace, length, code_sel):
    """Correlator output n = 0 .. len(trace)+L-2 of one slice."""
    x, y = golay_stages(decoder_input(trace, length), length, BANK_BITS)
    return y if code_sel else x


def direct_correlate(trace, length, code_sel):
    """Same outputs as fast_correlate, from the code by plain correlation."""
    code = code_signs(length)[code_sel]
    padded = np.zeros(len(trace) + 2 * (length - 1), dtype=np.int64)
    padded[length - 1:length - 1 + len(trace)] = trace
    return np.correlate(padded, code, mode="valid")


def aligned(outputs, length):
    """Drop the first L-1 outputs so that index z is bin z."""
    return outputs[length - 1:]


# =============================================================================
# Codes
# =============================================================================

def code_signs(length):
    """Codes A and B as +1/-1, index 0 sent first."""
    impulse = np.zeros(length, dtype=np.int64)
    impulse[0] = 1
    x, y = golay_stages(impulse, length)
    return x[::-1].copy(), y[::-1].copy()


def code_bits(length):
    code_a, code_b = code_signs(length)
    return (code_a > 0).astype(np.int64), (code_b > 0).astype(np.int64)


def code_string(bits):
    return "".join(str(int(bit)) for bit in bits)


def laser_bits(kind, length):
    """Laser bit u[k] of a shot of type kind (A, A', B, B')."""
    code_a, code_b = code_bits(length)
    bits = code_a if kind in (SHOT_A, SHOT_A_COMP) else code_b
    return 1 - bits if kind in (SHOT_A_COMP, SHOT_B_COMP) else bits


# =============================================================================
# Test case
# =============================================================================

@dataclass
class Case:
    length:        int = 64
    trig_delay:    int = 0
    shot_period:   int = 0
    shot_groups:   int = 1
    dark_as:       int = 0
    dark_st:       int = 0
    atten:         int = 0
    gamma:         int = 0
    background_as: int = 0
    background_st: int = 0
    noise_amp:     int = 0
    noise_seed:    int = 1
    fill_lo:       int = 0
    fill_hi:       int = 0
    offset_words:  list = field(default_factory=list)
    segments:      list = field(default_factory=list)
    bins:          int = BINS

    @property
    def groups(self):
        return effective_groups(self.shot_groups)

    @property
    def atten_signed(self):
        return to_signed(self.atten, 16)


# =============================================================================
# Shot schedule
# =============================================================================

@dataclass(frozen=True)
class Shot:
    index:      int
    kind:       int
    code:       int
    complement: bool
    first:      bool
    trigger:    int
    window:     int


def effective_groups(shot_groups):
    return min(max(shot_groups & 0x3FFF, 1), MAX_GROUPS)


def period_floor(trig_delay, length, bins=BINS):
    return (trig_delay & 0x3FF) + FIBER_BINS[check_bins(bins)] + length + PIPELINE


def effective_period(shot_period, trig_delay, length, bins=BINS):
    return max(shot_period & 0xFFFFF, period_floor(trig_delay, length, bins))


def floor_used(shot_period, trig_delay, length, bins=BINS):
    """STATUS.FLOOR_USED as set by a START that starts a measurement with these copies."""
    return (shot_period & 0xFFFFF) <= period_floor(trig_delay, length, bins)


def shot_schedule(case):
    """Shots in order, with trigger and first-bin cycles counted from the first trigger."""
    period = effective_period(case.shot_period, case.trig_delay, case.length, case.bins)
    delay = case.trig_delay & 0x3FF
    shots = []
    for index in range(4 * case.groups):
        kind = index % 4
        trigger = index * period
        shots.append(Shot(index=index,
                          kind=kind,
                          code=kind >> 1,
                          complement=bool(kind & 1),
                          first=index < 4 and not kind & 1,
                          trigger=trigger,
                          window=trigger + delay))
    return shots


# =============================================================================
# ADC stimulus
# =============================================================================

def responses(segments, bins=BINS):
    """Per-bin responses h_as and h_st from the segment list."""
    h_as = np.zeros(check_bins(bins), dtype=np.int64)
    h_st = np.zeros(bins, dtype=np.int64)
    starts = [segment[0] for segment in segments]
    if not segments or starts[0] != 0 or starts != sorted(starts):
        raise ValueError("segments must be sorted and start at bin 0")
    if starts[-1] >= bins:
        raise ValueError(f"segment at bin {starts[-1]} beyond the {bins} bins")
    for number, (start, value_as, value_st) in enumerate(segments):
        end = segments[number + 1][0] if number + 1 < len(segments) else bins
        h_as[start:end] = to_signed(value_as, 32)
        h_st[start:end] = to_signed(value_st, 32)
    return h_as, h_st


def received(response, bits, background):
    """v[b] = background + sum over k of u[k] * h[b - k]."""
    return background + np.convolve(response, bits)[:len(response)]


def xorshift_noise(seed, amp, count):
    """count noise values from the 32-bit xorshift (13, 17, 5)."""
    state = seed & 0xFFFFFFFF
    modulus = 2 * amp + 1
    values = [0] * count
    for number in range(count):
        state ^= (state << 13) & 0xFFFFFFFF
        state ^= state >> 17
        state ^= (state << 5) & 0xFFFFFFFF
        values[number] = state % modulus - amp
    return np.array(values, dtype=np.int64)


def sample_pair(level, noise):
    first = (level >> 1) + noise
    second = level - (level >> 1)
    if (first.min() < 0 or second.min() < 0
            or first.max() > SAMPLE_MAX or second.max() > SAMPLE_MAX):
        raise ValueError("ADC sample outside 0..16383")
    return (second << 14) | first


def adc_words(case):
    """ADC words per shot and bin: array [shot, bin, channel] of 28-bit words."""
    shots = shot_schedule(case)
    bins = case.bins
    h_as, h_st = responses(case.segments, bins)
    levels = {}
    for kind in range(4):
        bits = laser_bits(kind, case.length)
        levels[kind] = (received(h_as, bits, case.background_as),
                        received(h_st, bits, case.background_st))

    noise = xorshift_noise(case.noise_seed, case.noise_amp, len(shots) * bins * 2)
    noise = noise.reshape(len(shots), bins, 2)

    words = np.zeros((len(shots), bins, 2), dtype=np.int64)
    for shot in shots:
        for channel in (CHANNEL_AS, CHANNEL_ST):
            level = levels[shot.kind][channel]
            words[shot.index, :, channel] = sample_pair(level, noise[shot.index, :, channel])
    return words


# =============================================================================
# Conditioner
# =============================================================================

def condition(words, dark):
    """Bin value (s0 - DARK) + (s1 - DARK), signed 16 bits."""
    dark &= SAMPLE_MAX
    first = words & SAMPLE_MAX
    second = (words >> 14) & SAMPLE_MAX
    return (first - dark) + (second - dark)


# =============================================================================
# Accumulation
# =============================================================================

def bank_location(bin_index):
    """(bank, address, half) of a bin in a slice's four banks."""
    word = bin_index >> 1
    return word & 3, word >> 2, bin_index & 1


def accumulate(shots, bins, code_sel):
    """Stored trace of one slice after every shot of the acquisition."""
    trace = None
    for shot in shots:
        if shot.code != code_sel:
            continue
        values = bins[shot.index]
        if shot.first:
            trace = values.copy()
        elif shot.complement:
            trace = wrap_signed(trace - values, BANK_BITS)
        else:
            trace = wrap_signed(trace + values, BANK_BITS)
    return trace


def slice_traces(case):
    """Stored traces of u_slice_0 .. u_slice_3."""
    shots = shot_schedule(case)
    words = adc_words(case)
    bins = {CHANNEL_AS: condition(words[:, :, CHANNEL_AS], case.dark_as),
            CHANNEL_ST: condition(words[:, :, CHANNEL_ST], case.dark_st)}
    return [accumulate(shots, bins[number >> 1], number & 1) for number in range(4)]


# =============================================================================
# Decode
# =============================================================================

def channel_sums(traces, length, correlate=fast_correlate):
    """AS(z) and S(z) for every bin z of the traces."""
    outputs = [aligned(correlate(trace, length, number & 1), length)
               for number, trace in enumerate(traces)]
    return outputs[0] + outputs[1], outputs[2] + outputs[3]


# =============================================================================
# Solve
# =============================================================================

def log2_table():
    getcontext().prec = 40
    table = []
    for index in range(65):
        value = Decimal(65536) * (1 + Decimal(index) / 64).ln() / Decimal(2).ln()
        table.append(int(value.quantize(Decimal(1), rounding=ROUND_HALF_UP)))
    return table


LOG2_TABLE = log2_table()


def log2fix(value):
    """log2 of a positive integer of up to 39 bits, 16 fraction bits."""
    if value < 1 or value >> 39:
        raise ValueError(f"log2fix argument {value} outside 1 .. 2^39-1")
    exponent = value.bit_length() - 1
    mantissa = value << (38 - exponent)
    fraction = (mantissa >> 22) & 0xFFFF
    index = fraction >> 10
    rest = fraction & 0x3FF
    step = LOG2_TABLE[index + 1] - LOG2_TABLE[index]
    return (exponent << 16) + LOG2_TABLE[index] + ((step * rest) >> 10)


def offset_table(case):
    """Offset words after the fill and the single writes, 64 bits each."""
    fill = ((case.fill_hi & 0xFFFFFFFF) << 32) | (case.fill_lo & 0xFFFFFFFF)
    table = [fill] * offset_words(case.bins)
    for word, low, high in case.offset_words:
        word &= OFFSET_SPAN - 1
        if word >= len(table):
            raise ValueError(f"offset word {word} beyond the table of {len(table)} words")
        table[word] = ((high & 0xFFFFFFFF) << 32) | (low & 0xFFFFFFFF)
    return table


def offset_location(bin_index, bins=BINS):
    """(macro, address, lane) of a bin's offset."""
    macro_words = offset_words(bins) // 2
    word = bin_index >> 2
    return word // macro_words, word % macro_words, bin_index & 3


def bin_offsets(table):
    lanes = []
    for word in table:
        lanes.extend(to_signed(word >> (16 * lane), 16) for lane in range(4))
    return lanes


def atten_term(atten, bin_index):
    return (to_signed(atten, 16) * bin_index) >> 8


@dataclass
class BinResult:
    temperature: int
    ratio:       int = None
    atten:       int = None
    offset:      int = None
    divisor:     int = None
    reason:      str = "valid"


def solve_bin(bin_index, anti_stokes, stokes, offset, atten, gamma, length, bins=BINS):
    gamma &= 0xFFFFFFFF
    atten_value = atten_term(atten, bin_index)
    offset_value = offset << 4
    if anti_stokes <= 0 or stokes <= 0:
        return BinResult(INVALID, None, atten_value, offset_value, None, "signal")

    ratio = log2fix(anti_stokes) - log2fix(stokes)
    divisor = offset_value + atten_value - ratio
    result = BinResult(INVALID, ratio, atten_value, offset_value, divisor)
    if divisor <= 0:
        result.reason = "divisor"
    elif gamma >= QUOTIENT_MAX * divisor:
        result.reason = "overflow"
    elif bin_index > last_exact_bin(length, bins):
        result.reason = "far end"
    else:
        result.temperature = gamma // divisor
    return result


def solve(anti_stokes, stokes, offsets, atten, gamma, length, bins=BINS):
    return [solve_bin(z, int(anti_stokes[z]), int(stokes[z]), offsets[z], atten, gamma, length,
                      bins)
            for z in range(bins)]


# =============================================================================
# Host packing
# =============================================================================

def pack(temperatures):
    return [(temperatures[2 * word + 1] << 16) | temperatures[2 * word]
            for word in range(len(temperatures) // 2)]


# =============================================================================
# Whole chain
# =============================================================================

@dataclass
class Profile:
    traces:       list
    anti_stokes:  np.ndarray
    stokes:       np.ndarray
    bins:         list
    words:        list

    @property
    def temperatures(self):
        return [result.temperature for result in self.bins]


def run(case, correlate=fast_correlate):
    check_length(case.length)
    check_bins(case.bins)
    traces = slice_traces(case)
    anti_stokes, stokes = channel_sums(traces, case.length, correlate)
    offsets = bin_offsets(offset_table(case))
    bins = solve(anti_stokes, stokes, offsets, case.atten, case.gamma, case.length, case.bins)
    words = pack([result.temperature for result in bins])
    return Profile(traces, anti_stokes, stokes, bins, words)


# =============================================================================
# Case files
# =============================================================================

MAGIC = 0x44540001


def case_words(case):
    words = [MAGIC, case.length, case.trig_delay, case.shot_period, case.shot_groups,
             case.dark_as, case.dark_st, case.atten & 0xFFFF, case.gamma,
             case.background_as, case.background_st, case.noise_amp, case.noise_seed,
             case.fill_lo, case.fill_hi, len(case.offset_words)]
    for triple in case.offset_words:
        words.extend(triple)
    words.append(len(case.segments))
    for triple in case.segments:
        words.extend(triple)
    return [word & 0xFFFFFFFF for word in words]


def parse_case(words, bins=BINS):
    """A case of the given bin count, which the file does not hold."""
    if words[0] != MAGIC:
        raise ValueError(f"bad magic {words[0]:08x}")
    case = Case(length=words[1], trig_delay=words[2], shot_period=words[3],
                shot_groups=words[4], dark_as=words[5], dark_st=words[6],
                atten=words[7] & 0xFFFF, gamma=words[8], background_as=words[9],
                background_st=words[10], noise_amp=words[11], noise_seed=words[12],
                fill_lo=words[13], fill_hi=words[14], bins=check_bins(bins))
    position = 16
    for _ in range(words[15]):
        case.offset_words.append(tuple(words[position:position + 3]))
        position += 3
    count = words[position]
    position += 1
    for _ in range(count):
        case.segments.append(tuple(words[position:position + 3]))
        position += 3
    if position != len(words):
        raise ValueError(f"{len(words) - position} words after the last segment")
    return case


def read_memh(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//", 1)[0].split()
            words.extend(int(token, 16) for token in text)
    return words


def write_memh(path, words, comments):
    with open(path, "w") as handle:
        for comment in comments:
            handle.write(f"// {comment}\n")
        for word in words:
            handle.write(f"{word & 0xFFFFFFFF:08x}\n")


def read_case(path, bins=BINS):
    return parse_case(read_memh(path), bins)


# =============================================================================
# Command line
# =============================================================================

def main(arguments):
    """Recompute a case and compare it with its expected words."""
    parser = argparse.ArgumentParser(prog="dtsp_model.py",
                                     description="Recompute a test case of the testbench.")
    parser.add_argument("--bins", type=int, default=BINS, choices=sorted(FIBER_BINS),
                        help="bins per profile (default %(default)s)")
    parser.add_argument("folder", help="case folder, e.g. tests/cases/workload")
    options = parser.parse_args(arguments)
    folder = options.folder.rstrip("/")
    profile = run(read_case(f"{folder}/case.memh", options.bins))
    expected = read_memh(f"{folder}/expected.memh")
    if len(expected) != host_words(options.bins):
        print(f"{folder}: expected.memh holds {len(expected)} words, "
              f"{host_words(options.bins)} at {options.bins} bins")
        return 1
    mismatches = [word for word in range(len(expected)) if expected[word] != profile.words[word]]
    valid = sum(result.temperature != INVALID for result in profile.bins)
    print(f"{folder}: {valid} valid bins, {len(mismatches)} words differ from expected.memh")
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
