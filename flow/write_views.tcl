# ----------------------------------------------------------------------
# write_views.tcl
# DEF and netlist of a layout database
# ----------------------------------------------------------------------

read_db $::env(VIEW_DB)

write_def $::env(VIEW_DEF)

# Taps, fill and decaps carry no logic.
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_* sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_*} \
  $::env(VIEW_NETLIST)
