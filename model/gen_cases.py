#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gen_cases.py
# Generates the testbench case folders from the model
# ----------------------------------------------------------------------

import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sova_model as model

CASES_PATH = os.path.join(model.ROOT, "tests", "cases")

# Residual Doppler of 1/1024 cycle per symbol, in frequency word units
RESIDUAL = 32

# Core cycles for one ring write at 8.25 core cycles a ring cycle, with
# the hold handshake through both synchronizers
RING_WRITE_CYCLES = 1600


# ----------------------------------------------------------------------
# Case description
# ----------------------------------------------------------------------

class Plan:
    """One burst: its symbols, how it ends and what the channel does."""

    def __init__(self, config, symbols, cut=False, extra=0, filler=0,
                 hypothesis=0, residual=0, noise=0.0, timing_error=0.0):
        self.config = config
        self.symbols = symbols
        self.cut = cut
        self.extra = extra
        self.filler = filler
        self.hypothesis = hypothesis
        self.residual = residual
        self.noise = noise
        self.timing_error = timing_error


class Case:
    def __init__(self, name, seed, configs, plans, gap=0.0):
        self.name = name
        self.seed = seed
        self.configs = configs
        self.plans = plans
        self.gap = gap


def config(doppler, timing, hypotheses, limit):
    return model.Config(doppler, timing, hypotheses, limit)


