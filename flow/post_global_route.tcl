# ----------------------------------------------------------------------
# post_global_route.tcl
# Antenna repair with a margin before detailed routing
# ----------------------------------------------------------------------

# Detailed routing moves wires off their guides, so a net that just meets
# the antenna ratio here can break it in the routed layout. Repair keeps
# 30% under the ratios, and each later repair would cost a detailed route.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
