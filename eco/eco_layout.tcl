# ----------------------------------------------------------------------
# eco_layout.tcl
# Clamp ECO on the routed base database
# ----------------------------------------------------------------------

read_db $::env(ECO_START_DB)
source $::env(ECO_CLAMP_CELLS)

set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1-met4 0.2
global_route -start_incremental

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [$db getTech]

set report [open $::env(ECO_REPORT) w]
puts $report "kind\tname\tmaster\tx_um\ty_um\tnote"

proc note {kind name master x y text} {
  global report block
  set dbu [$block getDefUnits]
  puts $report [format "%s\t%s\t%s\t%.3f\t%.3f\t%s" $kind $name $master \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $text]
}

proc fail {text} {
  puts "ECO-ERROR: $text"
  exit 1
}

proc find_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL" || $net eq ""} {
    fail "no net $name"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  fail "net [$net getName] has no driver"
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    fail "[$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    fail "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc master_of {name} {
  global db
  set master [$db findMaster $name]
  if {$master eq "NULL" || $master eq ""} {
    fail "no master $name"
  }
  return $master
}

proc new_net {name} {
  global block
  if {[$block findNet $name] ne "NULL"} {
    fail "net $name exists already"
  }
  return [odb::dbNet_create $block $name]
}

# New cells wait in this list for their places.
set new_cells {}

proc new_inst {master_name name target} {
  global block new_cells
  if {[$block findInst $name] ne "NULL"} {
    fail "cell $name exists already"
  }
  set inst [odb::dbInst_create $block [master_of $master_name] $name]
  lappend new_cells [list $inst $target]
  return $inst
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    fail "[$inst getName] has no pin $pin"
  }
  $iterm connect $net
}

# Nets whose pins change lose their wires and are routed again.
set touched_nets [dict create]

proc touch {net} {
  global touched_nets
  dict set touched_nets [$net getName] $net
}

proc centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $insts]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# ======================================================================
# Ring head
# ======================================================================

# The base ring enters at chain[187]. The ceiling field chain[191:188]
# is shifted in ahead of it, so ring_in moves to chain[191].
set head_q   [find_net {u_config_ring.chain\[187\]}]
set head     [[driver_of $head_q] getInst]
set head_mux [[driver_of [pin_net $head D]] getInst]
set head_master [[$head getMaster] getName]
set mux_master  [[$head_mux getMaster] getName]
if {$mux_master ne "sky130_fd_sc_hd__o22a_1"} {
  fail "the head's load mux is $mux_master, not the o22a that the ECO copies"
}

# The mux loads ring_in when the ring is enabled and holds otherwise,
# X = A1 & A2 | B1 & B2: one pair holds the register with the hold
# enable, and the other the serial input with the shift enable, which
# drives every bit of the ring and so has the most readers.
set pair_of {A1 A2 A2 A1 B1 B2 B2 B1}
# Timing repair may have put a buffer between the register and its mux.
# The new flops feed their own muxes directly.
proc reads_through_buffer {net source} {
  set driver [driver_of $net]
  set cell [[[$driver getInst] getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__(clk)?buf_\d+$} $cell]} {
    return 0
  }
  return [expr {[pin_net [$driver getInst] A] eq $source}]
}

set register_pin ""
foreach pin {A1 A2 B1 B2} {
  if {[pin_net $head_mux $pin] eq $head_q} {
    set register_pin $pin
  }
}
if {$register_pin eq ""} {
  foreach pin {A1 A2 B1 B2} {
    if {[reads_through_buffer [pin_net $head_mux $pin] $head_q]} {
      set register_pin $pin
    }
  }
}
if {$register_pin eq ""} {
  fail "the head's mux does not read the register"
}
set hold_net [pin_net $head_mux [dict get $pair_of $register_pin]]
set other_pins [expr {[string index $register_pin 0] eq "A" ? {B1 B2} : {A1 A2}}]
lassign $other_pins first second
if {[llength [[pin_net $head_mux $first] getITerms]] > [llength [[pin_net $head_mux $second] getITerms]]} {
  set enable_pin $first
  set serial_pin $second
} else {
  set enable_pin $second
  set serial_pin $first
}
set enable_net [pin_net $head_mux $enable_pin]
set serial_net [pin_net $head_mux $serial_pin]

