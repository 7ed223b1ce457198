# ----------------------------------------------------------------------
# shift_reset.mk
# Traffic across a scan shift and core reset
# ----------------------------------------------------------------------

.PHONY: bench-shift-reset bench-shift-reset-negative shift-reset-program

SHIFT_RESET_DIR     := build/shift_reset
SHIFT_RESET_PERIODS := 12.12 11.11
SHIFT_RESET_CASE    := +case=tests/cases/shift_reset

# The shift starts a number of cycles after the last sample before it,
# while the last burst is still searched. The search goes on through the
# shift, and with the tail check gated by the core reset alone the check
# fails on the first functional edge after the shift for 144 to 149
# cycles, and within the shift from 150 cycles on, at both periods. At
# 120 cycles it stays quiet, so that run only shows the mended RTL passing.
SHIFT_RESET_AFTER  := $(SHIFT_RESET_CASE) +seed=1 +delay=146
SHIFT_RESET_WITHIN := $(SHIFT_RESET_CASE) +seed=2 +delay=220
SHIFT_RESET_EARLY  := $(SHIFT_RESET_CASE) +seed=3 +delay=120

# ======================================================================
# Bench on the RTL or a copy
# ======================================================================

# SHIFT_RESET_RTL stands in for rtl/, so that a patched copy is built as
# the design with the bench and its assertions.
SHIFT_RESET_RTL     ?= rtl
SHIFT_RESET_PROGRAM ?= $(SHIFT_RESET_DIR)/program

shift-reset-program: RTL_FILES := $(patsubst rtl/%,$(SHIFT_RESET_RTL)/%,$(RTL_FILES))
shift-reset-program:
	rm -rf $(SHIFT_RESET_PROGRAM)
	$(call build_bench_top,$(SHIFT_RESET_PROGRAM),shift_reset_tb,tests/shift_reset/shift_reset_tb.sv $(ASSERTION_FILES)) \
		|| { tail -20 $(SHIFT_RESET_PROGRAM)/build.log; exit 1; }

# ======================================================================
# Runs
# ======================================================================

bench-shift-reset:
	tests/shift_reset/run_shift_reset.sh $(SHIFT_RESET_DIR)/rtl - - "$(SHIFT_RESET_AFTER);$(SHIFT_RESET_WITHIN);$(SHIFT_RESET_EARLY)" \
		$(SHIFT_RESET_PERIODS)

# With the tail check gated by the core reset alone, the case must fail on
# that check first.
bench-shift-reset-negative: bench-shift-reset
	tests/shift_reset/run_shift_reset.sh $(SHIFT_RESET_DIR)/tail_gate_reset_only \
		tests/shift_reset/tail_gate_reset_only.patch tail_kept_until_used "$(SHIFT_RESET_AFTER);$(SHIFT_RESET_WITHIN)" \
		$(SHIFT_RESET_PERIODS)