def spread(rng, hypotheses, limit, step=900):
    doppler = [int(step * (h - hypotheses // 2) + rng.integers(-200, 200)) for h in range(hypotheses)]
    timing = [int(rng.integers(0, 64)) for _ in range(hypotheses)]
    return config(doppler, timing, hypotheses, limit)


def case_list():
    cases = []
    rng = np.random.default_rng(1001)

    # workload
    setting = spread(rng, 8, 256)
    plans = [Plan(0, 256, hypothesis=h, noise=n, residual=r)
             for h, n, r in [(3, 0.0, 0), (6, 6000.0, RESIDUAL), (0, 9000.0, -RESIDUAL),
                             (5, 4000.0, 0), (1, 10000.0, RESIDUAL), (7, 7000.0, 0)]]
    cases.append(Case("workload", 11, [setting], plans))

    # stalls
    setting = spread(rng, 5, 120)
    plans = [Plan(0, 40, cut=True, extra=9, hypothesis=2, noise=8000.0),
             Plan(0, 120, filler=24, hypothesis=4, noise=6000.0),
             Plan(0, 77, cut=True, extra=0, hypothesis=0, noise=9000.0),
             Plan(0, 120, hypothesis=1, noise=5000.0)]
    cases.append(Case("stalls", 12, [setting], plans, gap=0.3))

    # longest
    setting = spread(rng, 8, 504)
    cases.append(Case("longest", 13, [setting], [Plan(0, 504, hypothesis=5, noise=8000.0)]))

    # long_short
    setting = spread(rng, 7, 480)
    plans = [Plan(0, 480, filler=16, hypothesis=6, noise=7000.0),
             Plan(0, 100, cut=True, extra=5, hypothesis=2, noise=8000.0),
             Plan(0, 200, cut=True, extra=15, hypothesis=4, noise=6000.0),
             Plan(0, 20, cut=True, extra=7, hypothesis=0),
             Plan(0, 480, hypothesis=3, noise=9000.0)]
    cases.append(Case("long_short", 14, [setting], plans))

    # phase
    setting = config([-1500, 2200], [16, 40], 2, 100)
    plans = [Plan(0, 100, hypothesis=0, residual=RESIDUAL),
             Plan(0, 100, hypothesis=1, residual=-RESIDUAL),
             Plan(0, 100, hypothesis=1, residual=RESIDUAL, timing_error=0.4)]
    cases.append(Case("phase", 15, [setting], plans))

    # ring_hold: the hold for D arrives while A is searched, B stored and C written
    first = spread(rng, 8, 100)
    second = config([-2500, 1200, 300], [48, 2, 33], 3, 52)
    third = config([600, -900], [8, 24], 2, 48)
    plans = [Plan(0, 100, hypothesis=5, noise=8000.0),
             Plan(0, 34, cut=True, extra=3, hypothesis=1, noise=8000.0),
             Plan(0, 100, hypothesis=6, noise=8000.0),
             Plan(1, 52, hypothesis=2, noise=8000.0),
             Plan(2, 48, hypothesis=0, noise=8000.0),
             Plan(2, 48, hypothesis=1, noise=8000.0)]
    cases.append(Case("ring_hold", 16, [first, second, third], plans))

    # ring_nohold
    before = config([1000, -1000], [12, 20], 2, 48)
    after = config([-3000, 500], [30, 6], 2, 48)
    plans = [Plan(0, 48, hypothesis=0, noise=7000.0), Plan(0, 48, hypothesis=1, noise=7000.0)]
    plans += [Plan(1, 48, hypothesis=h % 2, noise=7000.0) for h in range(4)]
    cases.append(Case("ring_nohold", 17, [before, after], plans))

    # ring_reset
    before = config([700, -1700], [10, 50], 2, 40)
    after = config([-800, 1900], [60, 5], 2, 44)
    plans = [Plan(0, 40, hypothesis=0, noise=8000.0), Plan(0, 40, hypothesis=1, noise=8000.0),
             Plan(1, 44, hypothesis=1, noise=8000.0), Plan(1, 44, hypothesis=0, noise=8000.0)]
    cases.append(Case("ring_reset", 18, [before, after], plans))

    # core_reset
    setting = config([-400, 1400, 2900], [14, 28, 44], 3, 40)
    plans = [Plan(0, 40, hypothesis=h % 3, noise=8000.0) for h in range(4)]
    cases.append(Case("core_reset", 19, [setting], plans))

    # both_resets
    setting = config([2100, -600], [36, 9], 2, 36)
    plans = [Plan(0, 36, hypothesis=h % 2, noise=8000.0) for h in range(3)]
    cases.append(Case("both_resets", 20, [setting], plans))

    # reset_sweep
    setting = config([0], [16], 1, 32)
    plans = [Plan(0, 32, noise=8000.0) for _ in range(8)]
    cases.append(Case("reset_sweep", 21, [setting], plans))

    # hypotheses
    settings = [config([300], [20], 1, 33),
                config([-700, 800], [4, 36], 2, 40),
                config([1200, -100, -100], [52, 18, 18], 3, 48),
                spread(rng, 8, 34)]
    plans = [Plan(0, 32, cut=True, extra=3, noise=8000.0), Plan(0, 33, noise=8000.0),
             Plan(1, 37, cut=True, extra=11, hypothesis=1, noise=8000.0), Plan(1, 40, hypothesis=0, noise=8000.0),
             Plan(2, 35, cut=True, extra=0, hypothesis=2, noise=8000.0), Plan(2, 48, hypothesis=1, noise=8000.0),
             Plan(3, 33, cut=True, extra=14, hypothesis=7, noise=8000.0), Plan(3, 34, hypothesis=4, noise=8000.0)]
    cases.append(Case("hypotheses", 22, settings, plans))
    return cases


# ----------------------------------------------------------------------
# Case builder
# ----------------------------------------------------------------------

class Built:
    pass


def build(case, tables, depth):
    rng = np.random.default_rng(case.seed)
    samples = []
    bursts = []
    expect = []
    for plan in case.plans:
        setting = case.configs[plan.config]
        limit = setting.limit()
        if plan.cut:
            count = model.SAMPLES_PER_SYMBOL * (plan.symbols + model.GUARD_SYMBOLS) + plan.extra
            if plan.symbols >= limit:
                raise ValueError("%s: cut burst of %d symbols at limit %d" % (case.name, plan.symbols, limit))
        else:
            if plan.symbols != limit:
                raise ValueError("%s: burst of %d symbols at limit %d" % (case.name, plan.symbols, limit))
            count = model.SAMPLES_PER_SYMBOL * (plan.symbols + model.GUARD_SYMBOLS)
        h = plan.hypothesis
        signal = model.gmsk_burst(rng, plan.symbols, sample_count=count,
                                  timing=setting.timing[h] + plan.timing_error,
                                  doppler=setting.doppler[h] + plan.residual,
                                  noise=plan.noise)
        start = len(samples)
        for n in range(count):
            samples.append((1 if n == 0 else 0, int(signal.i[n]), int(signal.q[n])))
        for n in range(plan.filler):
            samples.append((0, int(rng.integers(-32768, 32768)), int(rng.integers(-32768, 32768))))
        bursts.append([plan.config, start, count + plan.filler, plan])

    # framing and expectations
    limits = [case.configs[b[0]].burst_limit for b in bursts]
    framed = model.frame(samples, limits)
    if len(framed) != len(bursts):
        raise AssertionError("%s: framing found %d bursts" % (case.name, len(framed)))
    rows = []
    results = []
    for (index, start, count, plan), (frame_start, received, symbols, dropped, cut) in zip(bursts, framed):
        if frame_start != start or cut != plan.cut:
            raise AssertionError("%s: framing mismatch at sample %d" % (case.name, start))
        flags = (1 if dropped else 0) | (2 if cut else 0)
        expect_start = len(expect)
        if not dropped:
            si = np.array([s[1] for s in samples[start:start + count]], dtype=np.int64)
            sq = np.array([s[2] for s in samples[start:start + count]], dtype=np.int64)
            result = model.search(si, sq, symbols, case.configs[index], tables, depth)
            expect.extend(result.beats)
            results.append((plan, symbols, result))
        rows.append((index, start, count, expect_start, len(expect) - expect_start, flags))

    built = Built()
    built.samples = samples
    built.rows = rows
    built.expect = expect
    built.results = results
    return built


# ----------------------------------------------------------------------
# File writers
# ----------------------------------------------------------------------

def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_case(case, built, root):
    folder = os.path.join(root, case.name)
    os.makedirs(folder, exist_ok=True)
    info = (len(built.rows) << 80) | (len(case.configs) << 64) | (len(built.samples) << 32) | len(built.expect)
    write_lines(os.path.join(folder, "info.hex"), ["%024x" % info])
    write_lines(os.path.join(folder, "cfg.hex"), ["%047x" % c.chain() for c in case.configs])
    lines = []
    for index, start, count, expect_start, expect_count, flags in built.rows:
        word = ((index << 88) | (start << 64) | (count << 48) | (expect_start << 24)
                | (expect_count << 8) | flags)
        lines.append("%024x" % word)
    write_lines(os.path.join(folder, "bursts.hex"), lines)
    write_lines(os.path.join(folder, "samples.hex"),
                ["%09x" % ((first << 32) | ((i & 0xFFFF) << 16) | (q & 0xFFFF))
                 for first, i, q in built.samples])
    write_lines(os.path.join(folder, "expect.hex"),
                ["%05x" % ((last << 16) | data) for last, data in built.expect])


# ----------------------------------------------------------------------
# Cycle estimate
# ----------------------------------------------------------------------

def estimate_cycles(case, built):
    """Rough core cycles for one run: input, ring writes, engine and stream."""
    time = RING_WRITE_CYCLES
    engine_free = 0
    previous = 0
    finish = 0
    for index, start, count, expect_start, expect_count, flags in built.rows:
        if index != previous:
            time = max(time, finish) + RING_WRITE_CYCLES
            previous = index
        time += int(count * (1.0 + case.gap))
        if flags & 1:
            continue
        symbols = (count // model.SAMPLES_PER_SYMBOL) - model.GUARD_SYMBOLS
        symbols = min(symbols, case.configs[index].limit())
        hypotheses = case.configs[index].hypotheses
        begin = max(time + 30, engine_free)
        engine_free = begin + hypotheses * (symbols + 3)
        finish = max(finish, engine_free + symbols + 20) + 2 * expect_count * (1.0 + case.gap)
    return int(max(time, finish))


def main():
    tables = model.read_tables()
    depth = model.read_depth()
    total = 0
    for case in case_list():
        built = build(case, tables, depth)
        write_case(case, built, CASES_PATH)
        cycles = estimate_cycles(case, built)
        total += cycles
        winners = " ".join(str(r.best_index) for _, _, r in built.results)
        print("%-12s bursts %2d  samples %6d  beats %5d  cycles ~%6d  best %s"
              % (case.name, len(built.rows), len(built.samples), len(built.expect), cycles, winners))
    print("total cycles ~%d" % total)


if __name__ == "__main__":
    main()
