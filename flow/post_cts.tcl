# ----------------------------------------------------------------------
# post_cts.tcl
# Timing repair against port budgets that follow the tree
# ----------------------------------------------------------------------

# Port delays count from the mean arrival of the built tree, which the
# constraints measure only once this is set.
set ::clock_tree_built 1
read_sdc $::env(SOVA_SDC_FILE)

# The clamp's reserve, for repair only
source [file join [file dirname [info script]] clamp_reserve.tcl]

# A gate that clocks an SRAM port alone stands beside that pin and hangs
# from a leaf buffer, so its pin lands one cell later than the registers
# on that leaf. Routed, two such pins came 0.22 and 0.25 ns after their
# read-data registers. Such a gate takes the strongest size, and where
# its pin still comes more than 0.1 ns after those registers by the
# estimate, its clock input moves above the leaf buffer and the gate
# moves beside that buffer's driver, so that the net above takes no long
# wire and the gate drives the way to the pin itself.
set block [ord::get_db_block]
estimate_parasitics -placement

proc late_arrival {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

set hops 0
foreach gate [$block getInsts] {
  set output [$gate findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set loads [lmap iterm [[$output getNet] getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : [continue]}
  }]
  if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} {
    continue
  }
  set pin [lindex $loads 0]
  if {[[$gate getMaster] getName] ne "sky130_fd_sc_hd__sdlclkp_4"} {
    replace_cell [$gate getName] sky130_fd_sc_hd__sdlclkp_4
    estimate_parasitics -placement
  }

  set wrapper [regsub {\.u_macro$} [[$pin getInst] getName] {}]
  set readers [lmap register [get_cells -quiet "${wrapper}.rd_data*"] {
    get_property [get_pins -of_objects $register -filter "lib_pin_name == CLK"] arrival_max_rise
  }]
  if {![llength $readers]} {
    continue
  }
  set target [expr {[tcl::mathop::+ {*}$readers] / double([llength $readers])}]
  set before [expr {[late_arrival $pin] - $target}]
  if {$before <= 0.1} {
    continue
  }

  set clock_input [$gate findITerm CLK]
  set stage [[[$clock_input getNet] getFirstOutput] getInst]
  set cell [lindex [get_lib_cells [[$stage getMaster] getName]] 0]
  if {![get_property $cell is_buffer]} {
    continue
  }
  set lower [$clock_input getNet]
  set upper [[$stage findITerm A] getNet]
  set upper_driver [[$upper getFirstOutput] getInst]
  lassign [$gate getLocation] x y
  $clock_input disconnect
  $clock_input connect $upper
  $gate setLocation [[$upper_driver getBBox] xMax] [[$upper_driver getBBox] yMin]
  estimate_parasitics -placement
  if {abs([late_arrival $pin] - $target) >= abs($before)} {
    $clock_input disconnect
    $clock_input connect $lower
    $gate setLocation $x $y
    estimate_parasitics -placement
    continue
  }
  incr hops
  puts [format "%s: clock input moved above %s, pin %+.3f ns against its registers, %+.3f before" \
    [$gate getName] [$stage getName] [expr {[late_arrival $pin] - $target}] $before]
}
puts "SRAM port gates moved up the tree: $hops"

# ======================================================================
# Gated and free branches of clk
# ======================================================================

# The clock plan keeps the mean latency of the gated registers of clk
# within 0.05 ns of the free ones. The tree builds them level by its own
# wire estimate (+0.016 ns), but routed, the free registers came out
# 0.08 ns before the gated ones at the slow corner. So the free leaves
# that the tree clocks earliest each take one buffer, one leaf at a time,
# until the gated mean lies branch_target below the free mean by the
# estimate. The new buffer takes the size of the leaf's own driver and
# drives the leaf's wire in its place, so the clock slew at the registers
# stays as it was. Each buffer adds about 0.2 ns to its leaf, so a target
# of -0.04 ns made the delayed leaves the latest of the tree at the fast
# corner; the routed tree is trimmed again after detailed routing.
set branch_target -0.02

proc is_repeater_cell {inst} {
  set cell [lindex [get_lib_cells -quiet [[$inst getMaster] getName]] 0]
  return [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
}

# Register clock pins below a net, through buffers and inverters only
proc register_sinks {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [$inst findITerm GCLK] ne "NULL"} {
        continue
      }
      if {[is_repeater_cell $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend found $iterm
            break
          }
        }
      }
    }
  }
  return $found
}

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [late_arrival $iterm]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

set clock_root  [[$block findBTerm clk] getNet]
set free_sinks  [register_sinks $clock_root]
set gated_sinks {}
set pending [list $clock_root]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[$inst findITerm GCLK] ne "NULL"} {
      lappend gated_sinks {*}[register_sinks [[$inst findITerm GCLK] getNet]]
    } elseif {[is_repeater_cell $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}
if {![llength $free_sinks] || ![llength $gated_sinks]} {
  error "clk has no free or no gated registers: [llength $free_sinks] free, [llength $gated_sinks] gated"
}

# Free leaf nets, earliest first
set leaves {}
foreach iterm $free_sinks {
  dict lappend leaves [[$iterm getNet] getName] $iterm
}
set order {}
foreach {name iterms} $leaves {
  lappend order [list $name [mean_arrival $iterms]]
}
set order [lsort -real -index 1 $order]

set offset [expr {[mean_arrival $gated_sinks] - [mean_arrival $free_sinks]}]
puts [format "Branches of clk: %d gated and %d free registers on %d free leaves, gated less free %.3f ns" \
  [llength $gated_sinks] [llength $free_sinks] [dict size $leaves] $offset]
set delayed 0
foreach entry $order {
  if {$offset <= $branch_target} {
    break
  }
  lassign $entry name arrival
  set net    [$block findNet $name]
  set driver [[$net getFirstOutput] getInst]
  set master [$driver getMaster]
  if {![is_repeater_cell $driver] || [get_property [lindex [get_lib_cells [$master getName]] 0] is_inverter]} {
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
  }
  set number [incr delayed]
  set buffer [odb::dbInst_create $block $master clock_leaf_delay_$number]
  set leaf   [odb::dbNet_create $block clock_leaf_delay_net_$number]
  $leaf setSigType CLOCK
  foreach iterm [dict get $leaves $name] {
    $iterm disconnect
    $iterm connect $leaf
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $leaf
  $buffer setLocation [[$driver getBBox] xMax] [[$driver getBBox] yMin]
  $buffer setPlacementStatus PLACED
  global_connect
  estimate_parasitics -placement
  set offset [expr {[mean_arrival $gated_sinks] - [mean_arrival $free_sinks]}]
  puts [format "  %s: %d registers from %.3f ns, gated less free now %.3f ns" $name \
    [llength [dict get $leaves $name]] $arrival $offset]
}
puts "Free leaves of clk delayed: $delayed"

repair_timing_helper
detailed_placement
check_placement -verbose