set leaf_net   [pin_net $head CLK]
set set_net    [pin_net $head SET_B]
set scan_en    [pin_net $head SCE]

# The ceiling flops join the ring clock's scan chain just ahead of
# chain[187], so that every scan link stays beside the ring's head.
set predecessor_net [pin_net $head SCD]

set ring_target [centre [list $head]]
set ceiling_nets {}
set previous_q $predecessor_net

foreach bit {191 190 189 188} {
  set name [string map [list {\[187\]} "\\\[$bit\\\]"] [$head getName]]
  set flop [new_inst $head_master $name $ring_target]
  set q    [new_net "u_config_ring.chain\\\[$bit\\\]"]
  set d    [new_net "eco_ring_load_$bit"]
  set mux  [new_inst $mux_master "eco_ring_mux_$bit" $ring_target]

  connect $flop Q     $q
  connect $flop D     $d
  connect $flop CLK   $leaf_net
  connect $flop SET_B $set_net
  connect $flop SCE   $scan_en
  connect $mux  X     $d
  connect $mux  A1    $hold_net
  connect $mux  A2    $q
  connect $mux  B2    $enable_net
  dict set ceiling_nets [expr {$bit - 188}] $q

  # scan order: the old predecessor, 191 down to 188, then chain[187]
  connect $flop SCD $previous_q
  touch $previous_q
  set previous_q $q
}

# serial input: ring_in to chain[191], chain[188] to chain[187]
connect [$block findInst eco_ring_mux_191] B1 $serial_net
connect [$block findInst eco_ring_mux_190] B1 [dict get $ceiling_nets 3]
connect [$block findInst eco_ring_mux_189] B1 [dict get $ceiling_nets 2]
connect [$block findInst eco_ring_mux_188] B1 [dict get $ceiling_nets 1]
[$head_mux findITerm $serial_pin] disconnect
connect $head_mux $serial_pin [dict get $ceiling_nets 0]

[$head findITerm SCD] disconnect
connect $head SCD [dict get $ceiling_nets 0]

foreach net [list $serial_net $leaf_net $set_net $scan_en $hold_net $enable_net] {
  touch $net
}
foreach bit {0 1 2 3} {
  touch [dict get $ceiling_nets $bit]
}

# ======================================================================
# Metric difference clamp
# ======================================================================

# Each state's registered delta keeps its scan connection, and every
# other reader moves to the clamped value.
set state_count 8
set delta_bits  6

set delta_registers {}
for {set state 0} {$state < $state_count} {incr state} {
  for {set bit 0} {$bit < $delta_bits} {incr bit} {
    set index [expr {$state * $delta_bits + $bit}]
    set net [find_net "u_acs_array.delta\\\[$index\\\]"]
    dict set delta_nets $state $bit $net
    lappend delta_registers [[driver_of $net] getInst]
    dict lappend state_registers $state [[driver_of $net] getInst]
  }
}

proc clamp_net {prefix state net} {
  global delta_nets ceiling_nets clamped_nets internal_nets
  if {[regexp {^delta\[(\d+)\]$} $net -> bit]} {
    return [dict get $delta_nets $state $bit]
  }
  if {[regexp {^ceiling\[(\d+)\]$} $net -> bit]} {
    return [dict get $ceiling_nets $bit]
  }
  if {[regexp {^clamped\[(\d+)\]$} $net -> bit]} {
    return [dict get $clamped_nets $state $bit]
  }
  set key "$prefix/$net"
  if {![dict exists $internal_nets $key]} {
    dict set internal_nets $key [new_net "${prefix}_net[string map {_ {}} $net]"]
  }
  return [dict get $internal_nets $key]
}

set internal_nets [dict create]
set moved_loads 0
set scan_kept 0

