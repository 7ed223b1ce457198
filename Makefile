# ----------------------------------------------------------------------
# Makefile
# Synthesis, layout and checks of the equalizer
# ----------------------------------------------------------------------

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT  ?= /opt/pdk

TOP   := sova
BUILD := build/$(TOP)
KIT   := $(PDK_ROOT)/sky130A/libs.ref

include tools/tools.mk

.PHONY: all synth floorplan place cts route gds views picture clock-picture signoff ci clean
.PHONY: check-placed equivalence equivalence-final early check-floorplan bench trace-compare loop-equivalence FORCE
.PHONY: bench-90mhz clock-report power-sources scan-shift scan-shift-placed scan-shift-negative four-state four-state-negative

all: gds

# ======================================================================
# Sources and views
# ======================================================================

# The layout is built for the 90 MHz grade and signed off at both grades'
# periods. The stamp holds the period that the build was made for, and a
# change of it builds again from synthesis.
export CORE_PERIOD ?= 11.11
PERIOD_STAMP := $(BUILD)/core_period.txt

# Written when make starts, and only if the period differs, so that an
# unchanged period leaves every step as it is.
$(shell mkdir -p $(BUILD) && (echo $(CORE_PERIOD) | cmp -s - $(PERIOD_STAMP) || echo $(CORE_PERIOD) > $(PERIOD_STAMP)))

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC  := constraints/$(TOP)_func.sdc
SHIFT_SDC := constraints/$(TOP)_shift.sdc

PLATFORM := $(FLOW_HOME)/platforms/sky130hd
SLOW_LIB := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
TECH_LEF := $(PLATFORM)/lef/sky130_fd_sc_hd.tlef
CELL_LEF := $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef

SRAMS     := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8
SRAM_LIBS := $(foreach sram,$(SRAMS),$(BUILD)/lib/$(sram)_TT_1p8V_25C.lib)
SRAM_LEFS := $(foreach sram,$(SRAMS),$(BUILD)/lef/$(sram).lef)

# The kit's SRAM views limit address and mask slew to 0.04 ns, which stops
# buffering at the slow corner. The flow reads copies without that limit,
# and the constraints set a design limit in its place.
$(BUILD)/lib/%.lib: $(KIT)/sky130_sram_macros/lib/%.lib
	mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# The kit's SRAM LEFs give their inputs no gate area, so the router would
# see no antenna risk on the nets into them. The copies give each input
# pin the gate area of a small cell.
$(BUILD)/lef/%.lef: $(KIT)/sky130_sram_macros/lef/%.lef
	mkdir -p $(@D)
	sed '/DIRECTION INPUT *;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

# ======================================================================
# Synthesis
# ======================================================================

SYNTH_DIR     := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
UNITS_DIR     := $(BUILD)/units
SYNTH_INPUTS  := $(RTL_FILES) $(FUNC_SDC) $(PERIOD_STAMP) $(SRAM_LIBS) $(SRAM_LEFS) tools/synth.tcl

synth: $(SYNTH_NETLIST) $(SYNTH_DIR)/$(TOP).sdc $(UNITS_DIR)/cells_by_unit.txt

$(SYNTH_NETLIST): $(SYNTH_INPUTS)
	rm -rf $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)
	$(call synthesize,$(SYNTH_DIR),0) || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	cat $(SYNTH_DIR)/results.txt

$(SYNTH_DIR)/$(TOP).sdc: $(FUNC_SDC)
	mkdir -p $(@D)
	cp $< $@

# A second run keeps every module, so that cells can be counted by unit.
$(UNITS_DIR)/cells_by_unit.txt: $(SYNTH_INPUTS) scripts/count_cells.py
	mkdir -p $(UNITS_DIR)
	$(call synthesize,$(UNITS_DIR),1) || { tail -20 $(UNITS_DIR)/synth.log; exit 1; }
	python3 scripts/count_cells.py $(UNITS_DIR)/$(TOP).v $(TOP) > $@
	cat $@

# ======================================================================
# Layout flow
# ======================================================================

ORFS_RESULTS := $(CURDIR)/$(BUILD)/orfs/results/sky130hd/$(TOP)/base
ORFS_MARKS   := $(BUILD)/orfs/marks

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk BUILD_HOME=$(CURDIR)/$(BUILD) \
	-o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc

# The netlist comes from synthesis, so the flow's own synthesis files are
# never remade. A changed netlist or SDC removes the first database instead,
# and an unchanged one leaves the layout as it is.
define hand_over
	mkdir -p $(@D)
	if cmp -s $< $@; then touch $@; else cp $< $@ && rm -f $(ORFS_RESULTS)/1_synth.odb; fi
