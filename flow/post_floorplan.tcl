# ----------------------------------------------------------------------
# post_floorplan.tcl
# Scan flop swap and constraints read again
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] scan_replace.tcl]

# The swap makes new flops under the old names, and the timer drops every
# exception that named an old flop. Reading the constraints again puts the
# crossings back on the scan flops.
read_sdc $::env(SOVA_SDC_FILE)
