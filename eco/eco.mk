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
