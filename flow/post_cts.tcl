# ----------------------------------------------------------------------
# post_cts.tcl
# Timing repair against port budgets that follow the tree
# ----------------------------------------------------------------------

# Port delays count from the mean arrival of the built tree, which the
# constraints measure only once this is set.
set ::clock_tree_built 1
source [file join [file dirname [info script]] spare_clocks.tcl]
read_sdc $::env(SOVA_SDC_FILE)

# A gate that clocks an SRAM port alone hangs from a leaf buffer, so its
# pin lands one cell later than the registers on that leaf. Such a gate
# takes the strongest size, and where its pin still comes more than
# 0.1 ns after the SRAM's read-data registers, its clock input moves one
# buffer up the tree, as long as that brings the pin nearer to them.
# Inverting stages are never skipped.
set block [ord::get_db_block]
estimate_parasitics -placement

proc late_arrival {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

proc single_sram_pin {gate} {
  set net [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] isBlock]} {
    return [lindex $loads 0]
  }
  return ""
}

set hops 0
foreach gate [$block getInsts] {
  if {[$gate findITerm GCLK] eq "NULL" || [[$gate findITerm GCLK] getNet] eq "NULL"} {
    continue
  }
  set pin [single_sram_pin $gate]
  if {$pin eq ""} {
    continue
  }
  replace_cell [$gate getName] sky130_fd_sc_hd__sdlclkp_4

  set wrapper [regsub {\.u_macro$} [[$pin getInst] getName] {}]
  set readers [lmap register [get_cells -quiet "${wrapper}.rd_data*"] {
    get_property [get_pins -of_objects $register -filter "lib_pin_name == CLK"] arrival_max_rise
  }]
  if {![llength $readers]} {
    continue
  }
  set target [expr {[tcl::mathop::+ {*}$readers] / double([llength $readers])}]

  set clock_input [$gate findITerm CLK]
  while {[late_arrival $pin] - $target > 0.1} {
    set driver [[$clock_input getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set stage [$driver getInst]
    set cell [lindex [get_lib_cells [[$stage getMaster] getName]] 0]
    if {![get_property $cell is_buffer]} {
      break
    }
    set lower [$clock_input getNet]
    set upper ""
    foreach iterm [$stage getITerms] {
      if {[$iterm isInputSignal]} {
        set upper [$iterm getNet]
        break
      }
    }
    set before [expr {abs([late_arrival $pin] - $target)}]
    $clock_input disconnect
    $clock_input connect $upper
    estimate_parasitics -placement
    if {abs([late_arrival $pin] - $target) >= $before} {
      # a longer wire up the tree can cost more than the buffer saves
      $clock_input disconnect
      $clock_input connect $lower
      estimate_parasitics -placement
      break
    }
    incr hops
    puts [format "%s: clock input moved above %s, pin %.3f ns against registers %.3f ns" \
      [$gate getName] [$stage getName] [late_arrival $pin] $target]
  }
}
puts "SRAM port gates moved up the tree: $hops stages"

estimate_parasitics -placement

# ======================================================================
# Gated and free branches of clk
# ======================================================================

# The clock plan keeps the mean latency of the gated registers of clk
# within 0.05 ns of the free ones. The tree builds them level by its own
# wire estimate, but the routed gated branches, most of them in the
# crowded trellis region, came out 0.079 ns later against the free ones
# at the slow corner (0.045 ns at the fast one). So the free leaves that
# the tree clocks earliest each take one buffer, one leaf at a time,
# until the gated mean lies branch_target below the free mean by the
# estimate. The new buffer takes the size of the leaf's own driver and
# drives the leaf's wire in its place, so the clock slew at the registers
# stays as it was. A clkbuf_2 there left 58 pins at 330 ps at typical.
set branch_target -0.04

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

# A bank gate stands where the tree builder put a sink, often below a
# leaf buffer, so its registers come one or two stages after the others.
# Between two gated banks that exchange data (NCO to derotator) such a
# late launch cost 0.45 ns at the slow corner in one build. A gate whose
# registers lie more than 0.15 ns after the mean of all gated registers
# moves its clock input one buffer up the tree, as long as that brings
# its registers nearer to the mean.
set gated_mean [mean_arrival $gated_sinks]
set gate_hops 0
foreach gate [$block getInsts] {
  set output [$gate findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [single_sram_pin $gate] ne ""} {
    continue
  }
  set sinks [register_sinks [$output getNet]]
  if {![llength $sinks]} {
    continue
  }
  set clock_input [$gate findITerm CLK]
  while {[mean_arrival $sinks] - $gated_mean > 0.15} {
    set driver [[$clock_input getNet] getFirstOutput]
    if {$driver eq "NULL" || ![is_repeater_cell [$driver getInst]]
        || [get_property [lindex [get_lib_cells [[[$driver getInst] getMaster] getName]] 0] is_inverter]} {
      break
    }
    set stage [$driver getInst]
    set lower [$clock_input getNet]
    set upper [[$stage findITerm A] getNet]
    set before [expr {abs([mean_arrival $sinks] - $gated_mean)}]
    $clock_input disconnect
    $clock_input connect $upper
    estimate_parasitics -placement
    if {abs([mean_arrival $sinks] - $gated_mean) >= $before} {
      $clock_input disconnect
      $clock_input connect $lower
      estimate_parasitics -placement
      break
    }
    incr gate_hops
    puts [format "%s: clock input moved above %s, registers %.3f ns against gated mean %.3f ns" \
      [$gate getName] [$stage getName] [mean_arrival $sinks] $gated_mean]
  }
}
puts "Bank gates moved up the tree: $gate_hops stages"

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
