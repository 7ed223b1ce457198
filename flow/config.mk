# ----------------------------------------------------------------------
# config.mk
# Flow settings of the equalizer, by stage
# ----------------------------------------------------------------------

PROJECT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
KIT        := $(PDK_ROOT)/sky130A/libs.ref
BUILD_HOME ?= $(PROJECT)/build/sova

# ======================================================================
# Design
# ======================================================================

export DESIGN_NAME     = sova
export DESIGN_NICKNAME = sova
export PLATFORM        = sky130hd
export WORK_HOME       = $(BUILD_HOME)/orfs
export NUM_CORES       = 8

export SYNTH_NETLIST_FILES = $(BUILD_HOME)/synth/sova.v
export SDC_FILE            = $(PROJECT)/constraints/sova_func.sdc

# The flow unsets SDC_FILE before the clock tree step, so the hook that
# reads the constraints again takes them under this name.
export SOVA_SDC_FILE = $(SDC_FILE)

# Repair times scan_en and test_mode as signals, where sign-off holds them
# in each mode.
export TEST_PINS_FREE = 1

# ======================================================================
# Libraries and macros
# ======================================================================

SRAMS = sky130_sram_2kbyte_1rw1r_32x512_8 \
        sky130_sram_1kbyte_1rw1r_32x256_8 \
        sky130_sram_1kbyte_1rw1r_8x1024_8

# The SRAM views are copies made by the project's Makefile: Liberty
# without the 0.04 ns pin slew limit, at the typical corner only, and LEF
# with a gate area on each input for antenna repair.
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(BUILD_HOME)/lib/$(sram)_TT_1p8V_25C.lib)
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(BUILD_HOME)/lef/$(sram).lef)
export ADDITIONAL_GDS  = $(foreach sram,$(SRAMS),$(KIT)/sky130_sram_macros/gds/$(sram).gds)

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# ======================================================================
# Floorplan
# ======================================================================

# The outline script sets DIE_AREA and CORE_AREA to the L polygons.
export PRE_FLOORPLAN_TCL   = $(PROJECT)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT)/flow/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT)/flow/macros.tcl
export PDN_TCL             = $(PROJECT)/flow/pdn.tcl

# The macro script cuts rows 10 um around each SRAM, and the flow's
# macro step would otherwise keep cells 40 um away from them.
export MACRO_PLACE_HALO = 10 10

# ======================================================================
# Placement
# ======================================================================

export PRE_IO_PLACEMENT_TCL  = $(PROJECT)/flow/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL  = $(PROJECT)/flow/pre_detail_place.tcl
# At 0.60 the trellis logic packed against the south-west corner of the
# first survivor bank, and global routing overflowed there by 21 tracks.
export PLACE_DENSITY         = 0.45

# Extracted wires load the nets more than the estimates that repair works
# from. Repair aims this much under the slew and capacitance limits.
export SLEW_MARGIN = 30
export CAP_MARGIN  = 20

# ======================================================================
# Clock tree
# ======================================================================

# Port budgets follow the built tree, so timing repair waits for the hook
# that reads the constraints again.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(PROJECT)/flow/pre_cts.tcl
export POST_CTS_TCL           = $(PROJECT)/flow/post_cts.tcl
export HOLD_SLACK_MARGIN      = 0.15

# Routed, single paths lose up to 0.31 ns against the estimate after the
# tree on which repair works (survivor write word, CIC integrators), so
# repair aims 0.4 ns above zero. Without the margin the block closed at
# 11.11 ns with 0.08 ns less slack.
export SETUP_SLACK_MARGIN     = 0.4

# One tree per clock, balanced over every sink behind the clock gates and
# at the SRAM clock pins, spare flops included. The tree builder's own
# settings are kept with the router's command lines (tools/tools.mk).

# ======================================================================
# Routing
# ======================================================================

export MIN_ROUTING_LAYER     = met1
export MAX_ROUTING_LAYER     = met4
export PRE_GLOBAL_ROUTE_TCL  = $(PROJECT)/flow/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT)/flow/post_global_route.tcl
export POST_DETAIL_ROUTE_TCL = $(PROJECT)/flow/post_detail_route.tcl

# ======================================================================
# Final report
# ======================================================================

export PWR_NETS_VOLTAGES = VPWR 1.8
export GND_NETS_VOLTAGES = VGND 0.0
