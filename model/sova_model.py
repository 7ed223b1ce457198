# ----------------------------------------------------------------------
# sova_model.py
# Bit-exact reference model of the equalizer
# ----------------------------------------------------------------------

import math
import os
import re
import sys
from types import SimpleNamespace

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PACKAGE_PATH = os.path.join(ROOT, "rtl", "sova_pkg.sv")
TABLES_PATH = os.path.join(ROOT, "rtl", "sova_tables_pkg.sv")

# ----------------------------------------------------------------------
# Fixed sizes
# ----------------------------------------------------------------------

SAMPLES_PER_SYMBOL = 16
DECIMATION = 8
GUARD_SYMBOLS = 5
MIN_SYMBOLS = 32
MAX_SYMBOLS = 504
DEFAULT_LIMIT = 256
CIC_BITS = 28
STATE_COUNT = 8
RELIABILITY_MAX = 63
METRIC_OFFSET = 512
BRANCH_MAX = 127
SCORE_LIMIT = 1 << 17
HEADER_SCORE_SHIFT = 4
HYPOTHESIS_COUNT = 8
NOMINAL_AMPLITUDE = 8192

# Soft bit k of a burst decides transmitted bit k. The burst generator
# places the Laurent main pulse of symbol k - 1 at the centre of matched
# filter output k, so the differential product of step k carries bit k - 1
# and branch index j holds bits k - 3 .. k.
PULSE_LEAD_SYMBOLS = 1


# ----------------------------------------------------------------------
# Package readers
# ----------------------------------------------------------------------

def read_depth(path=PACKAGE_PATH):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"RELIABILITY_DEPTH\s*=\s*(\d+)", text)
    if match is None:
        raise ValueError("RELIABILITY_DEPTH not found in " + path)
    return int(match.group(1))


def _parse_literal(token):
    token = token.strip()
    negative = token.startswith("-")
    if negative:
        token = token[1:].strip()
    match = re.fullmatch(r"(\d+)'s?([dhb])([0-9a-fA-F_]+)", token)
    if match is None:
        value = int(token)
    else:
        base = {"d": 10, "h": 16, "b": 2}[match.group(2)]
        value = int(match.group(3).replace("_", ""), base)
    return -value if negative else value


class Tables:
    def __init__(self, mf_tap, sine_quarter, bm_ref_re, bm_ref_im,
                 mf_shift=11, diff_shift=12):
        self.mf_tap = [int(v) for v in mf_tap]
        self.sine_quarter = [int(v) for v in sine_quarter]
        self.bm_ref_re = [int(v) for v in bm_ref_re]
        self.bm_ref_im = [int(v) for v in bm_ref_im]
        self.mf_shift = int(mf_shift)
        self.diff_shift = int(diff_shift)


def read_tables(path=TABLES_PATH):
    with open(path) as handle:
        text = handle.read()
    arrays = {}
    for name, body in re.findall(r"(\w+)\s*\[0:\d+\]\s*=\s*'\{([^}]*)\}", text):
        arrays[name] = [_parse_literal(t) for t in body.split(",") if t.strip()]
    scalars = dict((name, int(value)) for name, value in
                   re.findall(r"int\s+(\w+)\s*=\s*(\d+)", text))
    return Tables(arrays["MF_TAP"], arrays["SINE_QUARTER"],
                  arrays["BM_REF_RE"], arrays["BM_REF_IM"],
                  scalars["MF_SHIFT"], scalars["DIFF_SHIFT"])


# ----------------------------------------------------------------------
# Arithmetic helpers
# ----------------------------------------------------------------------

