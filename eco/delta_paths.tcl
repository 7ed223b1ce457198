# ----------------------------------------------------------------------
# delta_paths.tcl
# Setup timing from the metric differences into the rows
# ----------------------------------------------------------------------

# ======================================================================
# Placed or routed database
# ======================================================================

foreach lib $::env(DELTA_LIBS) {
  read_liberty $lib
}
read_db $::env(DELTA_DB)
read_sdc $::env(DELTA_SDC)
source $::env(DELTA_RC)

# A routed database is timed with the sign-off extraction and its clock tree
if {[info exists ::env(DELTA_SPEF)] && $::env(DELTA_SPEF) ne ""} {
  read_spef $::env(DELTA_SPEF)
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}

# ======================================================================
# Paths
# ======================================================================

set delta_registers [get_cells u_acs_array.delta*]
set row_registers   [get_cells u_reliability_update.reliability*]
puts "Delta registers: [llength $delta_registers]"
puts "Row registers:   [llength $row_registers]"

# One line for each row register, with the worst path into it.
report_checks -path_delay max -from $delta_registers -to $row_registers \
  -group_path_count 100000 -endpoint_path_count 1 -format end -digits 3 \
  > $::env(DELTA_OUT)/endpoints.txt

report_checks -path_delay max -from $delta_registers -to $row_registers \
  -group_path_count 1 -fields {fanout capacitance slew} -digits 3 \
  > $::env(DELTA_OUT)/worst_path.txt

# The delta registers also reach the exit value, outside the rows.
report_checks -path_delay max -from $delta_registers \
  -group_path_count 1 -digits 3 \
  > $::env(DELTA_OUT)/worst_from_delta.txt

# In the revision the ceiling flops reach the rows too, under the bound
# that the constraints set on every ring field.
set ceiling_registers [get_cells -quiet {u_config_ring.chain[188]* u_config_ring.chain[189]* u_config_ring.chain[190]* u_config_ring.chain[191]*}]
puts "Ceiling registers: [llength $ceiling_registers]"
if {[llength $ceiling_registers]} {
  report_checks -path_delay max -from $ceiling_registers -to $row_registers \
    -group_path_count 1 -digits 3 \
    > $::env(DELTA_OUT)/worst_from_ceiling.txt
}
