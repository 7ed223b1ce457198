# ----------------------------------------------------------------------
# mutants.mk
# Bench cases for mutant survivors and their negative runs
# ----------------------------------------------------------------------

.PHONY: mutant-31 mutant-31-negative

MUTANTS_DIR := build/mutants

# ======================================================================
# Mutant 31: merge of state 4 at entry 4
# ======================================================================

# The case folder holds the run named phase, which the bench finds under
# the root given by +cases.
MERGE_RUN := +cases=tests/cases/reliability_merge +test=phase

mutant-31:
	tests/mutants/run_case.sh pass $(MUTANTS_DIR)/31/unchanged "$(MERGE_RUN)"

mutant-31-negative: mutant-31
	tests/mutants/run_case.sh fail $(MUTANTS_DIR)/31/stuck "$(MERGE_RUN)" tests/mutants/merge_lower_stuck.patch
