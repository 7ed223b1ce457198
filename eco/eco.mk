# ----------------------------------------------------------------------
# eco.mk
# Patched copy, bench and trial run of the clamp
# ----------------------------------------------------------------------

.PHONY: eco-tree eco-bench eco-trial eco-routed-reserve

ECO_DIR   := $(BUILD)/eco
ECO_TREE  := $(ECO_DIR)/tree
ECO_PATCH := eco/clamp.patch
ECO_BASE  := $(shell git rev-parse --verify -q HEAD)

# The copy's make gets none of the caller's flags, because an -o for a
# file of the base names the same relative path in the copy.
ECO_MAKE = env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -C $(ECO_TREE) \
	-f Makefile -f $(CURDIR)/eco/revision.mk

ECO_BUILD := $(ECO_TREE)/$(BUILD)

# ======================================================================
# Patched copy
# ======================================================================

$(ECO_DIR)/base.commit: FORCE
	mkdir -p $(@D)
	echo $(ECO_BASE) | cmp -s - $@ || echo $(ECO_BASE) > $@

# The copy is taken from the last commit, never from the working tree,
# and keeps its own build folder from one copy to the next.
$(ECO_TREE)/patched: $(ECO_PATCH) $(ECO_DIR)/base.commit
	mkdir -p $(ECO_TREE)
	find $(ECO_TREE) -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} +
	git archive $(ECO_BASE) | tar -x -C $(ECO_TREE)
	patch -p1 -s -d $(ECO_TREE) < $(ECO_PATCH)
	cd $(ECO_TREE) && python3 model/gen_cases.py > $(abspath $(ECO_DIR))/gen_cases.log
	cd $(ECO_TREE) && python3 tests/shift_reset/gen_case.py >> $(abspath $(ECO_DIR))/gen_cases.log
	cat $(ECO_DIR)/gen_cases.log
	touch $@

eco-tree: $(ECO_TREE)/patched

# ======================================================================
# Bench and port traces
# ======================================================================

ECO_RUNS := $(ECO_BUILD)/revision_bench

eco-bench: $(ECO_TREE)/patched eco/compare_traces.py
	$(ECO_MAKE) revision-bench
	python3 eco/compare_traces.py tests/traces $(ECO_RUNS)/traces > $(ECO_DIR)/compare.txt \
		|| { cat $(ECO_DIR)/compare.txt; exit 1; }
	cat $(ECO_DIR)/compare.txt

# ======================================================================
# Trial synthesis and placement
# ======================================================================

ECO_TRIAL     := $(ECO_DIR)/trial
ECO_TRIAL_DB  := $(ECO_BUILD)/orfs/results/sky130hd/$(TOP)/base/3_place.odb
ECO_PATH_LIBS := $(SLOW_LIB) $(SRAM_LIBS)
ECO_UNITS     := config_ring reliability_update
ECO_ALONE_FILES = rtl/sova_pkg.sv rtl/sync_2ff.sv rtl/$$unit.sv

include tools/eco.mk

# $(call delta_paths,DATABASE,FOLDER): metric difference paths of a
# placed database at the slow corner.
define delta_paths
	rm -rf $(2) && mkdir -p $(2)
	DELTA_DB=$(1) DELTA_OUT=$(2) DELTA_SDC=$(FUNC_SDC) DELTA_LIBS="$(ECO_PATH_LIBS)" \
		DELTA_RC=$(PLATFORM)/setRC.tcl \
		$(call route_script,eco/delta_paths.tcl,$(2)/paths.log,2) || { tail -20 $(2)/paths.log; exit 1; }
endef

