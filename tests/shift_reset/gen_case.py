#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gen_case.py
# Writes the shift and reset case from the model
# ----------------------------------------------------------------------

import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))
import gen_cases
import sova_model as model

# ======================================================================
# Case settings
# ======================================================================

CASE_NAME  = "shift_reset"
MODEL_SEED = 43

# The first configuration runs before the scan shift: eight hypotheses
# and a limit of 39. The second is written under the hold after the core
# reset that follows the shift, so that the bursts after it show that the
# new fields are used.
BEFORE = gen_cases.config([-3400, -2500, -1600, -700, 200, 1100, 2000, 2900],
                          [5, 17, 29, 41, 53, 11, 23, 35], 8, 39)
AFTER  = gen_cases.config([1500, -2200, 400], [40, 8, 27], 3, 44)

# A burst of 601 samples is cut at N = 32 by the first sample of a burst
# that completes at its limit. The second burst is still being searched
# when the shift starts. The same pattern follows the reset.
PLANS = [
    gen_cases.Plan(0, 32, cut=True, extra=9, hypothesis=2, noise=8000.0),
    gen_cases.Plan(0, 39, hypothesis=6, noise=8000.0),
    gen_cases.Plan(1, 36, cut=True, extra=5, hypothesis=1, noise=8000.0),
    gen_cases.Plan(1, 44, hypothesis=2, noise=8000.0),
]

# ======================================================================
# Checks and files
# ======================================================================

def main():
    case = gen_cases.Case(CASE_NAME, MODEL_SEED, [BEFORE, AFTER], PLANS)
    built = gen_cases.build(case, model.read_tables(), model.read_depth())

    expected = [(0, 32, 2), (0, 39, 0), (1, 36, 2), (1, 44, 0)]
    for index, (row, (config, symbols, flags)) in enumerate(zip(built.rows, expected)):
        count = row[2]
        if row[0] != config or row[5] != flags or row[4] != 1 + (symbols + 1) // 2:
            print("burst %d is not a burst of %d symbols%s" % (index, symbols, " cut" if flags else ""))
            return 1
        if index == 0 and not 592 <= count <= 607:
            print("burst 0 has %d samples, outside 592 to 607" % count)
            return 1

    gen_cases.write_case(case, built, gen_cases.CASES_PATH)
    winners = " ".join(str(result.best_index) for _, _, result in built.results)
    print("%s: %d bursts, %d samples, %d beats, best %s"
          % (CASE_NAME, len(built.rows), len(built.samples), len(built.expect), winners))
    return 0


if __name__ == "__main__":
    sys.exit(main())
