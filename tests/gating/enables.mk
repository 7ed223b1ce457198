# ----------------------------------------------------------------------
# enables.mk
# Gated units proved against release 1.0
# ----------------------------------------------------------------------

.PHONY: gate-equivalence gate-equivalence-negative soft-write-proof soft-write-proof-negative

GATE_REFERENCE := d2fc233
GATE_DIR       := $(BUILD)/gate_equiv
GATED_UNITS    := cic_decimator survivor_store traceback hypothesis_control soft_stream sample_ring

# The SRAM wrappers are black boxes here, because their port gates are
# proved on their own. Output ports that a unit gained after release 1.0
# are listed as NEW_OUTPUTS_unit and are left out of its proof.
WRAPPERS_survivor_store := sram_256x32
WRAPPERS_sample_ring    := sram_512x32
NEW_OUTPUTS_sample_ring := reading_delay

# The traceback's soft write registers loaded on every edge in release 1.0
# and load only on the steps that are written now. The reference takes that
# load condition here, and make soft-write-proof shows that the soft bank
# sees the same words.
EDIT_traceback := s/^\( *\)\(soft_write_\(step\|data\) <= .*\)$$/\1if (soft_real) \2/

# ======================================================================
# Proofs
# ======================================================================

gate-equivalence: $(addprefix gate-proof-,$(GATED_UNITS))

gate-proof-%:
	$(call prove_gated_unit,$*,$(GATE_REFERENCE),rtl/$*.sv,$(WRAPPERS_$*),$(NEW_OUTPUTS_$*),$(GATE_DIR)/$*,equal,$(EDIT_$*))

# ======================================================================
# Negative runs
# ======================================================================

# One gate of each unit gets a narrower or a wrong enable in a copy, and
# the proof of that copy must find the difference.
CHANGED_cic_decimator      := s/(integrated_valid | integrated_clear)/(integrated_valid)/
CHANGED_survivor_store     := s/\.enable      (decision_valid)/.enable      (decision_valid \& ~decision_first)/
CHANGED_traceback          := s/\.enable      (capture)/.enable      (decision_valid \& decision_last)/
CHANGED_hypothesis_control := s/(score_valid \& best_better)/(score_valid \& (score < best_score[forward_slot]))/
CHANGED_soft_stream        := s/(stream_start | (beat_ready \& output_free))/(beat_ready \& output_free)/
CHANGED_sample_ring        := s/(hyp_start | reading)/(reading)/

gate-equivalence-negative: $(addprefix gate-negative-,$(GATED_UNITS))

gate-negative-%:
	rm -rf $(GATE_DIR)/negative/$*_copy && mkdir -p $(GATE_DIR)/negative/$*_copy
	sed '$(CHANGED_$*)' rtl/$*.sv > $(GATE_DIR)/negative/$*_copy/$*.sv
	! cmp -s rtl/$*.sv $(GATE_DIR)/negative/$*_copy/$*.sv || { echo "$*: no enable was changed"; exit 1; }
	$(call prove_gated_unit,$*,$(GATE_REFERENCE),$(GATE_DIR)/negative/$*_copy/$*.sv,$(WRAPPERS_$*),$(NEW_OUTPUTS_$*),$(GATE_DIR)/negative/$*,unequal,$(EDIT_$*))

# ======================================================================
# Soft write words
# ======================================================================

# The traceback reference with the soft write load condition, from the
# proof above, must give the soft bank release 1.0's word whenever it
# writes. A load condition that drops a written step must fail.
SOFT_WRITE_DIR := $(GATE_DIR)/soft_write

# $(call prove_soft_write,REFERENCE_UNIT,FOLDER)
define prove_soft_write
	rm -rf $(2) && mkdir -p $(2)
	cp tests/gating/soft_write/soft_write.sby tests/gating/soft_write/soft_write_check.sv $(2)/
	cp $(GATE_DIR)/traceback/reference_pkg.sv $(2)/
	cp $(1) $(2)/reference_unit.sv
	(cd $(2) && timeout 600 sby -f soft_write.sby > sby.log 2>&1); tail -1 $(2)/sby.log
endef

soft-write-proof: gate-proof-traceback
	$(call prove_soft_write,$(GATE_DIR)/traceback/reference_unit.sv,$(SOFT_WRITE_DIR))
	grep -q 'DONE (PASS' $(SOFT_WRITE_DIR)/sby.log

soft-write-proof-negative: gate-proof-traceback
	sed 's/if (soft_real) soft_write_data/if (soft_real \& soft_bit) soft_write_data/' \
		$(GATE_DIR)/traceback/reference_unit.sv > $(GATE_DIR)/soft_write_wrong.sv
	! cmp -s $(GATE_DIR)/traceback/reference_unit.sv $(GATE_DIR)/soft_write_wrong.sv
	$(call prove_soft_write,$(realpath $(GATE_DIR))/soft_write_wrong.sv,$(SOFT_WRITE_DIR)_negative)
	grep -q 'DONE (FAIL' $(SOFT_WRITE_DIR)_negative/sby.log