# The changed modules are also synthesized alone, because the run that
# keeps every module repairs paths from the ring fields that the flat
# run bounds, and its count of the reliability update grows with them.
eco-trial: $(ECO_TREE)/patched $(PLACED_DB) $(SYNTH_NETLIST) $(UNITS_DIR)/cells_by_unit.txt \
		$(ECO_PATH_LIBS) eco/delta_paths.tcl eco/trial_report.py
	$(ECO_MAKE) synth place
	for unit in $(ECO_UNITS); do \
		$(call synthesize_unit,$(ECO_TRIAL)/alone/base/$$unit,$$unit,$(ECO_ALONE_FILES)) \
		&& $(call synthesize_unit,$(ECO_TRIAL)/alone/revision/$$unit,$$unit,$(addprefix $(ECO_TREE)/,$(ECO_ALONE_FILES))) \
		|| exit 1; \
	done
	$(call delta_paths,$(PLACED_DB),$(ECO_TRIAL)/base)
	$(call delta_paths,$(ECO_TRIAL_DB),$(ECO_TRIAL)/revision)
	python3 eco/trial_report.py \
		--synth $(SYNTH_DIR)/results.txt $(ECO_BUILD)/synth/results.txt \
		--units $(UNITS_DIR)/cells_by_unit.txt $(ECO_BUILD)/units/cells_by_unit.txt \
		--alone $(ECO_TRIAL)/alone/base $(ECO_TRIAL)/alone/revision --alone-units $(ECO_UNITS) \
		--paths $(ECO_TRIAL)/base $(ECO_TRIAL)/revision > $(ECO_TRIAL)/report.txt \
		|| { cat $(ECO_TRIAL)/report.txt; exit 1; }
	cat $(ECO_TRIAL)/report.txt

# The reserve on the routed base, with the parasitics that the last whole
# sign-off run extracted at the slow corner.
SIGNOFF_SPEF ?= build/signoff/sova/parasitics/ss_100C_1v60.spef

eco-routed-reserve: $(FINAL_DB) $(ECO_PATH_LIBS) eco/delta_paths.tcl
	test -f $(SIGNOFF_SPEF)
	rm -rf $(ECO_TRIAL)/routed && mkdir -p $(ECO_TRIAL)/routed
	DELTA_DB=$(FINAL_DB) DELTA_OUT=$(ECO_TRIAL)/routed DELTA_SDC=$(FUNC_SDC) DELTA_LIBS="$(ECO_PATH_LIBS)" \
		DELTA_RC=$(PLATFORM)/setRC.tcl DELTA_SPEF=$(SIGNOFF_SPEF) \
		$(call route_script,eco/delta_paths.tcl,$(ECO_TRIAL)/routed/paths.log,2) \
		|| { tail -20 $(ECO_TRIAL)/routed/paths.log; exit 1; }
	grep -m1 -A3 -i "slack\|endpoint" $(ECO_TRIAL)/routed/worst_path.txt | head -5
	head -12 $(ECO_TRIAL)/routed/endpoints.txt

# ======================================================================
# Spare mix
# ======================================================================

# The base's spare mix is committed as flow/spare_mix.tcl. This derives it
# again from the clamp and fails where the two differ.
SPARE_MIX   := flow/spare_mix.tcl
SPARE_CLAMP := $(ECO_DIR)/spare_clamp

.PHONY: spare-mix

spare-mix: eco/metric_clamp.sv eco/metric_clamp.sdc eco/spare_mix.py
	rm -rf $(SPARE_CLAMP)
	$(call synthesize_clamp_spares,$(SPARE_CLAMP)) || { tail -20 $(SPARE_CLAMP)/synth.log; exit 1; }
	python3 eco/spare_mix.py mix --netlist $(SPARE_CLAMP)/metric_clamp.v --out $(SPARE_CLAMP)/spare_mix.tcl
	diff $(SPARE_MIX) $(SPARE_CLAMP)/spare_mix.tcl

# ======================================================================
# Layout ECO on the routed base
# ======================================================================

ECO_CLAMP   := $(ECO_DIR)/clamp
ECO_LAYOUT  := $(ECO_DIR)/layout
ECO_FINAL   := $(ECO_DIR)/final
ECO_RESULTS := $(CURDIR)/$(BUILD)/orfs/results/sky130hd/$(TOP)/eco
ECO_DB      := $(ECO_LAYOUT)/$(TOP).odb

.PHONY: eco-layout

# The clamp of one state, synthesized alone from the patch's expression
# on the general spare types, as a list of cells for the layout script.
$(ECO_CLAMP)/clamp_cells.tcl: eco/metric_clamp.sv eco/metric_clamp.sdc eco/clamp_cells.py eco/spare_mix.py
	rm -rf $(ECO_CLAMP)
	$(call synthesize_clamp_spares,$(ECO_CLAMP)) || { tail -20 $(ECO_CLAMP)/synth.log; exit 1; }
	python3 eco/clamp_cells.py $(ECO_CLAMP)/metric_clamp.v $@

