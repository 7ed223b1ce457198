# ----------------------------------------------------------------------
# cut_drop.mk
# Bench runs that reach the dropping cut at both periods
# ----------------------------------------------------------------------

.PHONY: bench-cut-drop bench-cut-drop-negative cut-drop-program

CUT_DROP_DIR     := build/cut_drop
CUT_DROP_PROGRAM := $(CUT_DROP_DIR)/program/bench
CUT_DROP_PERIODS := 12.12 11.11

# The branch is reached in the random start of the run, which depends on
# the run's seed and the period only. Seed 6 reaches it at both periods.
CUT_DROP_RUN := +cases=tests/cases/cut_drop +test=both_resets +seed=6

# The locked run of the same kind misses the branch at 11.11 ns.
CUT_DROP_MISS_RUN    := +test=both_resets +seed=5
CUT_DROP_MISS_PERIOD := 11.11

cut-drop-program:
	rm -rf $(CUT_DROP_DIR)/program
	$(call build_bench,$(CUT_DROP_DIR)/program,tests/cut_drop/cut_drop_count.sv) \
		|| { tail -20 $(CUT_DROP_DIR)/program/build.log; exit 1; }

bench-cut-drop: cut-drop-program
	tests/cut_drop/run_cut_drop.sh $(CUT_DROP_PROGRAM) $(CUT_DROP_DIR)/runs "$(CUT_DROP_RUN)" $(CUT_DROP_PERIODS)

# The check must report the miss, with the run itself passing.
bench-cut-drop-negative: bench-cut-drop
	tests/cut_drop/run_cut_drop.sh $(CUT_DROP_PROGRAM) $(CUT_DROP_DIR)/negative "$(CUT_DROP_MISS_RUN)" $(CUT_DROP_MISS_PERIOD); \
		status=$$?; \
		if [ $$status -eq 2 ]; then echo "PASS  the check rejects the locked run at $(CUT_DROP_MISS_PERIOD) ns"; \
		else echo "FAIL  the check did not report the miss (exit $$status)"; exit 1; fi