def saturate(values, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.clip(values, low, high)


def to_signed(values, bits):
    values = np.asarray(values, dtype=np.int64) & ((1 << bits) - 1)
    return np.where(values >= (1 << (bits - 1)), values - (1 << bits), values)


# ----------------------------------------------------------------------
# CIC decimator
# ----------------------------------------------------------------------

def cic_decimate(samples):
    mask = (1 << CIC_BITS) - 1
    stage = np.cumsum(np.asarray(samples, dtype=np.int64)) & mask

    # each later integrator adds the registered value of the one before
    for _ in range(3):
        stage = np.cumsum(np.concatenate(([0], stage[:-1]))) & mask
    decimated = stage[DECIMATION - 1::DECIMATION]
    for _ in range(4):
        decimated = (decimated - np.concatenate(([0], decimated[:-1]))) & mask
    return to_signed(decimated >> 12, 16)


# ----------------------------------------------------------------------
# Timing interpolator
# ----------------------------------------------------------------------

def interpolate(decimated, timing, count):
    whole = (timing >> 4) & 3
    fraction = timing & 15
    x0 = decimated[whole:whole + count]
    x1 = decimated[whole + 1:whole + 1 + count]
    return saturate(x0 + ((fraction * (x1 - x0) + 8) >> 4), 16)


# ----------------------------------------------------------------------
# NCO and derotator
# ----------------------------------------------------------------------

def nco(doppler, count, tables):
    quarter = np.asarray(tables.sine_quarter, dtype=np.int64)
    phase = (int(doppler) * np.arange(count, dtype=np.int64)) % (1 << 16)
    index = phase >> 8
    quadrant = index >> 6
    r = index & 63
    low = quarter[r]
    high = quarter[64 - r]
    sine = np.choose(quadrant, [low, high, -low, -high])
    cosine = np.choose(quadrant, [high, -low, -high, low])
    return sine, cosine


def derotate(ur, ui, doppler, tables):
    sine, cosine = nco(doppler, len(ur), tables)
    zr = saturate((ur * cosine + ui * sine + 1024) >> 11, 16)
    zi = saturate((ui * cosine - ur * sine + 1024) >> 11, 16)
    return zr, zi


# ----------------------------------------------------------------------
# Matched filter and branch metrics
# ----------------------------------------------------------------------

def matched_filter(zr, zi, symbols, tables):
    taps = tables.mf_tap
    shift = tables.mf_shift
    rounding = 1 << (shift - 1)
    accr = np.zeros(symbols, dtype=np.int64)
    acci = np.zeros(symbols, dtype=np.int64)
    for k, tap in enumerate(taps):
        accr += tap * zr[k:k + 2 * symbols:2]
        acci += tap * zi[k:k + 2 * symbols:2]
    yr = saturate((accr + rounding) >> shift, 12)
    yi = saturate((acci + rounding) >> shift, 12)
    return yr, yi


def differential(yr, yi, tables):
    shift = tables.diff_shift
    rounding = 1 << (shift - 1)
    pr = np.concatenate(([0], yr[:-1]))
    pi = np.concatenate(([0], yi[:-1]))
    dr = yr * pr + yi * pi
    di = yi * pr - yr * pi
    er = saturate((dr + rounding) >> shift, 10)
    ei = saturate((di + rounding) >> shift, 10)
    return er, ei


def branch_metrics(er, ei, tables):
    ref_re = np.asarray(tables.bm_ref_re, dtype=np.int64)
    ref_im = np.asarray(tables.bm_ref_im, dtype=np.int64)
    distance = np.abs(er[:, None] - ref_re[None, :]) + np.abs(ei[:, None] - ref_im[None, :])
    return np.minimum(BRANCH_MAX, distance >> 2)


def front_end(decimated_i, decimated_q, symbols, timing, doppler, tables):
    count = 2 * symbols + 6
    result = SimpleNamespace()
    result.ur = interpolate(decimated_i, timing, count)
    result.ui = interpolate(decimated_q, timing, count)
    result.zr, result.zi = derotate(result.ur, result.ui, doppler, tables)
    result.yr, result.yi = matched_filter(result.zr, result.zi, symbols, tables)
    result.er, result.ei = differential(result.yr, result.yi, tables)
    result.bm = branch_metrics(result.er, result.ei, tables)
    return result


# ----------------------------------------------------------------------
# Trellis, reliability and traceback
# ----------------------------------------------------------------------

NEXT_STATES = np.arange(STATE_COUNT)
PREDECESSOR_0 = NEXT_STATES >> 1
PREDECESSOR_1 = (NEXT_STATES >> 1) | 4
BRANCH_0 = NEXT_STATES
BRANCH_1 = NEXT_STATES + 8


def trellis(bm, depth):
    symbols = len(bm)
    metrics = np.zeros(STATE_COUNT, dtype=np.int64)
    hard = np.zeros((STATE_COUNT, depth), dtype=np.int64)
    rel = np.full((STATE_COUNT, depth), RELIABILITY_MAX, dtype=np.int64)
    norm_count = 0
    decisions = np.zeros((symbols, STATE_COUNT), dtype=np.int64)
    exit_rel = np.zeros(symbols, dtype=np.int64)
    exit_hard = np.zeros(symbols, dtype=np.int64)
    metric_trace = np.zeros((symbols, STATE_COUNT), dtype=np.int64)
    delta_trace = np.zeros((symbols, STATE_COUNT), dtype=np.int64)

    for k in range(symbols):

        # normalization
        if np.all(metrics >= METRIC_OFFSET):
            metrics = metrics - METRIC_OFFSET
            norm_count += 1

        # add, compare, select
        c0 = metrics[PREDECESSOR_0] + bm[k][BRANCH_0]
        c1 = metrics[PREDECESSOR_1] + bm[k][BRANCH_1]
        dec = c1 < c0
        metrics = np.where(dec, c1, c0)
        delta = np.minimum(RELIABILITY_MAX, np.abs(c0 - c1))
        if metrics.max() >= 1024:
            raise AssertionError("path metric out of range at step %d" % k)

        # register exchange
        p = np.where(dec, PREDECESSOR_1, PREDECESSOR_0)
        q = np.where(dec, PREDECESSOR_0, PREDECESSOR_1)
        shifted_hard = hard[p]
        differ = shifted_hard != hard[q]
        shifted_rel = np.where(differ, np.minimum(rel[p], delta[:, None]), rel[p])
        best = int(np.argmin(metrics))
        exit_hard[k] = shifted_hard[best, depth - 1]
        exit_rel[k] = shifted_rel[best, depth - 1]
        hard = np.concatenate(((NEXT_STATES & 1)[:, None], shifted_hard[:, :depth - 1]), axis=1)
        rel = np.concatenate((np.full((STATE_COUNT, 1), RELIABILITY_MAX), shifted_rel[:, :depth - 1]), axis=1)

        decisions[k] = dec
        metric_trace[k] = metrics
        delta_trace[k] = delta

    result = SimpleNamespace()
    result.decisions = decisions
    result.metrics = metric_trace
    result.deltas = delta_trace
    result.norm_count = norm_count
    result.exit_hard = exit_hard
    result.exit_rel = exit_rel
    result.survivor = [(int(exit_rel[k]) << 8) | int(sum(int(decisions[k][s]) << s for s in range(STATE_COUNT)))
                       for k in range(symbols)]
    end_state = int(np.argmin(metrics))
    result.end_state = end_state
    result.score = int(metrics[end_state]) + METRIC_OFFSET * norm_count
    result.tail_hard = hard[end_state].copy()
    result.tail_rel = rel[end_state].copy()

    # traceback
    hard_bits = np.zeros(symbols, dtype=np.int64)
    soft = np.zeros(symbols, dtype=np.int64)
    state = end_state
    for k in range(symbols - 1, -1, -1):
        bit = state & 1
        if k >= symbols - depth:
            magnitude = int(result.tail_rel[symbols - 1 - k])
        else:
            magnitude = (result.survivor[k + depth] >> 8) & 63
        hard_bits[k] = bit
        soft[k] = magnitude if bit else -magnitude
        state = (state >> 1) | (int(decisions[k][state]) << 2)
    result.hard = hard_bits
    result.soft = soft
    return result


# ----------------------------------------------------------------------
# Configuration ring image
# ----------------------------------------------------------------------

class Config:
    def __init__(self, doppler=None, timing=None, hypotheses=1, burst_limit=DEFAULT_LIMIT):
        self.doppler = list(doppler or [0] * HYPOTHESIS_COUNT)
        self.timing = list(timing or [0] * HYPOTHESIS_COUNT)
        self.doppler += [0] * (HYPOTHESIS_COUNT - len(self.doppler))
        self.timing += [0] * (HYPOTHESIS_COUNT - len(self.timing))
        self.hypotheses = int(hypotheses)
        self.burst_limit = int(burst_limit)

    def limit(self):
        return min(MAX_SYMBOLS, max(MIN_SYMBOLS, self.burst_limit))

    def chain(self):
        value = 0
        for h in range(HYPOTHESIS_COUNT):
            value |= (self.doppler[h] & 0xFFFF) << (22 * h)
            value |= (self.timing[h] & 0x3F) << (22 * h + 16)
        value |= ((self.hypotheses - 1) & 7) << 176
        value |= (self.burst_limit & 0x1FF) << 179
        return value

    @staticmethod
    def from_chain(value):
        doppler = [int(to_signed((value >> (22 * h)) & 0xFFFF, 16)) for h in range(HYPOTHESIS_COUNT)]
        timing = [(value >> (22 * h + 16)) & 0x3F for h in range(HYPOTHESIS_COUNT)]
        return Config(doppler, timing, ((value >> 176) & 7) + 1, (value >> 179) & 0x1FF)


# ----------------------------------------------------------------------
# Burst search and output beats
# ----------------------------------------------------------------------

def search(samples_i, samples_q, symbols, config, tables, depth):
    used = SAMPLES_PER_SYMBOL * (symbols + GUARD_SYMBOLS)
    decimated_i = cic_decimate(samples_i[:used])
    decimated_q = cic_decimate(samples_q[:used])
    burst = SimpleNamespace()
    burst.symbols = symbols
    burst.hypotheses = []
    best_index = 0
    for h in range(config.hypotheses):
        front = front_end(decimated_i, decimated_q, symbols, config.timing[h], config.doppler[h], tables)
        result = trellis(front.bm, depth)
        result.front = front
        burst.hypotheses.append(result)
        if h > 0 and result.score < burst.hypotheses[best_index].score:
            best_index = h
    burst.best_index = best_index
    burst.best = burst.hypotheses[best_index]
    burst.beats = output_beats(best_index, burst.best.score, burst.best.soft)
    return burst


def output_beats(best_index, score, soft):
    assert 0 <= score < SCORE_LIMIT
    beats = [(best_index << 13) | (score >> HEADER_SCORE_SHIFT)]
    symbols = len(soft)
    for i in range((symbols + 1) // 2):
        low = int(soft[2 * i]) & 0xFF
        high = int(soft[2 * i + 1]) & 0xFF if 2 * i + 1 < symbols else 0
        beats.append((high << 8) | low)
    return [(1 if n == len(beats) - 1 else 0, data) for n, data in enumerate(beats)]


# ----------------------------------------------------------------------
# Burst framing
# ----------------------------------------------------------------------

def frame(stream, limits):
    """Split accepted samples (first, i, q) into bursts.

    limits gives the latched burst_limit for each chan_first, in order.
    Returns a list of (start, count, symbols, dropped, cut).
    """
    bursts = []
    writing = False
    start = 0
    received = 0
    maximum = 0
    starts = 0

    def close(cut):
        symbols = received // SAMPLES_PER_SYMBOL - GUARD_SYMBOLS if cut else maximum
        dropped = cut and symbols < MIN_SYMBOLS
        bursts.append((start, received, symbols, dropped, cut))

    for n, (first, _, _) in enumerate(stream):
        if first:
            if writing:
                close(True)
            writing = True
            start = n
            received = 0
            maximum = min(MAX_SYMBOLS, max(MIN_SYMBOLS, limits[starts]))
            starts += 1
        if not writing:
            continue
        received += 1
        if received == SAMPLES_PER_SYMBOL * (maximum + GUARD_SYMBOLS):
            close(False)
            writing = False
    if writing:
        bursts.append((start, received, None, False, False))
    return bursts


# ----------------------------------------------------------------------
# GMSK burst generator
# ----------------------------------------------------------------------

GAUSSIAN_BT = 0.3
PULSE_SYMBOLS = 4
PULSE_RESOLUTION = 1024


def phase_pulse(bt=GAUSSIAN_BT, length=PULSE_SYMBOLS, resolution=PULSE_RESOLUTION):
    """Phase pulse q(t) on [0, length] symbols, rising from 0 to 1/2."""
    t = (np.arange(length * resolution + 1) / resolution) - length / 2.0
    scale = 2.0 * math.pi * bt / math.sqrt(math.log(2.0))
    erf = np.vectorize(math.erf)
    tail = lambda x: 0.5 * (1.0 - erf(x / math.sqrt(2.0)))
    frequency = tail(scale * (t - 0.5)) - tail(scale * (t + 0.5))
    integral = np.concatenate(([0.0], np.cumsum((frequency[1:] + frequency[:-1]) / 2.0))) / resolution
    return integral * (0.5 / integral[-1])


def laurent_main_pulse(times, bt=GAUSSIAN_BT, length=PULSE_SYMBOLS):
    """Laurent C0 for h = 1/2, support [0, length + 1] symbols."""
    q = phase_pulse(bt, length)
    grid = np.arange(len(q)) / PULSE_RESOLUTION

    def s_pulse(t):
        t = np.asarray(t, dtype=float)
        mirrored = np.where(t < length, t, 2 * length - t)
        value = np.sin(math.pi * np.interp(mirrored, grid, q))
        return np.where((t >= 0) & (t < 2 * length), value, 0.0)

    times = np.asarray(times, dtype=float)
    result = np.ones_like(times)
    for i in range(length):
        result *= s_pulse(times + i)
    return np.where((times >= 0) & (times <= length + 1), result, 0.0)


def gmsk_burst(rng, symbols, timing=0.0, doppler=0.0, phase=None,
               noise=0.0, amplitude=NOMINAL_AMPLITUDE, sample_count=None):
    """Noise-free or noisy GMSK burst at 16 input samples per symbol.

    timing is the true timing word (sixteenths of a decimated sample) and
    doppler the true frequency word (cycles per decimated sample times
    2^16). Bit k of the returned bits is what soft bit k decides.
    """
    if sample_count is None:
        sample_count = SAMPLES_PER_SYMBOL * (symbols + GUARD_SYMBOLS)
    if phase is None:
        phase = rng.uniform(0.0, 2.0 * math.pi)
    first_bit = -8
    last_bit = sample_count // SAMPLES_PER_SYMBOL + 8
    bits = rng.integers(0, 2, last_bit - first_bit)
    q = phase_pulse()

    # Laurent pulse of symbol n centred at input sample 16 n + 30 + timing / 2,
    # which puts its frequency pulse centre half a symbol earlier
    n = np.arange(sample_count, dtype=float)
    centre = (SAMPLES_PER_SYMBOL * (np.arange(first_bit, last_bit) + PULSE_LEAD_SYMBOLS)
              + 14 + timing / 2.0 - SAMPLES_PER_SYMBOL / 2.0)
    grid = np.arange(len(q)) / PULSE_RESOLUTION
    signal_phase = np.zeros(sample_count)
    for bit, middle in zip(bits, centre):
        t = (n - middle) / SAMPLES_PER_SYMBOL + PULSE_SYMBOLS / 2.0
        signal_phase += (1.0 if bit else -1.0) * math.pi * np.interp(t, grid, q, left=0.0, right=0.5)
    carrier = 2.0 * math.pi * doppler / 65536.0 / DECIMATION * n
    value = amplitude * np.exp(1j * (signal_phase + carrier + phase))
    if noise > 0.0:
        value = value + noise * (rng.standard_normal(sample_count) + 1j * rng.standard_normal(sample_count))
    burst = SimpleNamespace()
    burst.i = np.clip(np.round(value.real), -32768, 32767).astype(np.int64)
    burst.q = np.clip(np.round(value.imag), -32768, 32767).astype(np.int64)
    burst.bits = bits[-first_bit:-first_bit + symbols]
    burst.all_bits = bits
    burst.first_bit = first_bit
    return burst


# ----------------------------------------------------------------------
# Case reader and step trace
# ----------------------------------------------------------------------

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def read_case(folder):
    case = SimpleNamespace()
    case.configs = [Config.from_chain(v) for v in read_hex(os.path.join(folder, "cfg.hex"))]
    case.samples = read_hex(os.path.join(folder, "samples.hex"))
    case.expect = read_hex(os.path.join(folder, "expect.hex"))
    case.bursts = []
    for word in read_hex(os.path.join(folder, "bursts.hex")):
        case.bursts.append(SimpleNamespace(
            config=(word >> 88) & 0xFF, sample_start=(word >> 64) & 0xFFFFFF,
            sample_count=(word >> 48) & 0xFFFF, expect_start=(word >> 24) & 0xFFFFFF,
            expect_count=(word >> 8) & 0xFFFF, flags=word & 0xFF))
    return case


def trace_burst(folder, index, out):
    case = read_case(folder)
    burst = case.bursts[index]
    if burst.flags & 1:
        out.write("burst %d dropped\n" % index)
        return burst.expect_count == 0
    words = case.samples[burst.sample_start:burst.sample_start + burst.sample_count]
    samples_i = to_signed([(w >> 16) & 0xFFFF for w in words], 16)
    samples_q = to_signed([w & 0xFFFF for w in words], 16)
    setting = case.configs[burst.config]
    symbols = min(len(words) // SAMPLES_PER_SYMBOL - GUARD_SYMBOLS, setting.limit())
    result = search(samples_i, samples_q, symbols, setting, read_tables(), read_depth())
    expected = case.expect[burst.expect_start:burst.expect_start + burst.expect_count]
    produced = [(last << 16) | data for last, data in result.beats]
    out.write("burst %d symbols %d hypotheses %d best %d beats %s\n"
              % (index, symbols, setting.hypotheses, result.best_index,
                 "match" if produced == expected else "DIFFER"))
    used = SAMPLES_PER_SYMBOL * (symbols + GUARD_SYMBOLS)
    decimated_i = cic_decimate(samples_i[:used])
    decimated_q = cic_decimate(samples_q[:used])
    for k in range(len(decimated_i)):
        out.write("sample %4d %6d %6d\n" % (k, decimated_i[k], decimated_q[k]))
    for h, hypothesis in enumerate(result.hypotheses):
        front = hypothesis.front
        out.write("hypothesis %d doppler %d timing %d score %d norm %d end %d\n"
                  % (h, setting.doppler[h], setting.timing[h], hypothesis.score,
                     hypothesis.norm_count, hypothesis.end_state))
        for m in range(len(front.ur)):
            out.write("z %4d %6d %6d %6d %6d\n" % (m, front.ur[m], front.ui[m], front.zr[m], front.zi[m]))
        for k in range(symbols):
            out.write("step %3d y %5d %5d e %4d %4d bm %s pm %s dec %02x delta %s word %04x\n"
                      % (k, front.yr[k], front.yi[k], front.er[k], front.ei[k],
                         " ".join("%3d" % v for v in front.bm[k]),
                         " ".join("%4d" % v for v in hypothesis.metrics[k]),
                         hypothesis.survivor[k] & 0xFF,
                         " ".join("%2d" % v for v in hypothesis.deltas[k]),
                         hypothesis.survivor[k]))
        out.write("soft %s\n" % " ".join(str(int(v)) for v in hypothesis.soft))
    return produced == expected


def main(argv):
    if len(argv) != 3:
        print("usage: sova_model.py CASE_FOLDER BURST_INDEX")
        return 2
    return 0 if trace_burst(argv[1], int(argv[2]), sys.stdout) else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
