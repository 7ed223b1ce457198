# ----------------------------------------------------------------------
# tools.mk
# Programs and command lines behind each build step
# ----------------------------------------------------------------------

# ======================================================================
# Programs
# ======================================================================

SYNTHESIS_TOOL   := gatesyn
ROUTER_TOOL      := laypnr
EQUIVALENCE_TOOL := eqcheck

# The flow runs every layout step in the router.
export OPENROAD_EXE := $(shell command -v $(ROUTER_TOOL))

# ======================================================================
# Synthesis
# ======================================================================

# $(call synthesize,FOLDER,UNITS): UNITS 1 keeps every module, for the
# count by unit.
synthesize = $(SYNTHESIS_TOOL) tools/synth.tcl \
	top $(TOP) out $(1) units $(2) sdc $(FUNC_SDC) \
	libs "$(SLOW_LIB) $(SRAM_LIBS)" tech_lef $(TECH_LEF) lefs "$(CELL_LEF) $(SRAM_LEFS)" \
	files "$(RTL_FILES)" > $(1)/synth.log 2>&1

# ======================================================================
# Router scripts
# ======================================================================

# $(call route_script,SCRIPT,LOG,THREADS): a script of OpenROAD commands.
route_script = $(ROUTER_TOOL) -no_init -no_splash -threads $(3) -exit $(1) > $(2) 2>&1

# ======================================================================
# Equivalence
# ======================================================================

# The checker refuses paths through links and inputs in its own folder,
# so it runs in the real folder with its inputs one level below.
EQUIV_DIR = $(realpath $(BUILD))/equiv

# $(call prove,NETLIST): the layout's netlist against the RTL, with
# scan held off and the scan outputs taken off both designs.
define prove
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/inputs
	$(SYNTHESIS_TOOL) ref --top $(TOP) $(foreach lib,$(SLOW_LIB) $(SRAM_LIBS),--lib $(lib)) \
		--remove-port scan_out --findings $(EQUIV_DIR)/inputs/reference.found \
		-o $(EQUIV_DIR)/inputs/reference.v $(RTL_FILES) > $(EQUIV_DIR)/reference.log 2>&1
	python3 scripts/drop_port.py $(1) scan_out > $(EQUIV_DIR)/inputs/netlist.v
	cp -r $(BUILD)/synth/stages $(EQUIV_DIR)/inputs/stages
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
		"budget_wall_s: 900" \
		"report_json: report.json" \
		> $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIVALENCE_TOOL) --config job.yaml > equiv.log 2>&1 \
		|| { tail -20 $(EQUIV_DIR)/equiv.log; exit 1; }
	tail -3 $(EQUIV_DIR)/equiv.log
endef
