#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gen_case.py
# Writes the cut drop case from the model
# ----------------------------------------------------------------------

import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))
import gen_cases
import sova_model as model

# ======================================================================
# Case settings
# ======================================================================

# The testbench reads a run's files from the folder named after the run
# under its +cases root. The case is run as both_resets, whose random
# start reaches the cut that drops a burst under the hold. The seed is the
# model's, for bits and noise, and not the bench's.
RUN_NAME   = "both_resets"
MODEL_SEED = 41
LIMIT      = 36

SETTING = gen_cases.config([-1300, 800], [22, 47], 2, LIMIT)

# Burst 1 takes the second pair of resets. Burst 2 is cut at 20 symbols
# and dropped, and burst 3 takes its slot.
PLANS = [
    gen_cases.Plan(0, LIMIT, hypothesis=0, noise=8000.0),
    gen_cases.Plan(0, LIMIT, hypothesis=1, noise=8000.0),
    gen_cases.Plan(0, 20, cut=True, extra=7, hypothesis=0, noise=8000.0),
    gen_cases.Plan(0, LIMIT, hypothesis=1, noise=8000.0),
    gen_cases.Plan(0, LIMIT, hypothesis=0, noise=8000.0),
]

# ======================================================================
# Files
# ======================================================================

def main():
    case = gen_cases.Case(RUN_NAME, MODEL_SEED, [SETTING], PLANS)
    built = gen_cases.build(case, model.read_tables(), model.read_depth())
    gen_cases.write_case(case, built, HERE)

    flags = " ".join("%d:%s" % (index, "dropped" if row[5] & 1 else "cut" if row[5] & 2 else "limit")
                     for index, row in enumerate(built.rows))
    print("%s: %d bursts (%s), %d samples, %d beats"
          % (RUN_NAME, len(built.rows), flags, len(built.samples), len(built.expect)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
