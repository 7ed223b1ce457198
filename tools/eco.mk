# ----------------------------------------------------------------------
# eco.mk
# Command line of the unit synthesis for the ECO count
# ----------------------------------------------------------------------

# $(call synthesize_unit,FOLDER,MODULE,FILES): one module alone and without
# constraints, so that its cells follow from its logic and not from a
# timing repair.
synthesize_unit = mkdir -p $(1) && $(SYNTHESIS_TOOL) tools/synth.tcl top $(2) out $(1) \
	libs "$(SLOW_LIB)" tech_lef $(TECH_LEF) lefs "$(CELL_LEF)" files "$(3)" > $(1)/synth.log 2>&1
