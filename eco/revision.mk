# ----------------------------------------------------------------------
# revision.mk
# Bench runs of the patched copy, read beside its Makefile
# ----------------------------------------------------------------------

.PHONY: revision-bench

REVISION_BENCH := $(BUILD)/revision_bench
REVISION_RUN   := +test=ceiling

# Every run of the design's list records its port trace. The ceiling run
# is not on that list, which holds twelve runs at most, and is started
# on its own.
revision-bench:
	rm -rf $(REVISION_BENCH)
	mkdir -p $(REVISION_BENCH)
	python3 model/test_model.py > $(REVISION_BENCH)/model.log 2>&1 || { cat $(REVISION_BENCH)/model.log; exit 1; }
	tail -1 $(REVISION_BENCH)/model.log
	$(call build_bench,$(REVISION_BENCH)/program,tests/trace/port_trace.sv tests/trace/trace_bind.sv) \
		|| { tail -20 $(REVISION_BENCH)/program/build.log; exit 1; }
	scripts/port_traces.sh record $(REVISION_BENCH)/program/bench $(REVISION_BENCH)/traces $(REVISION_BENCH)/runs
	timeout 300 $(REVISION_BENCH)/program/bench $(REVISION_RUN) +period_ns=12.12 \
		+trace_file=$(REVISION_BENCH)/runs/test_ceiling.trace > $(REVISION_BENCH)/runs/test_ceiling.log 2>&1; \
		grep -E '^(run|FIGURE|ERROR|BENCH)' $(REVISION_BENCH)/runs/test_ceiling.log; \
		grep -q '^BENCH PASS' $(REVISION_BENCH)/runs/test_ceiling.log
