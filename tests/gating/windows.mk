# ----------------------------------------------------------------------
# windows.mk
# Window proofs of the gated front-end units
# ----------------------------------------------------------------------

.PHONY: window-proofs window-proofs-negative

WINDOW_DIR     := $(BUILD)/windows
WINDOW_RELEASE := d2fc233
WINDOW_LIMIT   := 1200
WINDOW_UNITS   := nco timing_interpolator derotator matched_filter branch_metric
WINDOW_RUN     := tests/gating/windows/run_proofs.sh

WINDOW_PROOFS := nco_accumulator nco_window interpolator_stage interpolator_window \
	derotator_window filter_window front_stage scenarios

WINDOW_WRONG := nco_window_wrong interpolator_stage_wrong interpolator_window_wrong \
	derotator_window_wrong filter_window_wrong front_stage_wrong

# Release 1.2 selects the first symbol's rounding constant after the
# differential products. On that unit the front window proof had no
# answer within 1,200 s, because the solver must then equate products of
# a zeroed operand with a zero after the product. make front-equivalence
# proves the 1.2 unit equal to the 1.1 unit register by register in every
# cycle, so the front window proof takes the 1.1 unit beside the RTL of
# the tree, and the two proofs together give 1.2 against release 1.0.
WINDOW_FRONT_RELEASE := 5fe03b9
WINDOW_FRONT_PROOFS  := front_window
WINDOW_FRONT_WRONG   := front_window_wrong

define window_front_rtl
	rm -rf $(WINDOW_DIR)/front_rtl && mkdir -p $(WINDOW_DIR)/front_rtl
	cp rtl/*.sv $(WINDOW_DIR)/front_rtl/
	git show $(WINDOW_FRONT_RELEASE):rtl/branch_metric.sv > $(WINDOW_DIR)/front_rtl/branch_metric.sv
endef

# ======================================================================
# Release 1.0 units
# ======================================================================

# Each unit of the release is renamed, so that it stands beside the
# gated one in a proof.
define window_references
	rm -rf $(WINDOW_DIR)/reference && mkdir -p $(WINDOW_DIR)/reference
	for unit in $(WINDOW_UNITS); do \
		reference=$(WINDOW_DIR)/reference/$${unit}_reference.sv; \
		git show $(WINDOW_RELEASE):rtl/$$unit.sv | sed "s/^module $$unit\$$/module $${unit}_reference/" > $$reference; \
		grep -q "^module $${unit}_reference\$$" $$reference || { echo "$$reference: module not renamed"; exit 1; }; \
	done
endef

# ======================================================================
# Proofs
# ======================================================================

window-proofs:
	$(window_references)
	$(window_front_rtl)
	status=0; \
	WINDOW_RTL=$(CURDIR)/rtl WINDOW_REFERENCE=$(abspath $(WINDOW_DIR)/reference) \
		$(WINDOW_RUN) pass $(WINDOW_DIR)/proofs $(WINDOW_LIMIT) $(WINDOW_PROOFS) || status=1; \
	WINDOW_RTL=$(abspath $(WINDOW_DIR)/front_rtl) WINDOW_REFERENCE=$(abspath $(WINDOW_DIR)/reference) \
		$(WINDOW_RUN) pass $(WINDOW_DIR)/front_proofs $(WINDOW_LIMIT) $(WINDOW_FRONT_PROOFS) || status=1; \
	exit $$status

# ======================================================================
# Negative runs
# ======================================================================

# Every window proof runs once more with a wrong window, and the
# accumulator proof with an enable that misses the first read of each
# hypothesis, on a copy of the RTL. Each must fail.
window-proofs-negative:
	$(window_references)
	$(window_front_rtl)
	rm -rf $(WINDOW_DIR)/wrong_rtl && mkdir -p $(WINDOW_DIR)/wrong_rtl
	cp rtl/*.sv $(WINDOW_DIR)/wrong_rtl/
	sed -i 's/\.enable      (nco_enable),/.enable      (nco_enable \& ~nco_start),/' $(WINDOW_DIR)/wrong_rtl/nco.sv
	grep -q 'nco_enable & ~nco_start' $(WINDOW_DIR)/wrong_rtl/nco.sv
	status=0; \
	WINDOW_RTL=$(CURDIR)/rtl WINDOW_REFERENCE=$(abspath $(WINDOW_DIR)/reference) \
		$(WINDOW_RUN) fail $(WINDOW_DIR)/negative $(WINDOW_LIMIT) $(WINDOW_WRONG) || status=1; \
	WINDOW_RTL=$(abspath $(WINDOW_DIR)/front_rtl) WINDOW_REFERENCE=$(abspath $(WINDOW_DIR)/reference) \
		$(WINDOW_RUN) fail $(WINDOW_DIR)/front_negative $(WINDOW_LIMIT) $(WINDOW_FRONT_WRONG) || status=1; \
	WINDOW_RTL=$(abspath $(WINDOW_DIR)/wrong_rtl) WINDOW_REFERENCE=$(abspath $(WINDOW_DIR)/reference) \
		$(WINDOW_RUN) fail $(WINDOW_DIR)/negative_enable $(WINDOW_LIMIT) nco_accumulator || status=1; \
	exit $$status
