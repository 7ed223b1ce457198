# ----------------------------------------------------------------------
# tie_padding.tcl
# Free sites beside tie cells before each legalization
# ----------------------------------------------------------------------

# A tie cell that abuts some cells breaks the kit's npc.2 spacing rule, so
# it keeps one free site on either side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