endef

$(ORFS_RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST)
	$(hand_over)

$(ORFS_RESULTS)/1_2_yosys.sdc: $(FUNC_SDC)
	$(hand_over)

# Scripts and settings that the flow reads without tracking them: a change
# removes the database of the step that reads them, and the flow goes on
# from there.
define restart
$(ORFS_MARKS)/$(1): $(wildcard $(2))
	mkdir -p $$(@D)
	rm -f $(ORFS_RESULTS)/$(1).odb
	touch $$@
endef

$(eval $(call restart,2_1_floorplan,$(PERIOD_STAMP) flow/config.mk flow/floorplan.tcl flow/outline.tcl flow/post_floorplan.tcl flow/scan_replace.tcl))
$(eval $(call restart,2_2_floorplan_macro,flow/outline.tcl flow/macros.tcl))
$(eval $(call restart,2_4_floorplan_pdn,flow/pdn.tcl))
$(eval $(call restart,3_2_place_iop,flow/outline.tcl flow/pins.tcl))
$(eval $(call restart,3_3_place_gp,flow/post_global_place.tcl flow/scan_stitch.tcl flow/spares.tcl flow/spare_mix.tcl))
$(eval $(call restart,3_5_place_dp,flow/tie_padding.tcl flow/pre_detail_place.tcl))
$(eval $(call restart,4_1_cts,tools/tools.mk flow/pre_cts.tcl flow/post_cts.tcl flow/clamp_reserve.tcl $(FUNC_SDC) $(PERIOD_STAMP)))
$(eval $(call restart,5_1_grt,flow/pre_global_route.tcl flow/tie_padding.tcl flow/spare_access.tcl flow/post_global_route.tcl))
$(eval $(call restart,5_2_route,flow/post_detail_route.tcl flow/clock_trim.tcl flow/clock_extract.tcl flow/sram_antenna_check.tcl flow/spare_access.tcl))

RESTARTS    := 2_1_floorplan 2_2_floorplan_macro 2_4_floorplan_pdn 3_2_place_iop 3_3_place_gp 3_5_place_dp 4_1_cts 5_1_grt 5_2_route
FLOW_INPUTS := $(ORFS_RESULTS)/1_2_yosys.v $(ORFS_RESULTS)/1_2_yosys.sdc $(SRAM_LIBS) $(SRAM_LEFS) \
	$(addprefix $(ORFS_MARKS)/,$(RESTARTS))

$(ORFS_RESULTS)/2_floorplan.odb: $(FLOW_INPUTS) FORCE
	$(ORFS) floorplan

$(ORFS_RESULTS)/3_place.odb: $(FLOW_INPUTS) FORCE
	$(ORFS) place

$(ORFS_RESULTS)/4_cts.odb: $(FLOW_INPUTS) FORCE
	$(ORFS) cts

$(ORFS_RESULTS)/5_route.odb: $(FLOW_INPUTS) FORCE
	$(ORFS) route

$(ORFS_RESULTS)/6_final.odb: $(FLOW_INPUTS) FORCE
	$(ORFS) finish

floorplan: $(ORFS_RESULTS)/2_floorplan.odb
cts: $(ORFS_RESULTS)/4_cts.odb
route: $(ORFS_RESULTS)/5_route.odb

# ======================================================================
# Views of the placed and the final layout
# ======================================================================

PLACE_DIR      := $(BUILD)/place
PLACED_DB      := $(ORFS_RESULTS)/3_place.odb
PLACED_DEF     := $(PLACE_DIR)/$(TOP).def
PLACED_NETLIST := $(PLACE_DIR)/$(TOP).v

FINAL_DIR := $(BUILD)/final
FINAL_DB  := $(ORFS_RESULTS)/6_final.odb

place: $(PLACED_DEF) $(PLACED_NETLIST)

$(PLACED_DEF) $(PLACED_NETLIST) &: $(PLACED_DB) flow/write_views.tcl
	mkdir -p $(PLACE_DIR)
	VIEW_DB=$(PLACED_DB) VIEW_DEF=$(PLACED_DEF) VIEW_NETLIST=$(PLACED_NETLIST) \
		$(call route_script,flow/write_views.tcl,$(PLACE_DIR)/views.log,2)

gds: $(FINAL_DIR)/$(TOP).def $(FINAL_DIR)/$(TOP).gds

