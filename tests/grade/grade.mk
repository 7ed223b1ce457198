# ----------------------------------------------------------------------
# grade.mk
# Restructured units proved against release 1.1
# ----------------------------------------------------------------------

.PHONY: front-equivalence front-equivalence-negative

GRADE_REFERENCE := 5fe03b9
GRADE_DIR       := $(BUILD)/grade_equiv
REVISED_UNITS   := branch_metric

# Clocks of each unit's registers. The gates inside a unit are taken as
# the load enables of their registers on both sides.
CLOCKS_branch_metric := clk, trellis_clk

front-equivalence: $(addprefix revised-proof-,$(REVISED_UNITS))

revised-proof-%:
	$(call prove_revised_unit,$*,$(GRADE_REFERENCE),rtl/$*.sv,$(GRADE_DIR)/$*,equal,$(CLOCKS_$*))

# A copy whose first symbol keeps the previous sample as its reference
# must differ from release 1.1.
CHANGED_branch_metric := s/filtered_first ? ROUNDING : product_sum_real/product_sum_real/

front-equivalence-negative: $(addprefix revised-negative-,$(REVISED_UNITS))

revised-negative-%:
	rm -rf $(GRADE_DIR)/negative/$*_copy && mkdir -p $(GRADE_DIR)/negative/$*_copy
	sed '$(CHANGED_$*)' rtl/$*.sv > $(GRADE_DIR)/negative/$*_copy/$*.sv
	! cmp -s rtl/$*.sv $(GRADE_DIR)/negative/$*_copy/$*.sv || { echo "$*: the copy was not changed"; exit 1; }
	$(call prove_revised_unit,$*,$(GRADE_REFERENCE),$(GRADE_DIR)/negative/$*_copy/$*.sv,$(GRADE_DIR)/negative/$*,unequal,$(CLOCKS_$*))
