# ----------------------------------------------------------------------
# scan_stitch.tcl
# Stitch scan chains by placement, one clock per chain
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# Chains per clock port, numbered in this order from scan_in[0].
set chain_plan   {clk 8 ring_clk 1}
set strip_height 50.0

# scan_en tree: loads per buffer, the largest half perimeter of a group
# in um, and the buffers at each level. A leaf that spanned 340 um by
# 420 um with 12 loads came to 0.79 ns of slew at the slow corner.
set enable_fanout     20
set enable_span       300.0
set enable_leaf_cell  sky130_fd_sc_hd__buf_4
set enable_trunk_cell sky130_fd_sc_hd__buf_8

# ======================================================================
# Netlist tracing
# ======================================================================

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_scan_flop {inst} {
  return [expr {[$inst findITerm SCD] ne "NULL"}]
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
}

# Clock port behind a clock pin, through buffers, inverters and clock
# gates; flops behind a gate belong to the gate's clock.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set gate_clock [$inst findITerm CLK]
    if {$gate_clock ne "NULL" && [$inst findITerm GCLK] ne "NULL"} {
      set net [$gate_clock getNet]
    } elseif {[set input [single_input $inst]] ne "NULL"} {
      set net [$input getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc is_repeater {inst} {
  return [expr {[single_input $inst] ne "NULL" && [regexp {buf|dly|inv} [[$inst getMaster] getName]]}]
}

# Input pins that a net reaches once buffers and inverters are passed.
proc final_loads {net} {
  set loads {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

# What drives a net once buffers are passed: port, constant, flop or logic.
proc source_kind {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return port
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return constant
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match *conb* $master_name]} {
      return constant
    }
    if {[is_scan_flop $inst]} {
      return "flop $inst"
    }
    if {![is_repeater $inst]} {
      return logic
    }
    set net [[single_input $inst] getNet]
  }
  return logic
}

# ======================================================================
# Scan flops by clock
# ======================================================================

set flops {}
array set root_of {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  if {[$inst findITerm CLK] eq "NULL"} {
    error "[$inst getName] is clocked on the falling edge, which no chain takes"
  }
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $chain_plan $root]} {
    error "[$inst getName] has clock '$root', which no chain is planned for"
  }
  set root_of($inst) $root
  lappend flops $inst
}

# ======================================================================
# Synchronizer pairs
# ======================================================================

# A synchronizer's first stage drives only the D pin of its second stage,
# perhaps through buffers that placement added, and takes its data from
# a port, a constant or another clock. It is kept directly ahead of the
# second stage, so that no chain ends on it and its Q reaches no port.
array set follower {}
array set is_follower {}
foreach inst $flops {
  set q_net [[$inst findITerm Q] getNet]
  if {$q_net eq "NULL" || [llength [$q_net getBTerms]] > 0} {
    continue
  }
  set loads [final_loads $q_net]
  if {[llength $loads] != 1} {
    continue
  }
  set load [lindex $loads 0]
  set second [$load getInst]
  if {[[$load getMTerm] getName] ne "D" || ![is_scan_flop $second]} {
    continue
  }
  if {$root_of($second) ne $root_of($inst)} {
    continue
  }
  set kind [source_kind [[$inst findITerm D] getNet]]
  if {$kind eq "port" || $kind eq "constant" || \
      ([lindex $kind 0] eq "flop" && $root_of([lindex $kind 1]) ne $root_of($inst))} {
    set follower($inst) $second
    set is_follower($second) 1
  }
}
foreach first [lsort [array names follower]] {
  puts "Scan stitch: [$first getName] kept ahead of [$follower($first) getName]"
}

# ======================================================================
# Ordering
# ======================================================================

# Units are single flops or synchronizer pairs, ordered in a serpentine
# over strips of the die, then cut into chains of equal length.
proc serpentine_key {inst strip_height} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  set strip [expr {int($y / ($strip_height * $dbu))}]
  set along [expr {$strip % 2 == 0 ? $x : 1000000000 - $x}]
  return [expr {wide($strip) * 1000000000 + $along}]
}

set chain_index 0
set chains {}
foreach {root count} $chain_plan {
  set keyed {}
  foreach inst $flops {
    if {$root_of($inst) ne $root || [info exists is_follower($inst)]} {
      continue
    }
    set unit [list $inst]
    for {set next $inst} {[info exists follower($next)]} {set next $follower($next)} {
      lappend unit $follower($next)
    }
    lappend keyed [list [serpentine_key $inst $strip_height] $unit]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend ordered [lindex $entry 1]
  }

  set total 0
  foreach unit $ordered {
    incr total [llength $unit]
  }
  if {$total < $count} {
    error "$total flops on $root cannot fill $count chains"
  }

  set done 0
  set chain {}
  set part 1
  foreach unit $ordered {
    lappend chain {*}$unit
    incr done [llength $unit]
    if {$done >= round($part * double($total) / $count) && $part < $count} {
      lappend chains [list $chain_index $root $chain]
      incr chain_index
      incr part
      set chain {}
    }
  }
  lappend chains [list $chain_index $root $chain]
  incr chain_index
}