# The README's picture of the final layout, drawn by OpenROAD's viewer.
picture: $(FINAL_DIR)/$(TOP).def scripts/layout_picture.tcl
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DIR)/$(TOP).def PICTURE_RESOLUTION=3.2 \
		PICTURE_PNG=doc/images/$(TOP)_layout.png \
		openroad -no_init -no_splash -exit scripts/layout_picture.tcl > $(FINAL_DIR)/picture.log 2>&1 \
		|| { tail -20 $(FINAL_DIR)/picture.log; exit 1; }

# Leaf buffers and gates of clk coloured by the insertion delay of their
# registers at ss, from the parasitics of the base's sign-off run, over the
# whole die with a legend in the notch. Without -exit the viewer waits after
# an error instead of failing.
clock-picture: $(FINAL_DIR)/$(TOP).def scripts/clock_tree_picture.tcl
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen CORE_PERIOD=$(FAST_PERIOD) PICTURE_LIBS="$(SLOW_LIB) $(SRAM_LIBS)" \
	PICTURE_DEF=$(FINAL_DIR)/$(TOP).def PICTURE_SPEF=build/signoff/$(TOP)/parasitics/ss_100C_1v60.spef \
	PICTURE_SDC=$(FUNC_SDC) PICTURE_RESOLUTION=0.8 PICTURE_PNG=doc/images/$(TOP)_clock_tree.png \
		openroad -gui -no_splash -exit scripts/clock_tree_picture.tcl > $(FINAL_DIR)/clock_picture.log 2>&1 \
		|| { tail -20 $(FINAL_DIR)/clock_picture.log; exit 1; }
	grep '^group' $(FINAL_DIR)/clock_picture.log

$(FINAL_DIR)/$(TOP).def $(FINAL_DIR)/$(TOP).v &: $(FINAL_DB) flow/write_views.tcl
	mkdir -p $(FINAL_DIR)
	VIEW_DB=$(FINAL_DB) VIEW_DEF=$(FINAL_DIR)/$(TOP).def VIEW_NETLIST=$(FINAL_DIR)/$(TOP).v \
		$(call route_script,flow/write_views.tcl,$(FINAL_DIR)/views.log,2)

$(FINAL_DIR)/$(TOP).gds: $(FINAL_DB)
	mkdir -p $(@D)
	cp $(ORFS_RESULTS)/6_final.gds $@

# ======================================================================
# Checks
# ======================================================================

# Constraints, placement, macros and supplies of the placed database, in
# each mode.
check-placed: $(PLACED_DB) $(FUNC_SDC) $(SHIFT_SDC) flow/check_placed.tcl
	mkdir -p $(PLACE_DIR)
	for sdc in $(FUNC_SDC) $(SHIFT_SDC); do \
		log=$(PLACE_DIR)/check_$$(basename $$sdc .sdc).log; \
		CHECK_DB=$(PLACED_DB) CHECK_SDC=$$sdc CHECK_LIBS="$(SLOW_LIB) $(SRAM_LIBS)" CHECK_RC=$(PLATFORM)/setRC.tcl \
			$(call route_script,flow/check_placed.tcl,$$log,2) || { tail -40 $$log; exit 1; }; \
		tail -8 $$log; \
	done

equivalence: $(PLACED_NETLIST) $(SYNTH_NETLIST)
	$(call prove,$(PLACED_NETLIST))

# The final netlist against the RTL. Sign-off's own comparison leaves the
# row arrays of the register exchange to random runs, and this proves them.
equivalence-final: EQUIV_DIR = $(realpath $(BUILD))/equiv_final
equivalence-final: $(FINAL_DIR)/$(TOP).v $(SYNTH_NETLIST)
	$(call prove,$(FINAL_DIR)/$(TOP).v)

early: $(PLACED_DEF)
	signoff run signoff/$(TOP).toml --early $(PLACED_DEF)

# Floorplan and scan targets hold at the first placement of the scan
# netlist, before repair adds buffers.
check-floorplan: $(PLACED_DB)
	test -f scripts/check_floorplan.tcl
	mkdir -p $(PLACE_DIR)
	CHECK_DB=$(ORFS_RESULTS)/3_3_place_gp.odb CHECK_CONFIG=flow/config.mk \
		$(call route_script,scripts/check_floorplan.tcl,$(PLACE_DIR)/check_floorplan.log,2) \
		|| { tail -40 $(PLACE_DIR)/check_floorplan.log; exit 1; }
	tail -8 $(PLACE_DIR)/check_floorplan.log