for {set state 0} {$state < $state_count} {incr state} {
  for {set bit 0} {$bit < $delta_bits} {incr bit} {
    set delta_net [dict get $delta_nets $state $bit]
    set clamped   [new_net "eco_clamp${state}_delta$bit"]
    dict set clamped_nets $state $bit $clamped
    foreach iterm [$delta_net getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SCD"} {
        continue
      }
      $iterm disconnect
      $iterm connect $clamped
      incr moved_loads
    }
    if {[llength [$delta_net getBTerms]] > 0} {
      fail "[$delta_net getName] reaches a port"
    }

    # Repair buffers on the delta can also lead to a scan successor, which
    # must stay on the register's own value, or the chain would shift
    # through the clamp.
    set pending [list $clamped]
    while {[llength $pending] > 0} {
      set pending [lassign $pending net]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          touch $net
          $iterm disconnect
          $iterm connect $delta_net
          incr scan_kept
          continue
        }
        set reader [$iterm getInst]
        if {[regexp {__(buf|clkbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+$} [[$reader getMaster] getName]]} {
          set output [$reader findITerm X]
          if {[$output getNet] ne "NULL" && [$output getNet] ne ""} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    touch $delta_net
    touch $clamped
  }
}

# Every cell of the clamp is built for each state beside its registers,
# so that no ceiling inverter drives the whole trellis.
set trellis_target [centre $delta_registers]
# A cell that drives a clamped bit goes to the middle of that bit's
# readers, and the rest of the clamp beside the state's registers.
for {set state 0} {$state < $state_count} {incr state} {
  set target [centre [dict get $state_registers $state]]
  foreach cell $clamp_cells {
    lassign $cell name master pins
    set cell_target $target
    set drives_readers 0
    foreach {pin net} $pins {
      if {[regexp {^clamped\[(\d+)\]$} $net -> bit]} {
        set readers {}
        foreach iterm [[dict get $clamped_nets $state $bit] getITerms] {
          lappend readers [$iterm getInst]
        }
        set cell_target [centre $readers]
        set drives_readers 1
      }
    }

    # The clamp spans the way from the registers to the heads of the delta
    # fanout trees, so every cell takes the double drive. A cell that drives
    # a clamped bit takes the delta's readers in place of its register and
    # takes the quadruple drive: one of size 2 reached 0.90 ns of slew at
    # the slow corner on the release 1.2 base.
    set stronger [regsub {_1$} $master {_2}]
    if {$drives_readers} {
      set stronger [regsub {_[12]$} $master {_4}]
    }
    if {[$db findMaster $stronger] ne "NULL"} {
      set master $stronger
    }
    set inst [new_inst $master "eco_clamp${state}_cell[string map {_ {}} $name]" $cell_target]
    foreach {pin net} $pins {
      set target_net [clamp_net eco_clamp$state $state $net]
      connect $inst $pin $target_net
      touch $target_net
    }
  }
}

# The ceiling field lies at the ring's head, far from the trellis. Each
# ceiling bit reaches the clamps through a buffer beside its flop, which
# drives the long wire, and a buffer at the middle of the clamps, which
# drives them. The ceiling paths end at the rows under the ring fields'
# bound of two core periods, behind the clamp and the delta fanout.
for {set bit 0} {$bit < 4} {incr bit} {
  set q [dict get $ceiling_nets $bit]
  set near_net [new_net "eco_ceiling_near$bit"]
  set far_net  [new_net "eco_ceiling_far$bit"]
  set near [new_inst sky130_fd_sc_hd__buf_8 "eco_ceiling_near_buffer$bit" $ring_target]
  set far  [new_inst sky130_fd_sc_hd__buf_8 "eco_ceiling_far_buffer$bit" $trellis_target]
  foreach iterm [$q getITerms] {
    set reader [[$iterm getInst] getName]
    if {[$iterm isOutputSignal] || ![string match eco_clamp* $reader]} {
      continue
    }
    $iterm disconnect
    $iterm connect $far_net
  }
  connect $near A $q
  connect $near X $near_net
  connect $far  A $near_net
  connect $far  X $far_net
  foreach net [list $near_net $far_net] {
    touch $net
  }
}

puts "ECO: [llength $new_cells] cells added, $moved_loads delta loads moved to the clamps, $scan_kept scan links kept on the registers"

# ======================================================================
# Supplies
# ======================================================================

set power  [find_net VPWR]
set ground [find_net VGND]
foreach item $new_cells {
  set inst [lindex $item 0]
  foreach iterm [$inst getITerms] {
    switch [[$iterm getMTerm] getSigType] {
      POWER  { $iterm connect $power }
      GROUND { $iterm connect $ground }
    }
  }
}

# ======================================================================
# Clock wiring lock
# ======================================================================

# Every clock net that the ECO does not touch keeps the base's wires. The
# router moves routed wires to make way for new ones, so these nets are
# made special for the route, and their wires then count as fixed metal.
set held_clocks {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![dict exists $touched_nets [$net getName]]} {
    lappend held_clocks $net
  }
}