# $(call eco_stage,FOLDER,DATABASE,SETTINGS): the edit on the base's
# spares and the route of the changed nets, with every other wire held,
# on the base's final database, which it only reads.
eco_stage = rm -rf $(1) && mkdir -p $(1) && $(3) \
	ECO_START_DB=$(FINAL_DB) ECO_CLAMP_CELLS=$(ECO_CLAMP)/clamp_cells.tcl ECO_OUT_DB=$(2) \
	ECO_REPORT=$(1)/changes.tsv ECO_DRC_REPORT=$(1)/route_drc.rpt \
	$(call route_script,eco/eco_layout.tcl,$(1)/eco.log,8)

$(ECO_DB): $(FINAL_DB) $(ECO_CLAMP)/clamp_cells.tcl eco/eco_layout.tcl
	$(call eco_stage,$(ECO_LAYOUT),$@.partial,) \
		|| { grep -E 'ECO|ERROR' $(ECO_LAYOUT)/eco.log | tail -20; exit 1; }
	grep '^ECO' $(ECO_LAYOUT)/eco.log
	mv $@.partial $@

# The flow's final report and GDS merge run on the edited database as a
# variant of the flow.
$(ECO_RESULTS)/6_final.odb: $(ECO_DB) $(FUNC_SDC)
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_DB) $(ECO_RESULTS)/6_1_fill.odb
	cp $(FUNC_SDC) $(ECO_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds > $(ECO_LAYOUT)/final.log 2>&1 || { tail -20 $(ECO_LAYOUT)/final.log; exit 1; }

$(ECO_FINAL)/$(TOP).def $(ECO_FINAL)/$(TOP).v &: $(ECO_RESULTS)/6_final.odb flow/write_views.tcl
	mkdir -p $(ECO_FINAL)
	VIEW_DB=$< VIEW_DEF=$(ECO_FINAL)/$(TOP).def VIEW_NETLIST=$(ECO_FINAL)/$(TOP).v \
		$(call route_script,flow/write_views.tcl,$(ECO_FINAL)/views.log,2)

$(ECO_FINAL)/$(TOP).gds: $(ECO_RESULTS)/6_final.odb
	mkdir -p $(@D)
	cp $(ECO_RESULTS)/6_final.gds $@

$(ECO_FINAL)/$(TOP).odb: $(ECO_RESULTS)/6_final.odb
	mkdir -p $(@D)
	cp $< $@

# The chain record of the revision: the base's, with the ceiling flops
# ahead of chain[187] in the ring clock's chain.
$(ECO_FINAL)/scan_chains.tsv: $(ORFS_RESULTS)/scan_chains.tsv eco/eco_chains.py
	mkdir -p $(@D)
	python3 eco/eco_chains.py $< $@

eco-layout: $(ECO_FINAL)/$(TOP).def $(ECO_FINAL)/$(TOP).v $(ECO_FINAL)/$(TOP).gds $(ECO_FINAL)/$(TOP).odb \
	$(ECO_FINAL)/scan_chains.tsv

# The README's picture of the ECO: its rerouted wires over the spares.
.PHONY: eco-picture
eco-picture: $(ECO_FINAL)/$(TOP).def scripts/eco_picture.tcl
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_FINAL)/$(TOP).def PICTURE_CHANGES=$(ECO_LAYOUT)/changes.tsv \
		PICTURE_RESOLUTION=1.0 PICTURE_PNG=doc/images/$(TOP)_eco_wires.png \
		openroad -gui -no_splash scripts/eco_picture.tcl > $(ECO_FINAL)/picture.log 2>&1 \
		|| { tail -20 $(ECO_FINAL)/picture.log; exit 1; }

# Sign-off reads the patched copy's sources through a design description
# whose paths lead into the copy.
$(ECO_DIR)/design.json: $(ECO_TREE)/patched eco/eco_design.py
	python3 eco/eco_design.py $(ECO_TREE) $@

# The patched RTL's own netlist, which the ECO's netlist is compared with.
ECO_SYNTH := $(ECO_BUILD)/synth/$(TOP).v

$(ECO_SYNTH): $(ECO_TREE)/patched
	$(ECO_MAKE) synth

.PHONY: eco-sources
eco-sources: $(ECO_SYNTH) $(ECO_DIR)/design.json
