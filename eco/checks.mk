# ----------------------------------------------------------------------
# checks.mk
# Checks of the ECO revision
# ----------------------------------------------------------------------

.PHONY: eco-own-checks eco-checks-negative eco-check-spares eco-check-leaves eco-check-clock-wires
.PHONY: eco-check-held-wires eco-scan-shift eco-equivalence
.PHONY: eco-four-state eco-power-sources eco-check-floorplan eco-ceiling-gates eco-antenna-negative
.PHONY: eco-bench-shift-reset

# The checks read what eco-layout and eco-sources built and never build
# it themselves, so a missing input fails the check that reads it.
ECO_CHECKS := build/ecochecks

ECO_SYNTH_DIR   = $(ECO_BUILD)/synth
ECO_NETLIST     = $(ECO_FINAL)/$(TOP).v
ECO_CHAIN_FILE  = $(ECO_FINAL)/scan_chains.tsv
BASE_CHAIN_FILE = $(ORFS_RESULTS)/scan_chains.tsv
ECO_LEFS        = $(CELL_LEF) $(SRAM_LEFS)
ECO_CHANGES     = $(ECO_LAYOUT)/changes.tsv

# ======================================================================
# Layout changes
# ======================================================================

# Spares whose pins the ECO changed, against the change list, and at
# least half of each type left over the block and in the reliability
# groups. Added or moved cells are sign-off's frozen check.
eco-check-spares: eco/check_spares.py eco/change_list.py eco/def_reader.py
	python3 eco/check_spares.py --base $(FINAL_DIR)/$(TOP).def --eco $(ECO_FINAL)/$(TOP).def --changes $(ECO_CHANGES)

# The ceiling flops on their ring clock leaves of the base in both layouts,
# and every clock net with exactly its base loads and cells.
eco-check-leaves: eco/check_leaves.py eco/change_list.py eco/def_reader.py $(SRAM_LEFS)
	python3 eco/check_leaves.py --base $(FINAL_DIR)/$(TOP).def --eco $(ECO_FINAL)/$(TOP).def --lef $(ECO_LEFS) \
		--changes $(ECO_CHANGES)

# Every clock net wired as in the base, but a ring clock leaf of the
# ring's head or of a ceiling flop that gains sinks.
eco-check-clock-wires: eco/check_clock_wires.py eco/change_list.py eco/def_reader.py $(SRAM_LEFS)
	python3 eco/check_clock_wires.py --base $(FINAL_DIR)/$(TOP).def --eco $(ECO_FINAL)/$(TOP).def --lef $(ECO_LEFS) \
		--changes $(ECO_CHANGES)

# Every net, supplies included, wired as in the base, but those that the
# change list names as rerouted.
eco-check-held-wires: eco/check_held_wires.py eco/change_list.py eco/def_reader.py
	python3 eco/check_held_wires.py --base $(FINAL_DIR)/$(TOP).def --eco $(ECO_FINAL)/$(TOP).def \
		--changes $(ECO_CHANGES)

# Supply feed points of the ECO database against the revision's sign-off
# configuration.
eco-power-sources: flow/power_sources.tcl
	mkdir -p $(ECO_CHECKS)/power_sources
	test -f $(ECO_FINAL)/$(TOP).odb
	SOURCES_DB=$(ECO_FINAL)/$(TOP).odb SOURCES_OUT=$(ECO_CHECKS)/power_sources/power_sources.toml \
		$(call route_script,flow/power_sources.tcl,$(ECO_CHECKS)/power_sources/power_sources.log,2) \
		|| { tail -20 $(ECO_CHECKS)/power_sources/power_sources.log; exit 1; }
	grep '^Power sources' $(ECO_CHECKS)/power_sources/power_sources.log
	python3 -c 'import sys, tomllib; \
		found = tomllib.load(open(sys.argv[1], "rb"))["sources"]; \
		listed = tomllib.load(open(sys.argv[2], "rb")).get("power", {}).get("sources"); \
		sys.exit(0 if found == listed else sys.argv[2] + ": [power] sources differ from " + sys.argv[1])' \
		$(ECO_CHECKS)/power_sources/power_sources.toml signoff/$(TOP)_block.toml
	@echo "Power sources: equal to [power] sources of signoff/$(TOP)_block.toml, which every configuration includes"

# Every item of the floorplan check holds on the ECO's final database.
# Utilization is read there with the clock tree and repair buffers, and
# without the spares, not at the first placement that its target names.
eco-check-floorplan:
	mkdir -p $(ECO_CHECKS)/floorplan
	test -f $(ECO_FINAL)/$(TOP).odb
	CHECK_DB=$(ECO_FINAL)/$(TOP).odb CHECK_CONFIG=flow/config.mk \
		$(call route_script,scripts/check_floorplan.tcl,$(ECO_CHECKS)/floorplan/check_floorplan.log,2) \
		|| { grep -E '^(PASS|FAIL|Floorplan|Error)' $(ECO_CHECKS)/floorplan/check_floorplan.log; exit 1; }
	grep -E '^(PASS|FAIL|Floorplan)' $(ECO_CHECKS)/floorplan/check_floorplan.log

# ======================================================================
# Netlist and RTL
# ======================================================================

# The record against the base's, then a shift through all nine chains.
eco-scan-shift: eco/check_chains.py eco/change_list.py
	status=0; \
	python3 eco/check_chains.py --base $(BASE_CHAIN_FILE) --eco $(ECO_CHAIN_FILE) --changes $(ECO_CHANGES) \
		|| status=1; \
	python3 scripts/scan_shift.py --netlist $(ECO_NETLIST) --chains $(ECO_CHAIN_FILE) \
		--simulator $(SIMULATE) --models $(SRAM_MODELS) --out $(ECO_CHECKS)/scan_shift || status=1; \
	exit $$status

