# ----------------------------------------------------------------------
# clamp_reserve.tcl
# Clamp reserve as a bound for timing repair
# ----------------------------------------------------------------------

# The ECO puts the clamp in series with every path from the registered
# metric difference into the reliability rows and, through the exit value,
# into the survivor word. Repair does not know the ECO, so the base's
# reserve on those paths, the clamp's routed cost of 1.930 ns plus 0.5 ns,
# is given to it as a bound of the period less the reserve. The bound
# keeps clock latency on both ends, so its slack is the period's slack
# less the reserve. It is the flow's own: sign-off and the hand-off
# constraints keep the full period on these paths.
set clamp_cost    1.930
set clamp_reserve [expr {$clamp_cost + 0.5}]
set clamp_bound   [expr {$::env(CORE_PERIOD) - $clamp_reserve}]

set clamp_from [get_pins u_acs_array.delta*/CLK]
set clamp_to   [get_pins {u_reliability_update.*/D u_survivor_store.write_word*/D}]
if {[llength $clamp_from] == 0 || [llength $clamp_to] == 0} {
  error "clamp reserve: [llength $clamp_from] delta clock pins and [llength $clamp_to] end pins found"
}
set_max_delay $clamp_bound -from $clamp_from -to $clamp_to
puts [format "Clamp reserve: %.3f ns on %d delta registers into %d end pins, bound %.3f ns" \
  $clamp_reserve [llength $clamp_from] [llength $clamp_to] $clamp_bound]
