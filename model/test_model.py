#!/usr/bin/env python3
# ----------------------------------------------------------------------
# test_model.py
# Self-check of the reference model
# ----------------------------------------------------------------------

import os
import sys
import tempfile

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_cases
import gen_tables
import sova_model as model

TABLES = model.read_tables()
DEPTH = model.read_depth()
RESIDUAL = 32
LEADING_EDGE = 3
METRIC_LIMIT = 1024


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

def decoding_errors(hard, bits, depth):
    """Bit errors outside the first 3 and the last depth bits."""
    wrong = np.nonzero(np.asarray(hard) != np.asarray(bits))[0]
    return [int(k) for k in wrong if LEADING_EDGE <= k < len(bits) - depth]


def right_scores_better(right, wrong):
    return right < wrong


def metric_bound_holds(metric_trace):
    return int(np.max(metric_trace)) < METRIC_LIMIT


def noise_free_burst(rng, symbols):
    timing = int(rng.integers(0, 64))
    doppler = int(rng.integers(-4000, 4000))
    residual = RESIDUAL if rng.integers(0, 2) else -RESIDUAL
    burst = model.gmsk_burst(rng, symbols, timing=timing, doppler=doppler + residual)
    return burst, timing, doppler


# ----------------------------------------------------------------------
# Decoding
# ----------------------------------------------------------------------

def test_noise_free_decoding():
    rng = np.random.default_rng(301)
    for symbols in [32, 33, 97, 256, 504]:
        burst, timing, doppler = noise_free_burst(rng, symbols)
        setting = model.Config([doppler], [timing], 1, symbols)
        result = model.search(burst.i, burst.q, symbols, setting, TABLES, DEPTH)
        errors = decoding_errors(result.best.hard, burst.bits, DEPTH)
        assert errors == [], "N=%d bit errors at %s" % (symbols, errors)


def test_noise_free_decoding_depths():
    rng = np.random.default_rng(302)
    for depth in [12, 28]:
        burst, timing, doppler = noise_free_burst(rng, 128)
        setting = model.Config([doppler], [timing], 1, 128)
        result = model.search(burst.i, burst.q, 128, setting, TABLES, depth)
        errors = decoding_errors(result.best.hard, burst.bits, depth)
        assert errors == [], "L=%d bit errors at %s" % (depth, errors)


def test_wrong_doppler_scores_worse():
    rng = np.random.default_rng(303)
    for offset in [-2000, 1500, 4000]:
        burst, timing, doppler = noise_free_burst(rng, 256)
        setting = model.Config([doppler + offset, doppler], [timing, timing], 2, 256)
        result = model.search(burst.i, burst.q, 256, setting, TABLES, DEPTH)
        wrong, right = result.hypotheses
        assert right_scores_better(right.score, wrong.score), \
            "offset %d: right %d, wrong %d" % (offset, right.score, wrong.score)
        assert result.best_index == 1


def test_metric_bound():
    rng = np.random.default_rng(304)
    traces = []
    burst, timing, doppler = noise_free_burst(rng, 256)
    setting = model.Config([doppler, doppler + 3000], [timing, timing], 2, 256)
    result = model.search(burst.i, burst.q, 256, setting, TABLES, DEPTH)
    traces += [h.metrics for h in result.hypotheses]
    traces.append(model.trellis(rng.integers(0, 128, (400, 16)), DEPTH).metrics)
    extreme = np.full((400, 16), model.BRANCH_MAX)
    extreme[np.arange(400), rng.integers(0, 16, 400)] = 0
    traces.append(model.trellis(extreme, DEPTH).metrics)
    traces.append(model.trellis(np.full((400, 16), model.BRANCH_MAX), DEPTH).metrics)
    for trace in traces:
        assert metric_bound_holds(trace), "path metric reached %d" % int(np.max(trace))


# ----------------------------------------------------------------------
# Checks fail on bad input
# ----------------------------------------------------------------------

