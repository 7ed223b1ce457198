# ----------------------------------------------------------------------
# post_global_place.tcl
# Scan stitching and spare groups after global placement
# ----------------------------------------------------------------------

# Spares come after the stitch, so that they stay out of the chains.
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] spares.tcl]