# Shapes of a routed net as {layer x0 y0 x1 y1 half_width rule_spacing}:
# wires by their centre lines, vias by their boxes on each metal.
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    return $shapes
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set rule NULL
  set previous {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                  $odb::dbWireDecoder_VWIRE]} {
      set rule NULL
      set previous {}
    } elseif {$op == $odb::dbWireDecoder_RULE} {
      set rule [$decoder getRule]
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [$decoder getPoint]
      set layer [$decoder getLayer]
      if {$previous ne ""} {
        if {$rule ne "NULL"} {
          set half [expr {[$rule getWidth] / 2}]
          set spacing [$rule getSpacing]
        } else {
          set half [expr {[$layer getWidth] / 2}]
          set spacing 0
        }
        lassign $previous x0 y0
        lassign $point x1 y1
        lappend shapes [list $layer [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
          [expr {max($x0, $x1)}] [expr {max($y0, $y1)}] $half $spacing]
      }
      set previous $point
    } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      lassign $previous x y
      foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getType] eq "ROUTING"} {
          lappend shapes [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] 0 0]
        }
      }
    }
  }
  return $shapes
}

set held_wiring [dict create]
foreach net $held_clocks {
  dict set held_wiring [$net getName] [wire_shapes $net]
}
puts "ECO: [llength $held_clocks] clock nets keep their wires"

# ======================================================================
# Placement in free sites
# ======================================================================

# Every cell but fill counts as taken. A new cell goes to the nearest
# run of sites that only fill covers, and the fill under it is removed.
set rows [$block getRows]
set first_row [lindex $rows 0]
set row_height [[$first_row getSite] getHeight]
set site_width [[$first_row getSite] getWidth]

set row_of_y [dict create]
foreach row $rows {
  lassign [$row getOrigin] row_x row_y
  set row_end [expr {$row_x + [$row getSiteCount] * $site_width}]
  dict lappend row_of_y $row_y [list $row_x $row_end [$row getOrient]]
}

# The search window around a target, in rows and in distance.
set window_rows 60
set window_dbu  [expr {120 * [$block getDefUnits]}]

set windows [dict create]
foreach item $new_cells {
  lassign [lindex $item 1] x y
  dict set windows "$x $y" [list [expr {$x - 2 * $window_dbu}] [expr {$y - $window_rows * $row_height}] \
    [expr {$x + 2 * $window_dbu}] [expr {$y + ($window_rows + 1) * $row_height}]]
}
set windows [dict values $windows]

proc in_window {x0 y0 x1 y1} {
  global windows
  foreach window $windows {
    lassign $window wx0 wy0 wx1 wy1
    if {$x1 > $wx0 && $x0 < $wx1 && $y1 > $wy0 && $y0 < $wy1} {
      return 1
    }
  }
  return 0
}

