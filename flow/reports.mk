# ----------------------------------------------------------------------
# reports.mk
# Clock and path reports of the routed layout
# ----------------------------------------------------------------------

# ======================================================================
# Revision under report
# ======================================================================

# The base revision by default; REPORT_REVISION=eco reports the ECO
# revision from its own database and sign-off run.
REPORT_REVISION ?= base

revision_db.base      := $(FINAL_DB)
revision_def.base     := $(FINAL_DIR)/$(TOP).def
revision_signoff.base := build/signoff/$(TOP)
revision_spares.base  := 4

revision_db.eco       := $(BUILD)/eco/final/$(TOP).odb
revision_def.eco      := $(BUILD)/eco/final/$(TOP).def
revision_signoff.eco  := build/signoff/$(TOP)_eco
revision_spares.eco   := 0

# Each revision is signed off at both grades' periods, each in a run of
# its own. The parasitics of the slower grade's run serve both.
grade_run.11.11 := _90mhz

ifeq ($(revision_db.$(REPORT_REVISION)),)
$(error REPORT_REVISION is base or eco, not $(REPORT_REVISION))
endif

REVISION_DB      ?= $(revision_db.$(REPORT_REVISION))
REVISION_DEF     ?= $(revision_def.$(REPORT_REVISION))
SIGNOFF_SPEF_DIR ?= $(revision_signoff.$(REPORT_REVISION))/parasitics
SIGNOFF_REPORT      ?= $(dir $(patsubst %/,%,$(SIGNOFF_SPEF_DIR)))report.json
SIGNOFF_FAST_REPORT ?= $(revision_signoff.$(REPORT_REVISION))$(grade_run.11.11)/report.json
REPORT_DIR       ?= build/reports/$(REPORT_REVISION)

REPORT_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
REPORT_PERIODS := 12.12 11.11
REPORT_MODES   := $(foreach period,$(REPORT_PERIODS),func:$(FUNC_SDC):$(period)) shift:$(SHIFT_SDC):-
REPORT_SPEFS    = $(foreach corner,$(REPORT_CORNERS),$(SIGNOFF_SPEF_DIR)/$(corner).spef)

.PHONY: worst-paths reports-negative clock-report-negative

# ======================================================================
# Clock report
# ======================================================================

# Latency by branch, global and local skew and clock tree slew at each
# corner and mode, on the routed database with the parasitics that
# sign-off extracted from it, with the global skew held to the
# specification's bound of each corner, and the plan of the trees in
# functional mode: the trellis branch level with the
# free registers, each SRAM with its read-data registers, and room for
# four more flops on every leaf that clocks the configuration ring at the
# corner where sign-off judges clock slew (150 ps at typical). The ring's
# spare flops are sinks of those leaves already, so the room is kept for
# a change beyond them. The ECO revision is judged as it stands.

# Tighter limits for a negative run: clock tree slew, the global skew of
# clk, the offset between gated and free branches, the offset of SRAM
# clock pins and the slew on ring leaves with spare flops, and the least
# slack of a clock gate's enable, all in ns.
CLOCK_SLEW_LIMIT ?=
SKEW_BOUND       ?=
BRANCH_BOUND     ?=
SRAM_BOUND       ?=
RING_SLEW_LIMIT  ?=
GATE_MARGIN      ?=
LEAF_PATTERN     ?=

# Parasitics are sign-off's extraction. A negative run on a changed layout
# estimates them from the placement instead, for its control as well.
REPORT_PARASITICS ?= extracted

