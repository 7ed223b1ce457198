# ----------------------------------------------------------------------
# write_handoff.tcl
# Hand-off views of the final layout
# ----------------------------------------------------------------------

# One session writes the views of one corner, or the abstract and the
# netlist, or the constraints of one mode. Several corners in one session
# would give every timing view the slow clock-to-output.
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# ======================================================================
# Corner views
# ======================================================================

if {[info exists ::env(HANDOFF_RULES)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
  write_spef $::env(HANDOFF_SPEF)
  read_spef $::env(HANDOFF_SPEF)
  write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name [[ord::get_db_block] getName] \
    $::env(HANDOFF_LIB)
}

# ======================================================================
# Abstract and netlist
# ======================================================================

if {[info exists ::env(HANDOFF_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
  write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_* sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_*} \
    $::env(HANDOFF_NETLIST)
}

# ======================================================================
# Constraints
# ======================================================================

# The written file holds the port delays against the reference pins that
# the tree gives, with no script to source.
if {[info exists ::env(HANDOFF_WRITE_SDC)]} {
  write_sdc -no_timestamp $::env(HANDOFF_WRITE_SDC)
}