set taken [dict create]
set fills [dict create]
set new_names [dict create]
foreach item $new_cells {
  dict set new_names [[lindex $item 0] getName] 1
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  if {![in_window $x0 $y0 $x1 $y1] || [dict exists $new_names [$inst getName]]} {
    continue
  }
  set is_fill [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
  foreach y [dict keys $row_of_y] {
    if {$y >= $y0 && $y < $y1} {
      if {$is_fill} {
        dict lappend fills $y [list $x0 $x1 $inst]
      } else {
        dict lappend taken $y [list $x0 $x1]
      }
    }
  }
}

# Held clock wires on li1 and met1 would leave the pins of a new cell
# under them without access, so sites within a site width of such a
# shape are taken as well.
foreach net $held_clocks {
  foreach shape [dict get $held_wiring [$net getName]] {
    lassign $shape layer x0 y0 x1 y1 half
    if {[$layer getName] ni {li1 met1}} {
      continue
    }
    set x0 [expr {$x0 - $half - $site_width}]
    set y0 [expr {$y0 - $half - $site_width}]
    set x1 [expr {$x1 + $half + $site_width}]
    set y1 [expr {$y1 + $half + $site_width}]
    if {![in_window $x0 $y0 $x1 $y1]} {
      continue
    }
    foreach y [dict keys $row_of_y] {
      if {$y < $y1 && $y + $row_height > $y0} {
        dict lappend taken $y [list $x0 $x1]
      }
    }
  }
}

# Gaps of a row: its spans less the taken cells, as {x0 x1 origin}.
proc row_gaps {y} {
  global taken row_of_y
  set spans {}
  if {[dict exists $taken $y]} {
    set spans [lsort -integer -index 0 [dict get $taken $y]]
  }
  set gaps {}
  foreach row [dict get $row_of_y $y] {
    lassign $row row_x0 row_x1
    set cursor $row_x0
    foreach span $spans {
      lassign $span x0 x1
      if {$x1 <= $cursor || $x0 >= $row_x1} {
        continue
      }
      if {$x0 > $cursor} {
        lappend gaps [list $cursor $x0 $row_x0]
      }
      set cursor [expr {max($cursor, $x1)}]
    }
    if {$cursor < $row_x1} {
      lappend gaps [list $cursor $row_x1 $row_x0]
    }
  }
  return $gaps
}

proc row_orient {y} {
  global row_of_y
  return [lindex [dict get $row_of_y $y] 0 2]
}

set base_y [lindex [[lindex $rows 0] getOrigin] 1]
foreach row $rows {
  set base_y [expr {min($base_y, [lindex [$row getOrigin] 1])}]
}

set removed_fill 0
set placed 0
foreach item $new_cells {
  lassign $item inst target
  lassign $target target_x target_y
  set width [[$inst getMaster] getWidth]
  set target_row [expr {$base_y + round(double($target_y - $base_y) / $row_height) * $row_height}]

  set best {}
  set best_cost 0
  for {set step 0} {$step <= $window_rows} {incr step} {
    set row_cost [expr {$step * $row_height}]
    if {$best ne "" && $row_cost >= $best_cost} {
      break
    }
    foreach y [lsort -unique [list [expr {$target_row - $row_cost}] [expr {$target_row + $row_cost}]]] {
      if {![dict exists $row_of_y $y]} {
        continue
      }
      foreach gap [row_gaps $y] {
        lassign $gap x0 x1 origin
        set low  [expr {$origin + (($x0 - $origin + $site_width - 1) / $site_width) * $site_width}]
        set high [expr {$x1 - $width}]
        if {$high < $low} {
          continue
        }
        set x [expr {min(max($target_x, $low), $high)}]
        set x [expr {$origin + (($x - $origin) / $site_width) * $site_width}]
        if {$x < $low} {
          set x $low
        }
        set cost [expr {$row_cost + abs($x - $target_x)}]
        if {$best eq "" || $cost < $best_cost} {
          set best [list $x $y]
          set best_cost $cost
        }
      }
    }
  }
  if {$best eq ""} {
    fail "no free sites for [$inst getName] near $target"
  }

  lassign $best x y
  $inst setOrient [row_orient $y]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict lappend taken $y [list $x [expr {$x + $width}]]
  incr placed

  # fill under the new cell goes
  if {[dict exists $fills $y]} {
    set kept {}
    foreach span [dict get $fills $y] {
      lassign $span x0 x1 fill
      if {$x < $x1 && $x + $width > $x0} {
        note removed_fill [$fill getName] [[$fill getMaster] getName] $x0 $y "under [$inst getName]"
        odb::dbInst_destroy $fill
        incr removed_fill
      } else {
        lappend kept $span
      }
    }
    dict set fills $y $kept
  }
  note added [$inst getName] [[$inst getMaster] getName] $x $y \
    [format "%.1f um from its target" [expr {double($best_cost) / [$block getDefUnits]}]]
}
puts "ECO: $placed cells placed, $removed_fill fill cells removed"

# ======================================================================
# Routing
# ======================================================================

foreach {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
  }
  note rerouted $name - 0 0 ""
}
puts "ECO: [dict size $touched_nets] nets to route"

global_route -end_incremental