# ======================================================================
# Stitching
# ======================================================================

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# The scan input port may already carry a port buffer with no load.
proc scan_input_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $port]
    $bterm connect $net
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match *buf* [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          return [$iterm getNet]
        }
      }
    }
  }
  return $net
}

# The scan output port is tied low in the RTL, possibly behind a port
# buffer. The tie is removed and the chain's last Q drives the port.
proc connect_scan_output {port q_net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    $bterm connect $q_net
    return
  }
  set driver [driver_of $net]
  if {$driver ne "NULL" && [string match *buf* [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
    set input [single_input $buffer]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $q_net
    remove_ties $tie_net
    return
  }
  $bterm disconnect
  $bterm connect $q_net
  remove_ties $net
}

proc remove_ties {net} {
  if {$net eq "NULL"} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match *conb* [[[$iterm getInst] getMaster] getName]]} {
      set tie [$iterm getInst]
      $iterm disconnect
      set used 0
      foreach other [$tie getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $tie
      }
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

foreach entry $chains {
  lassign $entry index root chain
  set previous [scan_input_net "scan_in\[$index\]"]
  foreach inst $chain {
    set scan_data [$inst findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} {
      $scan_data disconnect
    }
    $scan_data connect $previous
    set previous [output_net $inst]
  }
  connect_scan_output "scan_out\[$index\]" $previous
  puts [format "Scan stitch: chain %d on %-8s %5d flops" $index $root [llength $chain]]
}

# ======================================================================
# Scan enable tree
# ======================================================================

# Timing repair may leave scan_en alone, because the constraints hold it
# at 0. Where a net of it still drives more than enable_fanout pins, a
# tree is built here from groups of nearby loads and kept by dont_touch.
proc pin_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Halves a list of {x y iterm} along its longer side until every group
# holds at most limit loads within a half perimeter of span.
proc split_groups {items limit span} {
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 0]
    lappend ys [lindex $item 1]
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] == 1 || ([llength $items] <= $limit && $width + $height <= $span)} {
    return [list $items]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set groups [expr {max(2, int(ceil(double([llength $sorted]) / $limit)))}]
  set middle [expr {int(ceil($groups / 2.0)) * [llength $sorted] / $groups}]
  return [concat [split_groups [lrange $sorted 0 [expr {$middle - 1}]] $limit $span] \
                 [split_groups [lrange $sorted $middle end] $limit $span]]
}

# Buffers the loads of one net in levels of at most limit pins and
# returns the new buffers and nets.
proc build_tree {root limit span leaf_cell trunk_cell} {
  set block [ord::get_db_block]
  set loads {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set created {}
  set level 0
  while {[llength $loads] > $limit} {
    set cell [expr {$level == 0 ? $leaf_cell : $trunk_cell}]
    set master [[ord::get_db] findMaster $cell]
    set items [lmap iterm $loads {concat [pin_location $iterm] [list $iterm]}]
    set next_loads {}
    foreach group [split_groups $items $limit $span] {
      # A cell and a net of one name break netlist readers, so the two
      # names differ.
      set number [incr ::scan_enable_count]
      set buffer [odb::dbInst_create $block $master scan_enable_buffer_$number]
      set net [odb::dbNet_create $block scan_enable_net_$number]
      set x 0
      set y 0
      foreach item $group {
        lassign $item load_x load_y iterm
        $iterm disconnect
        $iterm connect $net
        incr x $load_x
        incr y $load_y
      }
      set count [llength $group]
      $buffer setLocation [expr {$x / $count}] [expr {$y / $count}]
      $buffer setPlacementStatus PLACED
      foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $net
        } elseif {[$iterm isInputSignal]} {
          $iterm connect $root
          lappend next_loads $iterm
        }
      }
      lappend created $buffer $net
    }
    set loads $next_loads
    incr level
  }
  return $created
}

# Every net of the scan_en network, the port's and those behind the
# buffers that repair may already have put in.
set enable_nets {}
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  lappend enable_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}

set ::scan_enable_count 0
set tree {}
foreach net $enable_nets {
  lappend tree {*}[build_tree $net $enable_fanout [expr {$enable_span * $dbu}] $enable_leaf_cell $enable_trunk_cell]
}
foreach object $tree {
  $object setDoNotTouch 1
}
if {[llength $tree] > 0} {
  global_connect
}
puts "Scan stitch: [expr {[llength $tree] / 2}] scan_en buffers added over [llength $enable_nets] nets"

# ======================================================================
# Chain record
# ======================================================================

# The scan shift simulation reads the order from here.
set record [file join $::env(RESULTS_DIR) scan_chains.tsv]
set stream [open $record w]
puts $stream "chain\tposition\tclock\tscan_in\tscan_out\tinstance"
foreach entry $chains {
  lassign $entry index root chain
  set position 0
  foreach inst $chain {
    puts $stream "$index\t$position\t$root\tscan_in\[$index\]\tscan_out\[$index\]\t[$inst getName]"
    incr position
  }
}
close $stream
puts "Scan stitch: chain order written to $record"
