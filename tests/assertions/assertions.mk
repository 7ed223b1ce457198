# ----------------------------------------------------------------------
# assertions.mk
# Bench assertions and their negative runs
# ----------------------------------------------------------------------

.PHONY: assertions-program assertions-negative

# The assertions are bound into units of the RTL. The sign-off command's
# design check refuses a bind among the bench's own files, so they join
# every build of the bench that the project makes itself instead.
ASSERTION_FILES := tb/sova_assertions.sv tests/assertions/sram_port_assertions.sv
BENCH_FILES     += $(ASSERTION_FILES)

ASSERTIONS_DIR := build/asserts

# ======================================================================
# Bench on a copy of the RTL
# ======================================================================

# ASSERTIONS_RTL stands in for rtl/, so that a changed copy is built as
# the design with the bench and its assertions.
ASSERTIONS_RTL     ?= rtl
ASSERTIONS_PROGRAM ?= $(ASSERTIONS_DIR)/program

assertions-program: RTL_FILES := $(patsubst rtl/%,$(ASSERTIONS_RTL)/%,$(RTL_FILES))
assertions-program:
	rm -rf $(ASSERTIONS_PROGRAM)
	$(call build_bench,$(ASSERTIONS_PROGRAM),) || { tail -20 $(ASSERTIONS_PROGRAM)/build.log; exit 1; }

# ======================================================================
# Negative runs
# ======================================================================

assertions-negative:
	tests/assertions/check_negative.sh $(ASSERTIONS_DIR)/negative
