# ----------------------------------------------------------------------
# post_cts.tcl
# Timing repair against port budgets that follow the tree
# ----------------------------------------------------------------------

# Port delays count from the mean arrival of the built tree, which the
# constraints measure only once this is set.
set ::clock_tree_built 1
read_sdc $::env(SOVA_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
