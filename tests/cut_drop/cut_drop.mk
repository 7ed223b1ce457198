# ----------------------------------------------------------------------
# cut_drop.mk
# Bench runs that reach the dropping cut at both periods
# ----------------------------------------------------------------------

.PHONY: bench-cut-drop bench-cut-drop-negative cut-drop-program
.PHONY: bench-cut-drop-hold bench-cut-drop-hold-negative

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

# ======================================================================
# Dropping cut under the hold
# ======================================================================

# The case's ring_hold run cuts a burst at 20 symbols while the hold of
# the run's repeated ring write is up, so the branch is taken in checked
# traffic whatever the period.
CUT_HOLD_RUN := +cases=tests/cases/cut_drop_hold +test=ring_hold

bench-cut-drop-hold: cut-drop-program
	tests/cut_drop/run_cut_drop.sh $(CUT_DROP_PROGRAM) $(CUT_DROP_DIR)/hold "$(CUT_HOLD_RUN)" $(CUT_DROP_PERIODS)

# A block that grants the hold before the cut, and one that takes the cut
# only when the waiting sample is accepted, must each fail the case on the
# bench's hold rule.
bench-cut-drop-hold-negative: bench-cut-drop-hold
	status=0; \
	tests/cut_drop/run_rejected.sh tests/cut_drop/hold_before_cut.patch $(CUT_DROP_DIR)/hold_before_cut \
		"$(CUT_HOLD_RUN)" "held was reported while burst [0-9]* was being written" $(CUT_DROP_PERIODS) || status=1; \
	tests/cut_drop/run_rejected.sh tests/cut_drop/cut_at_acceptance.patch $(CUT_DROP_DIR)/cut_at_acceptance \
		"$(CUT_HOLD_RUN)" "held was not reported" $(CUT_DROP_PERIODS) || status=1; \
	exit $$status
