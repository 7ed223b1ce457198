# ----------------------------------------------------------------------
# spare_clocks.tcl
# Spare flops joined to clock leaves after the tree
# ----------------------------------------------------------------------

# The spare flops left the clock for the tree's own step (pre_cts.tcl)
# and join leaf nets of the built tree here, so that they leave its
# clustering as it was: the ring group the leaf of chain[187], and the
# other spare flops a leaf of the free core clock. Their data and scan
# inputs stay tied, so they never change state.
set spare_clock_block [ord::get_db_block]

set head_net  [$spare_clock_block findNet {u_config_ring.chain[187]}]
set head_inst [[$head_net getFirstOutput] getInst]
set ring_leaf [[$head_inst findITerm CLK] getNet]

# Sinks of the free leaves of clk, the nets that the tree's leaf
# buffers of clk alone drive. A spare flop joins the leaf of the nearest
# such sink, so that its clock wire stays as short as a register's.
set core_sinks {}
foreach inst [$spare_clock_block getInsts] {
  if {![regexp {^clkbuf_leaf_\d+_clk$} [$inst getName]]} {
    continue
  }
  set leaf ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf [$iterm getNet]
    }
  }
  if {$leaf eq "" || $leaf eq "NULL"} {
    continue
  }
  foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set box [[$iterm getInst] getBBox]
      lappend core_sinks [list $leaf [$box xMin] [$box yMin]]
    }
  }
}
if {$ring_leaf eq "NULL" || [llength $core_sinks] == 0} {
  utl::error FLW 11 "spare clocks: no ring leaf at chain\[187\] or no leaf of clk"
}

set joined 0
foreach inst [$spare_clock_block getInsts] {
  if {![string match spare_* [$inst getName]] || ![[$inst getMaster] isSequential]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {[string match spare_ring* [$inst getName]]} {
    $clock_pin connect $ring_leaf
  } else {
    set box [$inst getBBox]
    set best ""
    set best_distance 0
    foreach sink $core_sinks {
      lassign $sink net x y
      set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    $clock_pin connect $best
  }
  incr joined
}
puts "Spare clocks: $joined spare flops joined to clock leaves"
