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
SIMULATOR_TOOL   := poppy

# Four-state runs of the scan and reset checks.
SIMULATE := tools/simulate.sh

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
# Clock tree
# ======================================================================

# The tree builder of laypnr spends skew on purpose where a path gains by
# it, and its timing repair then moves registers between leaves. A limit
# of zero builds every branch level and keeps repair off the tree. With
# rules on every level above the leaves, rather than on the upper half,
# the routed skew of clk at ss fell from 0.319 to 0.300 ns in an
# otherwise equal build. The builder's other flags of the stock flow are
# its defaults.
export CTS_ARGS := -max_skew 0 -apply_ndr full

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

# ======================================================================
# Simulation
# ======================================================================

CELL_MODELS := $(KIT)/sky130_fd_sc_hd/verilog/primitives.v $(KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v

# $(call build_bench,FOLDER,EXTRA_FILES): the testbench as one program,
# with the quiet SRAM models and the kit's cell models.
build_bench = $(call build_bench_top,$(1),$(TOP)_tb,$(BENCH_FILES) $(2))

# $(call build_bench_top,FOLDER,TOP_MODULE,FILES): another testbench top
# with the design and the same models.
build_bench_top = mkdir -p $(1) && $(SIMULATOR_TOOL) verilate --binary --timing --timescale 1ns/1ps \
	-Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
	-DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique --assert \
	--top-module $(2) --Mdir $(1) -o bench -j 2 -O1 \
	$(RTL_FILES) $(wildcard tb/models/*.sv) $(CELL_MODELS) $(3) > $(1)/build.log 2>&1

# ======================================================================
# Equivalence of a restructured unit
# ======================================================================

UNIT_EQUIV_DIR = $(realpath $(BUILD))/unit_equiv

# $(call prove_unit,MODULE,COMMIT,CLOCK): the unit as it is now, after
# synthesis, against the unit's RTL at COMMIT, register by register.
define prove_unit
	rm -rf $(UNIT_EQUIV_DIR)/$(1) && mkdir -p $(UNIT_EQUIV_DIR)/$(1)/inputs
	git show $(2):rtl/$(1).sv > $(UNIT_EQUIV_DIR)/$(1)/reference_unit.sv
	$(SYNTHESIS_TOOL) ref --top $(1) --lib $(SLOW_LIB) -o $(UNIT_EQUIV_DIR)/$(1)/inputs/reference.v \
		rtl/sova_pkg.sv $(UNIT_EQUIV_DIR)/$(1)/reference_unit.sv > $(UNIT_EQUIV_DIR)/$(1)/reference.log 2>&1
	$(SYNTHESIS_TOOL) tools/synth.tcl top $(1) out $(UNIT_EQUIV_DIR)/$(1)/synth \
		libs "$(SLOW_LIB)" tech_lef $(TECH_LEF) lefs "$(CELL_LEF)" files "rtl/sova_pkg.sv rtl/$(1).sv" \
		> $(UNIT_EQUIV_DIR)/$(1)/synth.log 2>&1
	cp $(UNIT_EQUIV_DIR)/$(1)/synth/$(1).v $(UNIT_EQUIV_DIR)/$(1)/inputs/netlist.v
	cp -r $(UNIT_EQUIV_DIR)/$(1)/synth/stages $(UNIT_EQUIV_DIR)/$(1)/inputs/stages
	printf '%s\n' \
		"input_paths:" \
		"  - ['inputs/reference.v', 'inputs/reference.v.boxes']" \
		"  - ['inputs/netlist.v', 'inputs/reference.v.boxes']" \
		"verilog_design1_top: '$(1)'" \
		"verilog_design2_top: '$(1)'" \
		"liberty_files: ['$(realpath $(SLOW_LIB))']" \
		"mode: strict" \
		"golden_x: free" \
		"coarse_cells: true" \
		"clock: [$(3)]" \
		"hints: ['inputs/stages']" \
		"threads: 2" \
		"budget_wall_s: 1200" \
		"report_json: report.json" \
		> $(UNIT_EQUIV_DIR)/$(1)/job.yaml
	cd $(UNIT_EQUIV_DIR)/$(1) && $(EQUIVALENCE_TOOL) --config job.yaml > equiv.log 2>&1 \
		|| { tail -20 $(UNIT_EQUIV_DIR)/$(1)/equiv.log; exit 1; }
	grep -m1 'Verdict' $(UNIT_EQUIV_DIR)/$(1)/equiv.log
endef

# ======================================================================
# Equivalence of a gated unit
# ======================================================================

# $(call prove_gated_unit,MODULE,COMMIT,SOURCE,WRAPPERS,OUTPUTS,FOLDER,OUTCOME,EDIT):
# the unit in SOURCE, after synthesis, against the unit's RTL at COMMIT,
# register by register, with every clock gate taken as the load enable of
# its flip-flops. OUTCOME is equal, or unequal for a negative run, and any
# other verdict fails. The reference gets the scan enable port and the
# wrapper pins that the gated unit has. WRAPPERS are black boxes in both,
# so their pins are compared and their outputs are shared. OUTPUTS are
# ports that the unit has gained since COMMIT, and they are taken off the
# netlist. EDIT is a sed script that gives a register of the reference
# the load condition of its gate, where release 1.0 loaded it on every
# edge and a proof of its own shows that the change is unseen. The
# checker runs in the real folder, because it refuses paths through links.
define prove_gated_unit
	rm -rf $(6) && mkdir -p $(6)/inputs $(6)/boxes
	git show $(2):rtl/sova_pkg.sv > $(6)/reference_pkg.sv
	git show $(2):rtl/$(1).sv \
		| sed -e 's/^\( *\)input\( *\)logic\( *\)rst_n,$$/&\n\1input\2logic\3scan_en,/' \
		      -e 's/^\( *\)\.clk\( *\)(clk),$$/&\n\1.rst_n   (rst_n),\n\1.scan_en (scan_en),/' \
		      $(if $(8),-e '$(8)') \
		> $(6)/reference_unit.sv
	for wrapper in $(4); do sed 's/^module /(* blackbox *) module /' rtl/$$wrapper.sv > $(6)/boxes/$$wrapper.sv; done
	$(SYNTHESIS_TOOL) ref --top $(1) --lib $(SLOW_LIB) -o $(6)/inputs/reference.v \
		$(6)/reference_pkg.sv $(foreach wrapper,$(4),$(6)/boxes/$(wrapper).sv) $(6)/reference_unit.sv \
		> $(6)/reference.log 2>&1 || { tail -20 $(6)/reference.log; exit 1; }
	$(SYNTHESIS_TOOL) tools/synth.tcl top $(1) out $(6)/synth \
		libs "$(SLOW_LIB)" tech_lef $(TECH_LEF) lefs "$(CELL_LEF)" \
		files "rtl/sova_pkg.sv rtl/clock_gate.sv $(foreach wrapper,$(4),$(6)/boxes/$(wrapper).sv) $(3)" \
		> $(6)/synth.log 2>&1 || { tail -20 $(6)/synth.log; exit 1; }
	cp $(6)/synth/$(1).v $(6)/inputs/netlist.v
	for port in $(5); do \
		python3 scripts/drop_port.py $(6)/inputs/netlist.v $$port > $(6)/netlist.v && mv $(6)/netlist.v $(6)/inputs/netlist.v || exit 1; \
	done
	cp -r $(6)/synth/stages $(6)/inputs/stages
	printf '%s\n' \
		"input_paths:" \
		"  - ['inputs/reference.v', 'inputs/reference.v.boxes']" \
		"  - ['inputs/netlist.v', 'inputs/reference.v.boxes']" \
		"verilog_design1_top: '$(1)'" \
		"verilog_design2_top: '$(1)'" \
		"liberty_files: ['$(realpath $(SLOW_LIB))']" \
		"mode: strict" \
		"registers: paired" \
		"clock_gates: as_enables" \
		"golden_x: free" \
		"coarse_cells: true" \
		"clock: [clk]" \
		"constants: {scan_en: 0}" \
		"hints: ['inputs/stages']" \
		"threads: 2" \
		"budget_wall_s: 1200" \
		"report_json: report.json" \
		> $(6)/job.yaml
	cd $$(realpath $(6)) && start=$$(date +%s); \
		$(EQUIVALENCE_TOOL) --config job.yaml > equiv.log 2>&1; status=$$?; \
		echo "$(1): $$(grep -m1 -o 'Verdict: .*' equiv.log || echo 'no verdict') ($$(( $$(date +%s) - start )) s)"; \
		test $$status -eq $(if $(filter unequal,$(7)),1,0)
endef

# ======================================================================
# Equivalence of a unit across releases
# ======================================================================

# $(call prove_revised_unit,MODULE,COMMIT,SOURCE,FOLDER,OUTCOME,CLOCKS):
# the unit in SOURCE, after synthesis, against the unit's RTL at COMMIT,
# register by register, where both have the same clock gates. Packages
# and the gate wrapper come from the same commit as each side. OUTCOME is
# equal, or unequal for a negative run, and any other verdict fails.
define prove_revised_unit
	rm -rf $(4) && mkdir -p $(4)/inputs $(4)/reference
	for file in sova_pkg sova_tables_pkg clock_gate $(1); do git show $(2):rtl/$$file.sv > $(4)/reference/$$file.sv || exit 1; done
	$(SYNTHESIS_TOOL) ref --top $(1) --lib $(SLOW_LIB) -o $(4)/inputs/reference.v \
		$(foreach file,sova_pkg sova_tables_pkg clock_gate $(1),$(4)/reference/$(file).sv) \
		> $(4)/reference.log 2>&1 || { tail -20 $(4)/reference.log; exit 1; }
	$(SYNTHESIS_TOOL) tools/synth.tcl top $(1) out $(4)/synth \
		libs "$(SLOW_LIB)" tech_lef $(TECH_LEF) lefs "$(CELL_LEF)" \
		files "rtl/sova_pkg.sv rtl/sova_tables_pkg.sv rtl/clock_gate.sv $(3)" \
		> $(4)/synth.log 2>&1 || { tail -20 $(4)/synth.log; exit 1; }
	cp $(4)/synth/$(1).v $(4)/inputs/netlist.v
	cp -r $(4)/synth/stages $(4)/inputs/stages
	printf '%s\n' \
		"input_paths:" \
		"  - ['inputs/reference.v', 'inputs/reference.v.boxes']" \
		"  - ['inputs/netlist.v', 'inputs/reference.v.boxes']" \
		"verilog_design1_top: '$(1)'" \
		"verilog_design2_top: '$(1)'" \
		"liberty_files: ['$(realpath $(SLOW_LIB))']" \
		"mode: strict" \
		"registers: paired" \
		"clock_gates: as_enables" \
		"golden_x: free" \
		"coarse_cells: true" \
		"clock: [$(6)]" \
		"control_rule: off" \
		"constants: {scan_en: 0}" \
		"hints: ['inputs/stages']" \
		"threads: 2" \
		"budget_wall_s: 1200" \
		"report_json: report.json" \
		> $(4)/job.yaml
	cd $$(realpath $(4)) && start=$$(date +%s); \
		$(EQUIVALENCE_TOOL) --config job.yaml > equiv.log 2>&1; status=$$?; \
		echo "$(1): $$(grep -m1 -o 'Verdict: .*' equiv.log || echo 'no verdict') ($$(( $$(date +%s) - start )) s)"; \
		test $$status -eq $(if $(filter unequal,$(5)),1,0)
endef