# Every bench run on the current RTL against the port traces of the
# reference RTL, on every port and clock edge.
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
TRACE_DIR   := $(BUILD)/trace

trace-compare:
	rm -rf $(TRACE_DIR)
	$(call build_bench,$(TRACE_DIR)/program,tests/trace/port_trace.sv tests/trace/trace_bind.sv) \
		|| { tail -20 $(TRACE_DIR)/program/build.log; exit 1; }
	scripts/port_traces.sh compare $(TRACE_DIR)/program/bench tests/traces $(TRACE_DIR)/runs

# The two trellis loops against the plain versions that the reference
# traces were recorded with.
LOOP_REFERENCE := a529c02

loop-equivalence:
	mkdir -p $(BUILD)
	$(call prove_unit,acs_array,$(LOOP_REFERENCE),trellis_clk)
	$(call prove_unit,reliability_update,$(LOOP_REFERENCE),trellis_clk)

bench:
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants,coverage --out build/signoff/$(TOP).bench -j 8

# The faster grade's bench runs at 11.11 ns.
bench-90mhz: $(BUILD)/grade_90mhz/design.json
	signoff run signoff/$(TOP)_90mhz.toml --only lock,design,bench --out build/signoff/$(TOP)_90mhz.bench -j 8

# The supplies are fed at the met5 strap ends on the outer edges. The
# points are found on the final layout and must equal those that
# signoff/$(TOP)_block.toml lists for every configuration.
power-sources: $(FINAL_DB) flow/power_sources.tcl
	SOURCES_DB=$< SOURCES_OUT=$(FINAL_DIR)/power_sources.toml \
		$(call route_script,flow/power_sources.tcl,$(FINAL_DIR)/power_sources.log,2)
	grep '^Power sources' $(FINAL_DIR)/power_sources.log
	python3 -c 'import sys, tomllib; \
		found = tomllib.load(open(sys.argv[1], "rb"))["sources"]; \
		listed = tomllib.load(open(sys.argv[2], "rb")).get("power", {}).get("sources"); \
		sys.exit(0 if found == listed else sys.argv[2] + ": [power] sources differ from " + sys.argv[1])' \
		$(FINAL_DIR)/power_sources.toml signoff/$(TOP)_block.toml

# ======================================================================
# Scan and reset simulations
# ======================================================================

SRAM_MODELS := $(foreach sram,$(SRAMS),tb/models/$(sram).sv)
DFT_DIR     := $(BUILD)/dft

# The chain record is written by the stitch after global placement, and
# the placed and the final netlist must both shift in that order.
scan-shift: $(FINAL_DIR)/$(TOP).v
	python3 scripts/scan_shift.py --netlist $< --chains $(ORFS_RESULTS)/scan_chains.tsv \
		--simulator $(SIMULATE) --models $(SRAM_MODELS) --out $(DFT_DIR)/scan_shift

scan-shift-placed: $(PLACED_NETLIST)
	python3 scripts/scan_shift.py --netlist $< --chains $(ORFS_RESULTS)/scan_chains.tsv \
		--simulator $(SIMULATE) --models $(SRAM_MODELS) --out $(DFT_DIR)/scan_shift_placed

scan-shift-negative: $(FINAL_DIR)/$(TOP).v
	tests/scan/check_negative.sh $< $(ORFS_RESULTS)/scan_chains.tsv \
		--simulator $(SIMULATE) --models $(SRAM_MODELS)

four-state:
	python3 scripts/four_state.py --simulator $(SIMULATE) --models $(SRAM_MODELS) --out $(DFT_DIR)/four_state

four-state-negative:
	tests/four_state/check_negative.sh --simulator $(SIMULATE) --models $(SRAM_MODELS)

# ======================================================================
# Sign-off
# ======================================================================

# Both revisions are built and judged: the base to GDS, then the ECO on
# the base's routed database. The sign-off command and the project's own
# checks all run, so that every verdict is seen, and any failure fails the
# target. A run that renews runs/signoff.csv takes SIGNOFF_FLAGS=--record.
SIGNOFF_CHECKS     := equivalence-final scan-shift four-state check-floorplan power-sources clock-report clock-report-negative \
                      worst-paths \
                      gate-equivalence soft-write-proof port-proofs window-proofs front-equivalence
ECO_SIGNOFF_CHECKS := eco-own-checks eco-clock-report eco-worst-paths

SIGNOFF_FLAGS ?=

# The faster grade's configurations run the bench at its period, so each
# revision's design description is copied with the core clock at 11.11 ns.
FAST_PERIOD := 11.11
FAST_DESIGNS := $(BUILD)/grade_90mhz/design.json $(BUILD)/eco/grade_90mhz/design.json

