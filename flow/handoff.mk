# ----------------------------------------------------------------------
# handoff.mk
# Hand-off views of each revision
# ----------------------------------------------------------------------

.PHONY: views views-base views-eco views-negative

# ======================================================================
# Corners, modes and revisions
# ======================================================================

RC_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A

# Corner, cell library and extraction rules of each timing view.
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES   := func_82p5mhz func_90mhz shift

# Each grade has its own functional constraints, read from the one file
# of the mode at the grade's core period. Shift mode does not use it.
view_source        = constraints/$(TOP)_$(firstword $(subst _, ,$(1))).sdc
view_period.func_82p5mhz := 12.12
view_period.func_90mhz   := 11.11
view_period.shift        := $(CORE_PERIOD)
view_lib      = $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(1).lib
view_rules    = $(RC_RULES).$(if $(findstring ss_,$(1)),max,$(if $(findstring ff_,$(1)),min,nom)).calibre

HANDOFF         := build/handoff
HANDOFF_WORK    := $(HANDOFF)/work
HANDOFF_THREADS := 4

# Final layout of each revision: the router's database, DEF and GDS.
HANDOFF_BASE_DB  := $(FINAL_DB)
HANDOFF_BASE_DEF := $(FINAL_DIR)/$(TOP).def
HANDOFF_BASE_GDS := $(FINAL_DIR)/$(TOP).gds

HANDOFF_ECO_DB  := $(BUILD)/eco/final/$(TOP).odb
HANDOFF_ECO_DEF := $(BUILD)/eco/final/$(TOP).def
HANDOFF_ECO_GDS := $(BUILD)/eco/final/$(TOP).gds

# A timing view would count the port driver into every arc, so the views
# are written from constraints without it.
VIEW_SDC := $(HANDOFF_WORK)/$(TOP)_views.sdc

$(VIEW_SDC): $(FUNC_SDC)
	mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@

# ======================================================================
# Steps of one revision
# ======================================================================

# $(call handoff_corner,REVISION,CORNER): parasitics and timing view,
# with only this corner loaded.
define handoff_corner
$(HANDOFF)/$(1)/$(TOP)_$(2).lib $(HANDOFF)/$(1)/$(TOP)_$(2).spef &: $(HANDOFF)/$(1)/$(TOP).odb $(VIEW_SDC) flow/write_handoff.tcl
	mkdir -p $(HANDOFF_WORK)/$(1)
	HANDOFF_STEP=corner HANDOFF_DB=$(HANDOFF)/$(1)/$(TOP).odb HANDOFF_LIBS="$(call view_lib,$(2)) $(SRAM_LIBS)" \
	HANDOFF_RULES=$(call view_rules,$(2)) HANDOFF_SPEF=$(HANDOFF)/$(1)/$(TOP)_$(2).spef HANDOFF_SDC=$(VIEW_SDC) \
	HANDOFF_LIBRARY=$(TOP)_$(2) HANDOFF_LIB=$(HANDOFF)/$(1)/$(TOP)_$(2).lib \
		$(call route_script,flow/write_handoff.tcl,$(HANDOFF_WORK)/$(1)/$(2).log,$(HANDOFF_THREADS)) \
		|| { tail -20 $(HANDOFF_WORK)/$(1)/$(2).log; exit 1; }
endef