# A special net loses its non-default spacing in the router. Each wire
# that carries the rule gets blockages along both sides for the route,
# from the layer's own spacing out to the rule's spacing less the layer's,
# so that no new wire comes nearer than the rule allows. The blockages
# keep clear of the net's own metal, which they would short.
proc subtract {rect cut} {
  lassign $rect x0 y0 x1 y1
  lassign $cut cut_x0 cut_y0 cut_x1 cut_y1
  if {$cut_x0 >= $x1 || $cut_x1 <= $x0 || $cut_y0 >= $y1 || $cut_y1 <= $y0} {
    return [list $rect]
  }
  set pieces {}
  if {$cut_x0 > $x0} {
    lappend pieces [list $x0 $y0 $cut_x0 $y1]
  }
  if {$cut_x1 < $x1} {
    lappend pieces [list $cut_x1 $y0 $x1 $y1]
  }
  set middle_x0 [expr {max($x0, $cut_x0)}]
  set middle_x1 [expr {min($x1, $cut_x1)}]
  if {$cut_y0 > $y0} {
    lappend pieces [list $middle_x0 $y0 $middle_x1 $cut_y0]
  }
  if {$cut_y1 < $y1} {
    lappend pieces [list $middle_x0 $cut_y1 $middle_x1 $y1]
  }
  return $pieces
}

set blockages {}
foreach net $held_clocks {
  $net setSpecial
  if {[$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  set shapes [dict get $held_wiring [$net getName]]
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1 half spacing
    set gap [$layer getSpacing]
    set reach [expr {$spacing - $gap}]
    if {$reach <= $gap || ($x0 == $x1 && $y0 == $y1)} {
      continue
    }
    set near [expr {$half + $gap}]
    set far  [expr {$half + $reach}]
    if {$y0 == $y1} {
      set strips [list [list $x0 [expr {$y0 + $near}] $x1 [expr {$y0 + $far}]] \
                       [list $x0 [expr {$y0 - $far}] $x1 [expr {$y0 - $near}]]]
    } else {
      set strips [list [list [expr {$x0 + $near}] $y0 [expr {$x0 + $far}] $y1] \
                       [list [expr {$x0 - $far}] $y0 [expr {$x0 - $near}] $y1]]
    }
    foreach other $shapes {
      lassign $other other_layer other_x0 other_y0 other_x1 other_y1 other_half
      if {$other_layer ne $layer} {
        continue
      }
      set cut [list [expr {$other_x0 - $other_half - $gap}] [expr {$other_y0 - $other_half - $gap}] \
                    [expr {$other_x1 + $other_half + $gap}] [expr {$other_y1 + $other_half + $gap}]]
      set pieces {}
      foreach strip $strips {
        lappend pieces {*}[subtract $strip $cut]
      }
      set strips $pieces
    }
    foreach strip $strips {
      lassign $strip strip_x0 strip_y0 strip_x1 strip_y1
      if {$strip_x1 > $strip_x0 && $strip_y1 > $strip_y0} {
        lappend blockages [odb::dbObstruction_create $block $layer $strip_x0 $strip_y0 $strip_x1 $strip_y1]
      }
    }
  }
}
puts "ECO: [llength $blockages] blockages keep the spacing of held clock wires with a non-default rule"

detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -droute_end_iter 64 -verbose 1 \
  -output_drc $::env(ECO_DRC_REPORT)

# Rerouted long nets can break the antenna rules again.
set antenna_rounds 0
while {[check_antennas] > 0 && $antenna_rounds < 3} {
  repair_antennas -ratio_margin 10
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -droute_end_iter 64 -verbose 1 \
    -output_drc $::env(ECO_DRC_REPORT)
  incr antenna_rounds
}

# held clock nets back to regular nets
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
set moved_clocks {}
foreach net $held_clocks {
  $net clearSpecial
  if {[wire_shapes $net] ne [dict get $held_wiring [$net getName]]} {
    lappend moved_clocks [$net getName]
  }
}
if {[llength $moved_clocks] > 0} {
  fail "the route moved wires of [llength $moved_clocks] held clock nets: [lrange $moved_clocks 0 4]"
}
puts "ECO: [llength $held_clocks] clock nets routed as in the base"

# Fill goes back into what the new cells left of the removed fill.
proc fill_count {} {
  global block
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      incr count
    }
  }
  return $count
}

set fill_before [fill_count]
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set fill_added [expr {[fill_count] - $fill_before}]
puts "ECO: $fill_added fill cells added in the gaps"
note fill_added - - 0 0 $fill_added

check_placement -verbose

close $report
write_db $::env(ECO_OUT_DB)
