# ----------------------------------------------------------------------
# power.mk
# Bank load duty on the workload run
# ----------------------------------------------------------------------

.PHONY: bank-activity

# The banks are measured on release 1.0's RTL, before they were gated.
POWER_DIR       := $(BUILD)/power
POWER_REFERENCE := d2fc233

# The port assertions bind to the wrappers of release 1.1 and stay out.
bank-activity: RTL_FILES := $(patsubst rtl/%,$(POWER_DIR)/reference/rtl/%,$(RTL_FILES))
bank-activity: BENCH_FILES := $(filter-out tests/assertions/sram_port_assertions.sv,$(BENCH_FILES))
bank-activity:
	rm -rf $(POWER_DIR)/reference $(POWER_DIR)/program && mkdir -p $(POWER_DIR)/reference
	git archive $(POWER_REFERENCE) rtl | tar -x -C $(POWER_DIR)/reference
	$(call build_bench,$(POWER_DIR)/program,tests/power/bank_activity.sv) \
		|| { tail -20 $(POWER_DIR)/program/build.log; exit 1; }
	timeout 300 $(POWER_DIR)/program/bench +test=workload +period_ns=12.12 > $(POWER_DIR)/workload.log 2>&1
	grep -q '^BENCH PASS' $(POWER_DIR)/workload.log
	python3 tests/power/bank_table.py $(POWER_DIR)/workload.log | tee $(POWER_DIR)/bank_activity.rst
