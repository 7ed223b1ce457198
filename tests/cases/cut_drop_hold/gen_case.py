#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gen_case.py
# Writes the cut drop case under the hold from the model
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
# under its +cases root. The case is run as ring_hold, which writes the
# ring again as soon as the first burst after a change starts. The case
# takes that run's configurations and bursts from the locked case list.
RUN_NAME = "ring_hold"

# The burst cut at 20 symbols goes ahead of the first burst of the
# second configuration, so it is the burst being written while the hold
# of the repeated write is up. The next burst's first sample then waits
# under the hold, cuts it and drops it.
CUT_POSITION = 3
CUT_PLAN     = gen_cases.Plan(1, 20, cut=True, extra=7, hypothesis=0, noise=8000.0)

# ======================================================================
# Files
# ======================================================================

def main():
    locked = [case for case in gen_cases.case_list() if case.name == RUN_NAME][0]
    plans = list(locked.plans)
    if plans[CUT_POSITION].config == plans[CUT_POSITION - 1].config:
        print("the cut burst must open the second configuration")
        return 1
    plans.insert(CUT_POSITION, CUT_PLAN)

    case = gen_cases.Case(RUN_NAME, locked.seed, locked.configs, plans)
    built = gen_cases.build(case, model.read_tables(), model.read_depth())
    if not built.rows[CUT_POSITION][5] & 1:
        print("burst %d is not dropped" % CUT_POSITION)
        return 1
    gen_cases.write_case(case, built, HERE)

    flags = " ".join("%d:%s" % (index, "dropped" if row[5] & 1 else "cut" if row[5] & 2 else "limit")
                     for index, row in enumerate(built.rows))
    print("%s: %d bursts (%s), %d samples, %d beats"
          % (RUN_NAME, len(built.rows), flags, len(built.samples), len(built.expect)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