def test_checks_reject_bad_input():
    rng = np.random.default_rng(305)
    burst, timing, doppler = noise_free_burst(rng, 64)
    setting = model.Config([doppler], [timing], 1, 64)
    result = model.search(burst.i, burst.q, 64, setting, TABLES, DEPTH)

    # flipped interior bit in the expectation
    corrupted = burst.bits.copy()
    corrupted[LEADING_EDGE + 5] ^= 1
    assert decoding_errors(result.best.hard, corrupted, DEPTH) == [LEADING_EDGE + 5]

    # swapped scores
    assert not right_scores_better(4000, 1200)

    # metric trace over the bound
    trace = result.best.metrics.copy()
    trace[10, 3] = METRIC_LIMIT
    assert not metric_bound_holds(trace)


# ----------------------------------------------------------------------
# Data path details
# ----------------------------------------------------------------------

def test_cic_unity_gain():
    samples = np.full(800, -12345, dtype=np.int64)
    decimated = model.cic_decimate(samples)
    assert len(decimated) == 100
    assert np.all(decimated[4:] == -12345)


def test_tables_package_current():
    taps = gen_tables.matched_filter_taps()
    sines = gen_tables.sine_quarter()
    reference_re, reference_im = gen_tables.branch_references(taps, sines)
    with open(model.TABLES_PATH) as handle:
        committed = handle.read()
    assert committed == gen_tables.package_text(taps, sines, reference_re, reference_im)
    assert TABLES.sine_quarter[64] == 2047 and TABLES.sine_quarter[0] == 0
    assert TABLES.mf_tap == TABLES.mf_tap[::-1]


def test_output_beats():
    beats = model.output_beats(5, 9000, [63, -63, 1])
    assert beats == [(0, (5 << 13) | (9000 >> 4)), (0, 0xC13F), (1, 0x0001)]


def test_framing():
    stream = [(0, 0, 0)] * 3
    stream += [(1, 0, 0)] + [(0, 0, 0)] * (16 * 37 + 2)
    stream += [(1, 0, 0)] + [(0, 0, 0)] * (16 * 20)
    stream += [(1, 0, 0)] + [(0, 0, 0)] * (16 * 37 + 40)
    bursts = model.frame(stream, [256, 256, 20])
    assert bursts[0] == (3, 16 * 37 + 3, 32, False, True)
    assert bursts[1] == (3 + 16 * 37 + 3, 16 * 20 + 1, 15, True, True)
    assert bursts[2][1:] == (16 * 37, 32, False, False)
    assert len(bursts) == 3


def test_ring_image():
    setting = model.Config([-1, 2, 3], [63, 1], 8, 511)
    chain = setting.chain()
    assert chain >> 179 == 511
    assert (chain >> 176) & 7 == 7
    assert chain & 0x3FFFFF == 0x3FFFFF
    back = model.Config.from_chain(chain)
    assert back.doppler[:3] == [-1, 2, 3] and back.timing[:2] == [63, 1]
    assert back.limit() == model.MAX_SYMBOLS


def test_cases_current():
    tables = TABLES
    with tempfile.TemporaryDirectory() as folder:
        for case in gen_cases.case_list():
            built = gen_cases.build(case, tables, DEPTH)
            gen_cases.write_case(case, built, folder)
            for name in ["info.hex", "cfg.hex", "bursts.hex", "samples.hex", "expect.hex"]:
                with open(os.path.join(folder, case.name, name)) as handle:
                    fresh = handle.read()
                with open(os.path.join(gen_cases.CASES_PATH, case.name, name)) as handle:
                    committed = handle.read()
                assert fresh == committed, "%s/%s differs" % (case.name, name)


# ----------------------------------------------------------------------
# Plain runner
# ----------------------------------------------------------------------

def main():
    tests = [(name, item) for name, item in sorted(globals().items())
             if name.startswith("test_") and callable(item)]
    passed = 0
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception as error:
            failed += 1
            print("FAIL %s: %s" % (name, error))
        else:
            passed += 1
            print("pass %s" % name)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
