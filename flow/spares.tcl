# ----------------------------------------------------------------------
# spares.tcl
# Spare cell groups after global placement
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] spare_mix.tcl]

# The flow sources this inside a procedure, so that what the procedures
# below share is global.
set ::spare_block [ord::get_db_block]
set ::spare_db    [ord::get_db]
set ::spare_dbu   [$::spare_block getDefUnits]
set spare_block $::spare_block
set spare_db    $::spare_db
set spare_dbu   $::spare_dbu

# Grid pitches in um, and the cells that make a square a logic area at
# global placement: registers of the trellis and the reliability update
# on the fine grid, any other logic cell on the coarse one.
set fine_pitch       50
set coarse_pitch     100
set fine_registers   10
set coarse_cells     40

# ======================================================================
# Logic areas
# ======================================================================

set fine_squares   [dict create]
set coarse_squares [dict create]

proc add_to_square {squares_name key x y} {
  upvar 1 $squares_name squares
  if {![dict exists $squares $key]} {
    dict set squares $key [list 0 0 0]
  }
  lassign [dict get $squares $key] count sum_x sum_y
  dict set squares $key [list [expr {$count + 1}] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
}

foreach inst [$spare_block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isFiller]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $spare_dbu}]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $spare_dbu}]
  if {[regexp {^u_(acs_array|reliability_update)\.} [$inst getName]] && [$master isSequential]} {
    add_to_square fine_squares "[expr {int($x / $fine_pitch)}] [expr {int($y / $fine_pitch)}]" $x $y
  } else {
    add_to_square coarse_squares "[expr {int($x / $coarse_pitch)}] [expr {int($y / $coarse_pitch)}]" $x $y
  }
}

