#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gen_case.py
# Writes the reliability merge case from the model
# ----------------------------------------------------------------------

import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))
import gen_cases
import sova_model as model

# ======================================================================
# Case settings
# ======================================================================

# The testbench reads a run's files from the folder named after the run
# under its +cases root. The phase run adds no gaps, stalls, ring writes
# or resets, so the case is written into phase/.
RUN_NAME = "phase"

SYMBOLS      = 256
BURSTS       = 4
NOISE        = 10000.0
DOPPLER      = 700
TIMING       = 20
CHANGED_BITS = 3
LAST_SEED    = 200

# Entry 4 of state 4 compares the entry 3 hard bits of states 6 and 2,
# and the change reads that of state 2 as 1.
MERGE_STATE = 4
MERGE_ENTRY = 4
UPPER_STATE = 6

# ======================================================================
# Register exchange with the merge changed
# ======================================================================

def soft_bits(result, depth, lower_stuck):
    states = model.STATE_COUNT
    hard = np.zeros((states, depth), dtype=np.int64)
    reliability = np.full((states, depth), model.RELIABILITY_MAX, dtype=np.int64)
    exits = []

    for step in range(len(result.decisions)):
        decision = result.decisions[step].astype(bool)
        kept = np.where(decision, model.PREDECESSOR_1, model.PREDECESSOR_0)
        other = np.where(decision, model.PREDECESSOR_0, model.PREDECESSOR_1)
        differ = hard[kept] != hard[other]

        # Column j of differ decides entry j + 1
        if lower_stuck:
            differ[MERGE_STATE, MERGE_ENTRY - 1] = hard[UPPER_STATE, MERGE_ENTRY - 1] != 1

        shifted = np.where(differ, np.minimum(reliability[kept], result.deltas[step][:, None]), reliability[kept])
        exits.append(int(shifted[int(np.argmin(result.metrics[step])), depth - 1]))
        hard = np.concatenate(((model.NEXT_STATES & 1)[:, None], hard[kept][:, :depth - 1]), axis=1)
        reliability = np.concatenate((np.full((states, 1), model.RELIABILITY_MAX), shifted[:, :depth - 1]), axis=1)

    # traceback
    symbols = len(exits)
    soft = [0] * symbols
    state = result.end_state
    for step in range(symbols - 1, -1, -1):
        if step >= symbols - depth:
            magnitude = int(reliability[result.end_state][symbols - 1 - step])
        else:
            magnitude = exits[step + depth]
        soft[step] = magnitude if state & 1 else -magnitude
        state = (state >> 1) | (int(result.decisions[step][state]) << 2)
    return soft


def changed_bits(built, depth):
    changes = []
    for burst, (_, _, search) in enumerate(built.results):
        plain = soft_bits(search.best, depth, False)
        if plain != [int(value) for value in search.best.soft]:
            raise AssertionError("burst %d: the exchange here no longer follows the model" % burst)
        stuck = soft_bits(search.best, depth, True)
        changes += [(burst, bit) for bit in range(len(plain)) if plain[bit] != stuck[bit]]
    return changes

# ======================================================================
# Seed choice and files
# ======================================================================

def main():
    tables = model.read_tables()
    depth = model.read_depth()
    setting = gen_cases.config([DOPPLER], [TIMING], 1, SYMBOLS)
    plans = [gen_cases.Plan(0, SYMBOLS, noise=NOISE) for _ in range(BURSTS)]

    # The first seed whose soft bits the changed merge alters often enough
    for seed in range(1, LAST_SEED + 1):
        case = gen_cases.Case(RUN_NAME, seed, [setting], plans)
        built = gen_cases.build(case, tables, depth)
        changes = changed_bits(built, depth)
        if len(changes) >= CHANGED_BITS:
            gen_cases.write_case(case, built, HERE)
            print("seed %d: %d beats, soft bits changed by the merge (burst, bit): %s"
                  % (seed, len(built.expect), " ".join("(%d, %d)" % change for change in changes)))
            return 0

    print("no seed up to %d changes %d soft bits" % (LAST_SEED, CHANGED_BITS))
    return 1


if __name__ == "__main__":
    sys.exit(main())
