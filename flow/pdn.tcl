# ----------------------------------------------------------------------
# pdn.tcl
# Power grid over the L core and the SRAMs
# ----------------------------------------------------------------------

# ======================================================================
# Supply connections
# ======================================================================

add_global_connection -net VPWR -inst_pattern {.*} -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -inst_pattern {.*} -pin_pattern {^VPB$}
add_global_connection -net VPWR -inst_pattern {.*} -pin_pattern {^vccd1$}
add_global_connection -net VGND -inst_pattern {.*} -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -inst_pattern {.*} -pin_pattern {^VNB$}
add_global_connection -net VGND -inst_pattern {.*} -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VPWR -ground VGND

# ======================================================================
# Core grid
# ======================================================================

# The straps follow the core polygon, so none enter the notch. met5 is
# the block's supply pin layer and carries no signal.
define_pdn_grid -name core_grid -voltage_domains CORE -pins met5

add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core_grid -layer met4 -width 1.60 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core_grid -layer met5 -width 1.60 -pitch 27.20 -offset 13.60

add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# ======================================================================
# SRAM grid
# ======================================================================

# Each SRAM brings vccd1 and vssd1 up as met4 rings on its west and east
# faces, which the met5 straps above it join.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro \
  -cells {sky130_sram_.*} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary

add_pdn_connect -grid sram_grid -layers {met4 met5}