# $(call handoff_constraints,REVISION,MODE): the router writes the
# constraints as it has read them, with every port budget against a
# reference pin, and the script takes out what binds them to one corner.
define handoff_constraints
$(HANDOFF)/$(1)/$(TOP)_$(2).sdc: $(HANDOFF)/$(1)/$(TOP).odb $(call view_source,$(2)) \
		$(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(1)/$(TOP)_$(corner).spef) \
		flow/write_handoff.tcl scripts/handoff_sdc.py scripts/handoff_manifest.py
	mkdir -p $(HANDOFF_WORK)/$(1)
	CORE_PERIOD=$(view_period.$(2)) HANDOFF_STEP=constraints HANDOFF_DB=$(HANDOFF)/$(1)/$(TOP).odb HANDOFF_SDC=$(call view_source,$(2)) \
	HANDOFF_CORNER_VIEWS="$(foreach corner,$(VIEW_CORNERS),$(corner) {$(call view_lib,$(corner)) $(HANDOFF)/$(1)/$(TOP)_$(corner).spef})" \
	HANDOFF_MACRO_LIBS="$(SRAM_LIBS)" \
	HANDOFF_RAW_SDC=$(HANDOFF_WORK)/$(1)/$(2)_written.sdc HANDOFF_ARRIVALS=$(HANDOFF_WORK)/$(1)/$(2)_arrivals.tsv \
		$(call route_script,flow/write_handoff.tcl,$(HANDOFF_WORK)/$(1)/$(2)_sdc.log,$(HANDOFF_THREADS)) \
		|| { tail -20 $(HANDOFF_WORK)/$(1)/$(2)_sdc.log; exit 1; }
	python3 scripts/handoff_sdc.py write --raw $(HANDOFF_WORK)/$(1)/$(2)_written.sdc \
		--arrivals $(HANDOFF_WORK)/$(1)/$(2)_arrivals.tsv --mode $(2) --revision $(1) --out $$@
endef

# $(call handoff_reference,REVISION,MODE,CORNER): port slacks of the
# original constraints. OpenROAD reads them as sign-off does, because the
# router takes another branch of the clock arrival helper, which can pick
# another reference pin.
define handoff_reference
$(HANDOFF_WORK)/$(1)/$(2)/original/$(3).tsv: $(HANDOFF)/$(1)/$(TOP).def $(HANDOFF)/$(1)/$(TOP)_$(2).sdc \
		$(HANDOFF)/$(1)/$(TOP)_$(3).spef $(call view_source,$(2)) scripts/handoff_sdc.py
	mkdir -p $$(@D)
	CORE_PERIOD=$(view_period.$(2)) python3 scripts/handoff_sdc.py reference --def $(HANDOFF)/$(1)/$(TOP).def --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) \
		--lib $(call view_lib,$(3)) --macro-lib $(SRAM_LIBS) --spef $(HANDOFF)/$(1)/$(TOP)_$(3).spef \
		--original $(call view_source,$(2)) --written $(HANDOFF)/$(1)/$(TOP)_$(2).sdc --out $$@
endef

# $(call handoff_check,REVISION,MODE): lint, a read into a fresh session
# of the open timer with the hand-off netlist, and the port slacks at
# every corner against the original constraints.
define handoff_check
$(HANDOFF_WORK)/$(1)/$(2)_check.txt: $(HANDOFF)/$(1)/$(TOP)_$(2).sdc $(HANDOFF)/$(1)/$(TOP).v \
		$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_WORK)/$(1)/$(2)/original/$(corner).tsv) scripts/handoff_sdc.py
	python3 scripts/handoff_sdc.py check --sdc $(HANDOFF)/$(1)/$(TOP)_$(2).sdc --netlist $(HANDOFF)/$(1)/$(TOP).v --top $(TOP) \
		$(foreach corner,$(VIEW_CORNERS),--corner $(corner) $(call view_lib,$(corner)) $(HANDOFF)/$(1)/$(TOP)_$(corner).spef) \
		--macro-lib $(SRAM_LIBS) --reference $(HANDOFF_WORK)/$(1)/$(2)/original --out $(HANDOFF_WORK)/$(1)/$(2) \
		> $$@.partial 2>&1 || { cat $$@.partial; exit 1; }
	mv $$@.partial $$@
	cat $$@
endef

# The copies are compared at every run, so that a layout that was
# rebuilt while make held it old is still taken. Every view is written
# from the copy of the database.
define handoff_copy
	mkdir -p $$(@D)
	cmp -s $$< $$@ || cp $$< $$@
endef

# KLayout's Python module edits the GDS.
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)

# $(call handoff_views,REVISION,DATABASE,DEF,GDS)
define handoff_views
$(HANDOFF)/$(1)/$(TOP).odb: $(2) FORCE
	$(handoff_copy)

$(HANDOFF)/$(1)/$(TOP).def: $(3) FORCE
	$(handoff_copy)