# Group sites at the centre of the cells that chose the square, in a
# serpentine over the grid rows, so that groups next to each other in
# the list lie next to each other on the die.
proc group_sites {squares least} {
  set sites {}
  dict for {key value} $squares {
    lassign $key column row
    lassign $value count sum_x sum_y
    if {$count >= $least} {
      set order [expr {$row % 2 == 0 ? $column : -$column}]
      lappend sites [list $row $order [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
  set sites [lsort -integer -index 1 $sites]
  set sites [lsort -integer -index 0 $sites]
  return [lmap site $sites {lrange $site 2 3}]
}

set fine_sites [group_sites $fine_squares $fine_registers]

# A coarse square that holds a fine group is left to the fine grid.
set coarse_sites {}
foreach site [group_sites $coarse_squares $coarse_cells] {
  lassign $site x y
  set column [expr {int($x / $coarse_pitch)}]
  set row    [expr {int($y / $coarse_pitch)}]
  set covered 0
  foreach fine $fine_sites {
    lassign $fine fine_x fine_y
    if {int($fine_x / $coarse_pitch) == $column && int($fine_y / $coarse_pitch) == $row} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend coarse_sites $site
  }
}

if {[llength $fine_sites] == 0 || [llength $coarse_sites] == 0} {
  utl::error FLW 1 "spares: no logic area found ([llength $fine_sites] fine, [llength $coarse_sites] coarse squares)"
}

# ======================================================================
# Mix dealt to the groups
# ======================================================================

proc expand {counts} {
  set cells {}
  foreach {master count} $counts {
    lappend cells {*}[lrepeat $count $master]
  }
  return $cells
}

# Types taken in turn, so that a short run of the list holds many types.
proc interleave {counts} {
  set cells {}
  set round 0
  set left 1
  while {$left} {
    set left 0
    foreach {master count} $counts {
      if {$round < $count} {
        lappend cells $master
        set left 1
      }
    }
    incr round
  }
  return $cells
}

# Contiguous shares of the list, one to each site in order.
proc deal {cells sites} {
  set groups {}
  set total [llength $cells]
  set count [llength $sites]
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last  [expr {($index + 1) * $total / $count - 1}]
    lappend groups [list [lindex $sites $index] [lrange $cells $first $last]]
  }
  return $groups
}

# The clamp goes in at the registered metric difference of each state,
# so each state's kits stand at the middle of its six delta registers,
# where the clamp's cells drive the delta's fanout as the register did.
# The general spares are dealt over the fine grid.
set delta_bits 6
set kits_per_state [expr {$spare_kit_count / 8}]
set kit_groups {}
for {set state 0} {$state < 8} {incr state} {
  set points {}
  for {set bit 0} {$bit < $delta_bits} {incr bit} {
    set net [$spare_block findNet "u_acs_array.delta\[[expr {$state * $delta_bits + $bit}]\]"]
    if {$net eq "NULL"} {
      utl::error FLW 5 "spares: no delta register of state $state"
    }
    set box [[[$net getFirstOutput] getInst] getBBox]
    lappend points [list [expr {double([$box xMin]) / $spare_dbu}] [expr {double([$box yMin]) / $spare_dbu}]]
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / $delta_bits}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $delta_bits}]
  for {set kit 0} {$kit < $kits_per_state} {incr kit} {
    lappend kit_groups [list [list [expr {$x + 12.0 * $kit}] $y] [expand $spare_kit]]
  }
}

set head_net  [$spare_block findNet {u_config_ring.chain[187]}]
if {$head_net eq "NULL"} {
  utl::error FLW 2 "spares: no net u_config_ring.chain\[187\]"
}
set head_inst [[$head_net getFirstOutput] getInst]
set head_box  [$head_inst getBBox]
set head_site [list [expr {double([$head_box xMin]) / $spare_dbu}] [expr {double([$head_box yMin]) / $spare_dbu}]]

set regions [list \
  kit         $kit_groups \
  reliability [deal [interleave $spare_reliability] $fine_sites] \
  coarse      [deal [interleave $spare_coarse] $coarse_sites] \
  ring        [list [list $head_site [expand $spare_ring]]]]

# ======================================================================
# Spare cells
# ======================================================================

# Inputs go to the group's tie cell, the low side but for asynchronous
# set and reset, which are held inactive. Outputs stay open and diodes
# unconnected. Spare flops take the ring's clock at the ring's head and the
# core clock elsewhere, since a register with an open clock pin has no
# clock in timing analysis, and sign-off's check of constrained endpoints
# fails on it. Gates are dont_touch so that repair leaves them; flops are
# not, because the clock tree builder stops on a dont_touch flop.
set ::spare_power  [$spare_block findNet VPWR]
set ::spare_ground [$spare_block findNet VGND]
set row_height [expr {double([[[lindex [$spare_block getRows] 0] getSite] getHeight]) / $spare_dbu}]

proc supplies {inst} {
  foreach iterm [$inst getITerms] {
    switch [[$iterm getMTerm] getSigType] {
      POWER  { $iterm connect $::spare_power }
      GROUND { $iterm connect $::spare_ground }
    }
  }
}

proc place_at {inst x y} {
  $inst setLocation [expr {round($x * $::spare_dbu)}] [expr {round($y * $::spare_dbu)}]
  $inst setPlacementStatus PLACED
}

set ring_clock [[$head_inst findITerm CLK] getNet]
set core_clock [[$spare_block findBTerm clk] getNet]

set inventory [dict create]
set spare_count 0
set tie_count 0
foreach {region groups} $regions {
  set group_index 0
  foreach group $groups {
    lassign $group site cells
    lassign $site x y
    set prefix "spare_$region$group_index"
    incr group_index

    set tie  [odb::dbInst_create $spare_block [$spare_db findMaster $spare_tie] "${prefix}_tie"]
    set low  [odb::dbNet_create $spare_block "${prefix}_low"]
    set high [odb::dbNet_create $spare_block "${prefix}_high"]
    [$tie findITerm LO] connect $low
    [$tie findITerm HI] connect $high
    supplies $tie
    place_at $tie $x $y
    incr tie_count

    set position 0
    foreach master_name $cells {
      set master [$spare_db findMaster $master_name]
      if {$master eq "NULL"} {
        utl::error FLW 3 "spares: no cell $master_name"
      }
      set inst [odb::dbInst_create $spare_block $master "${prefix}_$position"]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT" || [$master getType] ne "CORE"} {
          continue
        }
        if {[$mterm getSigType] eq "CLOCK"} {
          $iterm connect [expr {$region eq "ring" ? $ring_clock : $core_clock}]
        } elseif {[$mterm getName] in {RESET_B SET_B}} {
          $iterm connect $high
        } elseif {![string match *diode* $master_name]} {
          $iterm connect $low
        }
      }
      supplies $inst
      place_at $inst [expr {$x + 6.0 * ($position % 3)}] [expr {$y + $row_height * (1 + $position / 3)}]
      if {![$master isSequential]} {
        $inst setDoNotTouch 1
      }
      dict incr inventory "$region [string map {sky130_fd_sc_hd__ {}} $master_name]"
      incr position
      incr spare_count
    }

    foreach net [list $low $high] {
      if {[llength [$net getITerms]] < 2} {
        odb::dbNet_destroy $net
      } else {
        $net setDoNotTouch 1
      }
    }
    $tie setDoNotTouch 1
  }
}

puts "Spares: $spare_count cells and $tie_count tie cells in [llength $kit_groups] kit, [llength $fine_sites] reliability, [llength $coarse_sites] coarse and 1 ring group"
foreach key [lsort [dict keys $inventory]] {
  puts [format "Spares: %-12s %-16s %4d" {*}$key [dict get $inventory $key]]
}