clock-report: $(REVISION_DB) $(REPORT_SPEFS) $(SRAM_LIBS) $(FUNC_SDC) $(SHIFT_SDC) flow/clock_report.tcl
	mkdir -p $(REPORT_DIR)
	status=0; \
	for corner in $(REPORT_CORNERS); do \
		case $$corner in tt_*) ring_slew=0.150 ;; *) ring_slew= ;; esac; \
		for entry in $(REPORT_MODES); do \
			mode=$${entry%%:*}; sdc=$${entry#*:}; period=$${sdc#*:}; sdc=$${sdc%%:*}; \
			case $$period in -) name=$$mode; period=$(CORE_PERIOD) ;; *) name=$${mode}_$$period ;; esac; \
			log=$(REPORT_DIR)/clock_$${corner}_$$name.log; \
			CORE_PERIOD=$$period REPORT_DB=$(REVISION_DB) REPORT_SPEF=$(SIGNOFF_SPEF_DIR)/$$corner.spef \
			REPORT_CORNER=$$corner REPORT_PARASITICS=$(REPORT_PARASITICS) \
			REPORT_LIBS="$(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$$corner.lib $(SRAM_LIBS)" \
			REPORT_SDC=$$sdc REPORT_MODE=$$mode REPORT_SDC_COPY=$(REPORT_DIR)/clock_$${corner}_$$name.sdc \
			REPORT_RING_SPARE=$(revision_spares.$(REPORT_REVISION)) REPORT_RING_SLEW=$$ring_slew \
			REPORT_RC=$(PLATFORM)/setRC.tcl REPORT_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) REPORT_SKEW_BOUND=$(SKEW_BOUND) \
			REPORT_BRANCH_BOUND=$(BRANCH_BOUND) REPORT_SRAM_BOUND=$(SRAM_BOUND) REPORT_RING_LIMIT=$(RING_SLEW_LIMIT) \
			REPORT_GATE_MARGIN=$(GATE_MARGIN) REPORT_LEAF_PATTERN='$(LEAF_PATTERN)' \
				$(call route_script,flow/clock_report.tcl,$$log,4) || status=1; \
			echo "== $$corner $$name"; \
			grep -q '^Sinks of clk' $$log && sed -n '/^Sinks of clk/,$$p' $$log || tail -5 $$log; \
		done; \
	done; \
	exit $$status

# ======================================================================
# Negative run of the skew bound
# ======================================================================

# One leaf of clk is moved a level up: the registers of the leaf buffer
# that clocks the earliest registers alone join the net that drives that
# buffer. Sign-off's extraction does not know the changed net, so the
# changed layout and its control, the layout as it is, are both reported
# on parasitics estimated from the placement, at ss in functional mode.
# The run passes when the changed layout fails the global skew bound of
# clk and the control does not.
SKEW_NEGATIVE_DIR = $(REPORT_DIR)/skew_negative

clock-report-negative: $(REVISION_DB) $(SRAM_LIBS) $(FUNC_SDC) tests/reports/move_leaf.tcl flow/clock_report.tcl
	rm -rf $(SKEW_NEGATIVE_DIR)
	mkdir -p $(SKEW_NEGATIVE_DIR)
	CORE_PERIOD=12.12 MOVE_DB=$(REVISION_DB) MOVE_OUT=$(SKEW_NEGATIVE_DIR)/moved.odb MOVE_SDC=$(FUNC_SDC) \
	MOVE_LIBS="$(SLOW_LIB) $(SRAM_LIBS)" MOVE_RC=$(PLATFORM)/setRC.tcl \
		$(call route_script,tests/reports/move_leaf.tcl,$(SKEW_NEGATIVE_DIR)/move_leaf.log,4) \
		|| { tail -5 $(SKEW_NEGATIVE_DIR)/move_leaf.log; exit 1; }
	grep '^Moved' $(SKEW_NEGATIVE_DIR)/move_leaf.log
	for layout in control moved; do \
		case $$layout in control) db=$(REVISION_DB) ;; moved) db=$(SKEW_NEGATIVE_DIR)/moved.odb ;; esac; \
		$(MAKE) --no-print-directory clock-report REVISION_DB=$$db REPORT_PARASITICS=estimate \
			REPORT_CORNERS=ss_100C_1v60 REPORT_MODES=func:$(FUNC_SDC):12.12 REPORT_DIR=$(SKEW_NEGATIVE_DIR)/$$layout \
			> $(SKEW_NEGATIVE_DIR)/$$layout.log 2>&1; \
		echo "$$layout: $$(grep -m1 -E '^  clk +midway \(' $(SKEW_NEGATIVE_DIR)/$$layout.log | tr -s ' ')"; \
	done
	if grep -E '^FAIL: clk global skew' $(SKEW_NEGATIVE_DIR)/control.log; then \
		echo "FAIL  negative test: the control fails the skew bound already, so the moved leaf is not judged"; exit 1; \
	fi; \
	if line=$$(grep -m1 -E '^FAIL: clk global skew' $(SKEW_NEGATIVE_DIR)/moved.log); then \
		echo "PASS  negative test: moved leaf rejected: $$line"; \
	else \
		echo "FAIL  negative test: moved leaf passed the skew bound (log $(SKEW_NEGATIVE_DIR)/moved.log)"; exit 1; \
	fi

