# ----------------------------------------------------------------------
# pre_global_route.tcl
# Tie padding and spare pin access before routing
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] tie_padding.tcl]
source [file join [file dirname [info script]] spare_access.tcl]
spare_access_block_pins
spare_contact_block