$(BUILD)/grade_90mhz/design.json: design.json scripts/grade_design.py
	python3 scripts/grade_design.py $< $@ --period $(FAST_PERIOD)

$(BUILD)/eco/grade_90mhz/design.json: $(BUILD)/eco/design.json scripts/grade_design.py
	python3 scripts/grade_design.py $< $@ --period $(FAST_PERIOD)

.PHONY: eco-clock-report eco-worst-paths

eco-clock-report eco-worst-paths:
	$(MAKE) --no-print-directory $(patsubst eco-%,%,$@) REPORT_REVISION=eco

# Each revision is judged at both grades, the two runs side by side, since
# one layout serves both.
signoff: gds eco-layout eco-sources $(FAST_DESIGNS)
	status=0; \
	signoff run signoff/$(TOP).toml -j 7 $(SIGNOFF_FLAGS) > build/signoff_$(TOP).log 2>&1 & first=$$!; \
	signoff run signoff/$(TOP)_90mhz.toml -j 7 $(SIGNOFF_FLAGS) > build/signoff_$(TOP)_90mhz.log 2>&1 & second=$$!; \
	wait $$first || status=1; wait $$second || status=1; \
	cat build/signoff_$(TOP).log build/signoff_$(TOP)_90mhz.log; \
	for check in $(SIGNOFF_CHECKS); do \
		echo "==== $$check"; \
		$(MAKE) --no-print-directory -o $(FINAL_DB) -o $(PLACED_DB) -o $(ORFS_RESULTS)/4_cts.odb $$check \
			|| { status=1; echo "==== $$check failed"; }; \
	done; \
	signoff run signoff/$(TOP)_eco.toml -j 7 $(SIGNOFF_FLAGS) > build/signoff_$(TOP)_eco.log 2>&1 & first=$$!; \
	signoff run signoff/$(TOP)_eco_90mhz.toml -j 7 $(SIGNOFF_FLAGS) > build/signoff_$(TOP)_eco_90mhz.log 2>&1 & second=$$!; \
	wait $$first || status=1; wait $$second || status=1; \
	cat build/signoff_$(TOP)_eco.log build/signoff_$(TOP)_eco_90mhz.log; \
	for check in $(ECO_SIGNOFF_CHECKS); do \
		echo "==== $$check"; \
		$(MAKE) --no-print-directory -o $(FINAL_DB) -o $(PLACED_DB) -o $(ORFS_RESULTS)/4_cts.odb $$check \
			|| { status=1; echo "==== $$check failed"; }; \
	done; \
	exit $$status

# ======================================================================
# Continuous integration
# ======================================================================

# Steps after placement take the placed database as it stands, so that a
# failed placement is not run again by each of them.
CI_STEPS  := bench bench-90mhz four-state assertions-negative synth place check-placed equivalence early check-floorplan scan-shift-placed trace-compare loop-equivalence \
             gate-equivalence gate-equivalence-negative soft-write-proof soft-write-proof-negative port-proofs port-proofs-negative \
             window-proofs window-proofs-negative front-equivalence front-equivalence-negative mutant-31-negative bench-cut-drop-negative \
             bench-cut-drop-hold bench-cut-drop-hold-negative bench-shift-reset bench-shift-reset-negative
CI_PLACED := -o $(PLACED_DB)

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		echo "==== $$step"; \
		case $$step in synth|place|bench|bench-90mhz|four-state|assertions-negative|mutant-31-negative|bench-cut-drop-negative|bench-cut-drop-hold|bench-cut-drop-hold-negative|\
		     bench-shift-reset|bench-shift-reset-negative) options= ;; *) options="$(CI_PLACED)" ;; esac; \
		if $(MAKE) --no-print-directory $$options $$step; then \
			passed=$$((passed + 1)); \
		else \
			failed=$$((failed + 1)); echo "==== $$step failed"; \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD)

FORCE:

# ======================================================================
# Views, reports and bench assertions
# ======================================================================

include flow/handoff.mk
include flow/reports.mk
include tests/assertions/assertions.mk
include tests/power/power.mk
include tests/gating/enables.mk
include tests/gating/ports.mk
include tests/gating/windows.mk
include tests/grade/grade.mk
include tests/mutants/mutants.mk
include tests/cut_drop/cut_drop.mk
include tests/shift_reset/shift_reset.mk

# ======================================================================
# Functional ECO
# ======================================================================

include eco/eco.mk
include eco/checks.mk