# Pin shapes are drawn as metal too, so that a chip wire ending on a
# pin's outer edge reaches the block's metal.
$(HANDOFF)/$(1)/$(TOP).gds: $(4) scripts/handoff_gds.py
	mkdir -p $$(@D)
	$(GDS_PYTHON) scripts/handoff_gds.py $$< $$@

# The router blocks every layer over the whole bounding box, notch
# included, where the channelizer stands, so the obstructions are cut
# back to the die outline.
$(HANDOFF)/$(1)/$(TOP).lef $(HANDOFF)/$(1)/$(TOP).v $(HANDOFF)/$(1)/$(TOP)_pg.v &: $(HANDOFF)/$(1)/$(TOP).odb \
		$(HANDOFF)/$(1)/$(TOP).def flow/write_handoff.tcl scripts/handoff_lef.py
	mkdir -p $(HANDOFF_WORK)/$(1)
	HANDOFF_STEP=abstract HANDOFF_DB=$(HANDOFF)/$(1)/$(TOP).odb HANDOFF_LEF=$(HANDOFF_WORK)/$(1)/$(TOP)_abstract.lef \
	HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(TOP).v HANDOFF_POWER_NETLIST=$(HANDOFF)/$(1)/$(TOP)_pg.v \
		$$(call route_script,flow/write_handoff.tcl,$(HANDOFF_WORK)/$(1)/abstract.log,$(HANDOFF_THREADS)) \
		|| { tail -20 $(HANDOFF_WORK)/$(1)/abstract.log; exit 1; }
	python3 scripts/handoff_lef.py --lef $(HANDOFF_WORK)/$(1)/$(TOP)_abstract.lef --def $(HANDOFF)/$(1)/$(TOP).def \
		--out $(HANDOFF)/$(1)/$(TOP).lef

$(foreach corner,$(VIEW_CORNERS),$(eval $(call handoff_corner,$(1),$(corner))))
$(foreach mode,$(VIEW_MODES),$(eval $(call handoff_constraints,$(1),$(mode))))
$(foreach mode,$(VIEW_MODES),$(eval $(call handoff_check,$(1),$(mode))))
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call handoff_reference,$(1),$(mode),$(corner)))))

HANDOFF_FILES_$(1) := $(addprefix $(HANDOFF)/$(1)/$(TOP),.gds .odb .def .lef .v _pg.v \
	$(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(VIEW_MODES),_$(mode).sdc))

# The manifest is written afresh at every run, since it records the
# commit and the state of the tree.
$(HANDOFF)/$(1)/manifest.tsv: $$(HANDOFF_FILES_$(1)) $(foreach mode,$(VIEW_MODES),$(HANDOFF_WORK)/$(1)/$(mode)_check.txt) \
		scripts/handoff_manifest.py FORCE
	python3 scripts/handoff_manifest.py --revision $(1) --out $$@ $$(HANDOFF_FILES_$(1))

views-$(1): $(HANDOFF)/$(1)/manifest.tsv
endef

# ======================================================================
# Revisions
# ======================================================================

$(eval $(call handoff_views,base,$(HANDOFF_BASE_DB),$(HANDOFF_BASE_DEF),$(HANDOFF_BASE_GDS)))
$(eval $(call handoff_views,eco,$(HANDOFF_ECO_DB),$(HANDOFF_ECO_DEF),$(HANDOFF_ECO_GDS)))

views: views-base views-eco

# ======================================================================
# Negative test of the constraints check
# ======================================================================

views-negative: $(HANDOFF)/base/$(TOP)_func_90mhz.sdc $(HANDOFF)/base/$(TOP).v $(HANDOFF_WORK)/base/func_90mhz/original/ss_100C_1v60.tsv
	tests/handoff/check_negative.sh $(HANDOFF)/base/$(TOP)_func_90mhz.sdc --netlist $(HANDOFF)/base/$(TOP).v --top $(TOP) \
		--corner ss_100C_1v60 $(call view_lib,ss_100C_1v60) $(HANDOFF)/base/$(TOP)_ss_100C_1v60.spef \
		--macro-lib $(SRAM_LIBS) --reference $(HANDOFF_WORK)/base/func_90mhz/original