# ======================================================================
# Worst paths by class
# ======================================================================

# The worst setup path of each class at the slow corner, and the worst
# hold paths at the fast corner in both modes, in one table.
# These are timed in OpenROAD, the timer that sign-off runs. The router's
# timer derates the clock path to the reference pin of a port delay on
# both sides without taking back their common part, which cost the
# channelizer and stream ports 0.26 ns at the slow corner against
# sign-off.
WORST_RUNS := setup:func:ss_100C_1v60:12.12 setup:func:ss_100C_1v60:11.11 \
              hold:func:ff_n40C_1v95:11.11 hold:shift:ff_n40C_1v95:11.11
WORST_LEFS  = $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)

worst-paths: $(REVISION_DEF) $(SIGNOFF_SPEF_DIR)/ss_100C_1v60.spef $(SIGNOFF_SPEF_DIR)/ff_n40C_1v95.spef \
		$(SRAM_LIBS) $(SRAM_LEFS) $(FUNC_SDC) $(SHIFT_SDC) flow/worst_paths.tcl
	mkdir -p $(REPORT_DIR)
	rm -f $(REPORT_DIR)/worst_paths.txt $(REPORT_DIR)/worst_*.part
	status=0; \
	for run in $(WORST_RUNS); do \
		check=$$(echo $$run | cut -d: -f1); mode=$$(echo $$run | cut -d: -f2); \
		corner=$$(echo $$run | cut -d: -f3); period=$$(echo $$run | cut -d: -f4); \
		case $$mode in func) sdc=$(FUNC_SDC) ;; shift) sdc=$(SHIFT_SDC) ;; esac; \
		case $$period in 12.12) report=$(SIGNOFF_REPORT) ;; *) report=$(SIGNOFF_FAST_REPORT) ;; esac; \
		log=$(REPORT_DIR)/worst_$${check}_$${mode}_$${corner}_$$period.log; \
		CORE_PERIOD=$$period REPORT_DEF=$(REVISION_DEF) REPORT_LEFS="$(WORST_LEFS)" REPORT_SPEF=$(SIGNOFF_SPEF_DIR)/$$corner.spef \
		REPORT_LIBS="$(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$$corner.lib $(SRAM_LIBS)" REPORT_SDC=$$sdc \
		WORST_CHECK=$$check WORST_MODE=$$mode WORST_CORNER=$$corner WORST_SIGNOFF_REPORT=$$report \
		WORST_OUT=$(REPORT_DIR)/worst_$${check}_$${mode}_$${corner}_$$period.part \
			openroad -no_init -no_splash -threads 4 -exit flow/worst_paths.tcl > $$log 2>&1 \
			|| { status=1; grep -E '^(ERROR|Error)' $$log || tail -5 $$log; }; \
	done; \
	{ echo "Worst paths of $(TOP), revision $(REPORT_REVISION)"; \
	  echo "Layout $(REVISION_DEF), parasitics $(SIGNOFF_SPEF_DIR)"; \
	  echo "Times in ns. Skew is the capture clock latency less the launch clock latency, each midway between early and late."; echo; \
	  for run in $(WORST_RUNS); do \
		check=$$(echo $$run | cut -d: -f1); mode=$$(echo $$run | cut -d: -f2); \
		corner=$$(echo $$run | cut -d: -f3); period=$$(echo $$run | cut -d: -f4); \
		part=$(REPORT_DIR)/worst_$${check}_$${mode}_$${corner}_$$period.part; \
		if test -f $$part; then cat $$part; else echo "$$check, mode $$mode, corner $$corner, $$period ns: failed"; echo; fi; \
	  done; } > $(REPORT_DIR)/worst_paths.txt; \
	cat $(REPORT_DIR)/worst_paths.txt; \
	exit $$status

# ======================================================================
# Negative runs
# ======================================================================

# Both reports must fail on tightened limits, on parasitics that miss a
# net of the layout, and on a worst slack that differs from sign-off's.
reports-negative:
	tests/reports/check_negative.sh REPORT_REVISION=$(REPORT_REVISION) REVISION_DB=$(REVISION_DB) \
		REVISION_DEF=$(REVISION_DEF) SIGNOFF_SPEF_DIR=$(SIGNOFF_SPEF_DIR)
