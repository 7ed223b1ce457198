# ----------------------------------------------------------------------
# eco.mk
# Synthesis and proof command lines of the ECO
# ----------------------------------------------------------------------

# $(call synthesize_unit,FOLDER,MODULE,FILES): one module alone and without
# constraints, so that its cells follow from its logic and not from a
# timing repair.
synthesize_unit = mkdir -p $(1) && $(SYNTHESIS_TOOL) tools/synth.tcl top $(2) out $(1) \
	libs "$(SLOW_LIB)" tech_lef $(TECH_LEF) lefs "$(CELL_LEF)" files "$(3)" > $(1)/synth.log 2>&1

# $(call synthesize_clamp_spares,FOLDER): the clamp of one state on the
# general spare types alone, from which the spare mix is derived.
synthesize_clamp_spares = mkdir -p $(1) && barred=$$(python3 eco/spare_mix.py barred --lib $(SLOW_LIB)) \
	&& $(SYNTHESIS_TOOL) --top metric_clamp --lib $(SLOW_LIB) --lef $(TECH_LEF) \
	--sdc eco/metric_clamp.sdc --same-polarity --threads 4 $$(printf -- '--dont-use %s ' $$barred) \
	-o $(1)/metric_clamp.v eco/metric_clamp.sv > $(1)/synth.log 2>&1

# ======================================================================
# Checks of the ECO revision
# ======================================================================

# $(call prove_revision,NETLIST,RTL_FILES,STAGES,FOLDER): as prove, for a
# revision whose RTL and synthesis stages lie outside the project's own
# folders. FOLDER must be a real path, because the checker refuses links.
define prove_revision
	rm -rf $(4) && mkdir -p $(4)/inputs
	$(SYNTHESIS_TOOL) ref --top $(TOP) $(foreach lib,$(SLOW_LIB) $(SRAM_LIBS),--lib $(lib)) \
		--remove-port scan_out --findings $(4)/inputs/reference.found \
		-o $(4)/inputs/reference.v $(2) > $(4)/reference.log 2>&1 \
		|| { tail -20 $(4)/reference.log; exit 1; }
	python3 scripts/drop_port.py $(1) scan_out > $(4)/inputs/netlist.v
	cp -r $(3) $(4)/inputs/stages
	printf '%s\n' \
		"input_paths:" \
		"  - ['inputs/reference.v', 'inputs/reference.v.boxes']" \
		"  - ['inputs/netlist.v', 'inputs/reference.v.boxes']" \
		"verilog_design1_top: '$(TOP)'" \
		"verilog_design2_top: '$(TOP)'" \
		"liberty_files:" $(foreach lib,$(realpath $(SLOW_LIB) $(SRAM_LIBS)),"  - '$(lib)'") \
		"mode: replace" \
		"golden_x: free" \
		"coarse_cells: true" \
		"clock: [clk, ring_clk]" \
		"constants: {scan_en: 0}" \
		"control_rule: off" \
		"hints: ['inputs/stages']" \
		"threads: 2" \
		"budget_wall_s: 1800" \
		"report_json: report.json" \
		> $(4)/job.yaml
	cd $(4) && $(EQUIVALENCE_TOOL) --config job.yaml > equiv.log 2>&1 \
		|| { tail -20 $(4)/equiv.log; exit 1; }
	grep -m1 'Verdict' $(4)/equiv.log
endef