# The final netlist against the patched RTL that the copy's design
# description lists.
ECO_EQUIV_DIR = $(realpath build)/ecochecks/equivalence
ECO_RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	$(ECO_DIR)/design.json 2>/dev/null)

eco-equivalence:
	test -f $(ECO_DIR)/design.json
	test -f $(ECO_NETLIST)
	test -d $(ECO_SYNTH_DIR)/stages
	mkdir -p $(ECO_CHECKS)
	$(call prove_revision,$(ECO_NETLIST),$(ECO_RTL_FILES),$(ECO_SYNTH_DIR)/stages,$(ECO_EQUIV_DIR))

eco-four-state:
	python3 scripts/four_state.py --design $(ECO_TREE)/design.json --simulator $(SIMULATE) \
		--models $(SRAM_MODELS) --out $(ECO_CHECKS)/four_state

# The ceiling run is not among the runs that sign-off simulates on the
# netlists, so it runs here on both.
# The shift and reset case on the patched copy, whose case the copy writes
# from the patched model when it is made.
eco-bench-shift-reset:
	$(ECO_MAKE) bench-shift-reset bench-shift-reset-negative

eco-ceiling-gates: eco/ceiling_gates.py
	status=0; \
	for netlist in $(ECO_SYNTH_DIR)/$(TOP).v $(ECO_NETLIST); do \
		python3 eco/ceiling_gates.py --netlist $$netlist --tree $(ECO_TREE) --simulator $(SIMULATE) \
			--models $(SRAM_MODELS) --out $(ECO_CHECKS)/ceiling_gates/$$(basename $$(dirname $$netlist)) \
			|| status=1; \
	done; \
	exit $$status

# ======================================================================
# All checks
# ======================================================================

ECO_OWN_CHECKS := eco-check-spares eco-check-leaves eco-check-clock-wires eco-check-held-wires eco-scan-shift \
	eco-equivalence eco-four-state eco-power-sources eco-check-floorplan eco-ceiling-gates eco-bench-shift-reset

eco-own-checks:
	@passed=0; failed=0; \
	for check in $(ECO_OWN_CHECKS); do \
		echo "==== $$check"; \
		if $(MAKE) --no-print-directory $$check; then \
			passed=$$((passed + 1)); \
		else \
			failed=$$((failed + 1)); echo "==== $$check failed"; \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The stage again with the bridge left out, which must cure every net
# that the ECO bridged with a diode spare instead, and with no round of
# cure, which must stop on the same faults. Both need an antenna fault in
# the ECO's own run, so a run without one fails here.
ECO_ANTENNA_RUNS = $(ECO_CHECKS)/antenna_cure

eco-antenna-negative:
	test -f $(ECO_LAYOUT)/eco.log
	test -f $(ECO_CLAMP)/clamp_cells.tcl
	@bridged=$$(grep -c '^ECO: antenna .*: layer change' $(ECO_LAYOUT)/eco.log); \
	echo "Antenna cure: $$bridged nets cured by a layer change in $(ECO_LAYOUT)/eco.log"; \
	test $$bridged -gt 0 || { echo "FAIL  no antenna fault in the ECO's run, so neither path is shown"; exit 1; }; \
	$(call eco_stage,$(ECO_ANTENNA_RUNS)/diode,$(ECO_ANTENNA_RUNS)/diode/$(TOP).odb,ECO_ANTENNA_CURE=diode) \
		|| { grep 'ECO-ERROR' $(ECO_ANTENNA_RUNS)/diode/eco.log; echo "FAIL  the diode path did not cure"; exit 1; }; \
	grep '^ECO: antenna ' $(ECO_ANTENNA_RUNS)/diode/eco.log; \
	diodes=$$(grep -c '^ECO: antenna .*: diode spare_' $(ECO_ANTENNA_RUNS)/diode/eco.log); \
	test $$diodes -eq $$bridged || { echo "FAIL  $$diodes nets cured by diodes, $$bridged expected"; exit 1; }; \
	echo "PASS  ECO_ANTENNA_CURE=diode: $$diodes nets cured by diode spares"; \
	if $(call eco_stage,$(ECO_ANTENNA_RUNS)/stop,$(ECO_ANTENNA_RUNS)/stop/$(TOP).odb,ECO_ANTENNA_ROUNDS=0); then \
		echo "FAIL  ECO_ANTENNA_ROUNDS=0 passed with antenna faults"; exit 1; \
	fi; \
	grep 'ECO-ERROR: antenna faults remain after 0 rounds' $(ECO_ANTENNA_RUNS)/stop/eco.log \
		|| { tail -5 $(ECO_ANTENNA_RUNS)/stop/eco.log; echo "FAIL  ECO_ANTENNA_ROUNDS=0 stopped for another reason"; exit 1; }; \
	echo "PASS  ECO_ANTENNA_ROUNDS=0: the stage stops on the faults"

eco-checks-negative:
	python3 tests/eco/check_negative.py --work $(ECO_CHECKS)/negative \
		--base-def $(FINAL_DIR)/$(TOP).def --eco-def $(ECO_FINAL)/$(TOP).def --lef $(ECO_LEFS) \
		--changes $(ECO_CHANGES) --base-chains $(BASE_CHAIN_FILE) --eco-chains $(ECO_CHAIN_FILE) \
		--netlist $(ECO_NETLIST) --tree $(ECO_TREE) --simulator $(SIMULATE) --models $(SRAM_MODELS)
