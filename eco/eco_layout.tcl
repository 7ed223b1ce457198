# ----------------------------------------------------------------------
# eco_layout.tcl
# Clamp ECO in metal on the spares of the routed base
# ----------------------------------------------------------------------

read_db $::env(ECO_START_DB)
source $::env(ECO_CLAMP_CELLS)

# Every cell of the base by its id, to show at the end that none was
# added, removed, moved or resized. Renamed spares keep their id.
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getId] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}
set base_places [cell_places]

set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1-met4 0.2
global_route -start_incremental

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [$db getTech]
set dbu   [$block getDefUnits]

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

proc new_net {name} {
  global block
  if {[$block findNet $name] ne "NULL"} {
    fail "net $name exists already"
  }
  return [odb::dbNet_create $block $name]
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

# ======================================================================
# Antenna faults of the base
# ======================================================================

# Violations of a report as {net pin} pairs: the report lists every net
# and pin, and marks each ratio that breaks the rule.
proc antenna_faults {report} {
  set faults {}
  set net ""
  set pin ""
  set handle [open $report]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*Net:\s+(\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[string match *VIOLATED* $line]} {
      if {$net eq "" || $pin eq ""} {
        fail "$report: a violation outside a net and pin"
      }
      lappend faults [list [string map {\\ {}} $net] [string map {\\ {}} $pin]]
    }
  }
  close $handle
  return [lsort -unique $faults]
}

# The router's antenna check flags some nets of the base that sign-off's
# check passed. They are listed before the edit and left as they are.
set base_antenna_report $::env(ECO_DRC_REPORT).base_antenna
set base_antenna_nets {}
if {[check_antennas -report_file $base_antenna_report] > 0} {
  foreach fault [antenna_faults $base_antenna_report] {
    lappend base_antenna_nets [lindex $fault 0]
  }
  set base_antenna_nets [lsort -unique $base_antenna_nets]
}
puts "ECO: [llength $base_antenna_nets] nets of the base flagged by the router's antenna check"


# ======================================================================
# Spares
# ======================================================================

# Spares of the base by master, with the counts that the half rule is
# judged against: at least half of each type stays free over the block
# and within the reliability groups.
proc spare_scope {inst} {
  return [expr {[regexp {^spare_(kit|reliability)} [$inst getName]] ? "reliability" : "other"}]
}

set spare_pool  [dict create]
set spare_total [dict create]
set spare_free  [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(kit|reliability|coarse|ring)\d+_\d+$} [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  dict lappend spare_pool $master [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}]]
  foreach scope [list all [spare_scope $inst]] {
    dict incr spare_total "$master $scope"
    dict incr spare_free "$master $scope"
  }
}
if {[dict size $spare_pool] == 0} {
  fail "the base has no spare cells"
}
set used_spares [dict create]

proc may_take {master inst} {
  global spare_total spare_free
  foreach scope [list all [spare_scope $inst]] {
    if {$scope eq "other"} {
      continue
    }
    set free [expr {[dict get $spare_free "$master $scope"] - 1}]
    if {2 * $free < [dict get $spare_total "$master $scope"]} {
      return 0
    }
  }
  return 1
}

# The nearest free spare of the first master in the list that has one
# within the half rule. Its inputs leave the tie cell, whose nets are
# routed again.
proc take_spare {masters target purpose} {
  global spare_pool spare_free used_spares
  lassign $target target_x target_y
  foreach master $masters {
    if {![dict exists $spare_pool $master]} {
      continue
    }
    set best ""
    set best_distance 0
    foreach entry [dict get $spare_pool $master] {
      lassign $entry inst x y
      if {[dict exists $used_spares $inst] || ![may_take $master $inst]} {
        continue
      }
      set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $entry
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      continue
    }
    lassign $best inst x y
    dict set used_spares $inst $master
    foreach scope [list all [spare_scope $inst]] {
      if {$scope ne "other"} {
        dict incr spare_free "$master $scope" -1
      }
    }
    # dont_touch kept repair off the spares in the base, and goes here
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [regexp {^spare_.*_(low|high)$} [$net getName]]} {
        $net setDoNotTouch 0
        $iterm disconnect
        touch $net
      }
    }
    note used [$inst getName] $master $x $y \
      [format "%s, %.1f um from its target" $purpose [expr {double($best_distance) / [[ord::get_db_block] getDefUnits]}]]
    return $inst
  }
  fail "no free spare of [join $masters {, }] within the half rule for $purpose"
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centre {points} {
  set x 0
  set y 0
  foreach point $points {
    lassign $point px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  set count [llength $points]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Masters of one function, the given drive first and then the others in
# the order listed.
proc drives_of {master drives} {
  regexp {^(.*)_(\d+)$} $master -> function drive
  set masters [list $master]
  foreach other $drives {
    if {$other != $drive} {
      lappend masters "${function}_$other"
    }
  }
  return $masters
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

set leaf_net [pin_net $head CLK]
set set_net  [pin_net $head SET_B]
set scan_en  [pin_net $head SCE]

# The load mux of the head is X = (A1 | A2) & (B1 | B2), with the register
# on one pin of a pair and the ring enable on the other. So the pair with
# the register holds while the enable is low, and the other pair passes
# the serial input while it is high: a two-input mux selected by the
# register's partner, which the spare mux2 cells build.
set ring_enable $hold_net

# The ceiling flops are ring-type spares at the head, already sinks of
# the ring_clk leaves that the tree's build gave them, where they are
# clustered and balanced like the ring's registers. They join chain 8
# just ahead of chain[187], so that every scan link stays beside the
# ring's head.
proc ring_clock_leaf {net} {
  # A leaf net of ring_clk: driven by a buffer or inverter of the tree,
  # reached from the ring_clk port through buffers and inverters only.
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "ring_clk"}]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set cell [[[$driver getInst] getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(clk)?(buf|inv)_\d+$} $cell]} {
      return 0
    }
    set net [pin_net [$driver getInst] A]
    if {$net eq "NULL" || $net eq ""} {
      return 0
    }
  }
  return 0
}
set predecessor_net [pin_net $head SCD]
set head_target [location $head]
set ceiling_nets [dict create]
set ceiling_flops [dict create]
set previous_q $predecessor_net
set previous_serial $serial_net

foreach bit {191 190 189 188} {
  set flop [take_spare [list $head_master] $head_target "ceiling flop chain\[$bit\]"]
  if {![ring_clock_leaf [pin_net $flop CLK]]} {
    fail "[$flop getName] is not on a leaf of the ring_clk tree"
  }
  set mux [take_spare {sky130_fd_sc_hd__mux2_1 sky130_fd_sc_hd__mux2_2} [location $flop] "load mux of chain\[$bit\]"]
  set q    [new_net "u_config_ring.chain\\\[$bit\\\]"]
  set load [new_net "eco_ring_load_$bit"]

  # The spare takes the register's name, so that constraints, proofs and
  # the chain record know it as the ring field it now is.
  set spare_name [$flop getName]
  if {![$flop rename "u_config_ring.chain\\\[$bit\\\]\$_DFFE_PP1P_"]} {
    fail "cannot rename $spare_name"
  }
  note renamed [$flop getName] $head_master {*}[location $flop] "spare $spare_name"

  connect $flop Q     $q
  connect $flop D     $load
  connect $flop SET_B $set_net
  connect $flop SCE   $scan_en
  connect $flop SCD   $previous_q
  connect $mux  X     $load
  connect $mux  S     $ring_enable
  connect $mux  A0    $q
  connect $mux  A1    $previous_serial
  foreach net [list $q $load $previous_q $previous_serial] {
    touch $net
  }
  dict set ceiling_nets [expr {$bit - 188}] $q
  dict set ceiling_flops [expr {$bit - 188}] $flop
  set previous_q $q
  set previous_serial $q
}

# serial input and scan input of chain[187] from chain[188]
[$head_mux findITerm $serial_pin] disconnect
connect $head_mux $serial_pin [dict get $ceiling_nets 0]
[$head findITerm SCD] disconnect
connect $head SCD [dict get $ceiling_nets 0]
foreach net [list $serial_net $predecessor_net $set_net $scan_en $ring_enable [dict get $ceiling_nets 0]] {
  touch $net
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

# The ceiling runs from the ring's head to the trellis through a buffer
# beside each ceiling flop, which drives the long wire, and a drive-8
# buffer of the kits at the middle of the delta registers, which drives
# the clamps.
set trellis_target [centre [lmap inst $delta_registers {location $inst}]]
set ceiling_far [dict create]
for {set bit 0} {$bit < 4} {incr bit} {
  set flop [dict get $ceiling_flops $bit]
  set near [take_spare {sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_2} [location $flop] "ceiling\[$bit\] near buffer"]
  set far  [take_spare {sky130_fd_sc_hd__buf_8} $trellis_target "ceiling\[$bit\] far buffer"]
  set near_net [new_net "eco_ceiling_near$bit"]
  set far_net  [new_net "eco_ceiling_far$bit"]
  connect $near A [dict get $ceiling_nets $bit]
  connect $near X $near_net
  connect $far  A $near_net
  connect $far  X $far_net
  touch $near_net
  touch $far_net
  dict set ceiling_far $bit $far_net
  dict set ceiling_places $bit [location $far]
}

proc clamp_net {state net} {
  global delta_nets ceiling_far clamped_nets internal_nets
  if {[regexp {^delta\[(\d+)\]$} $net -> bit]} {
    return [dict get $delta_nets $state $bit]
  }
  if {[regexp {^ceiling\[(\d+)\]$} $net -> bit]} {
    return [dict get $ceiling_far $bit]
  }
  if {[regexp {^clamped\[(\d+)\]$} $net -> bit]} {
    return [dict get $clamped_nets $state $bit]
  }
  set key "$state/$net"
  if {![dict exists $internal_nets $key]} {
    dict set internal_nets $key [new_net "eco_clamp${state}_net[string map {_ {}} $net]"]
  }
  return [dict get $internal_nets $key]
}

# Cells in the order of their inputs, so that every cell's sources are
# placed before it.
set output_pins {X Y}
set ordered {}
set known [dict create]
set waiting $clamp_cells
while {[llength $waiting] > 0} {
  set progress 0
  set still {}
  foreach cell $waiting {
    lassign $cell name master pins
    set ready 1
    foreach {pin net} $pins {
      if {$pin ni $output_pins && ![regexp {^(delta|ceiling)\[} $net] && ![dict exists $known $net]} {
        set ready 0
      }
    }
    if {$ready} {
      lappend ordered $cell
      foreach {pin net} $pins {
        if {$pin in $output_pins} {
          dict set known $net 1
        }
      }
      set progress 1
    } else {
      lappend still $cell
    }
  }
  if {!$progress} {
    fail "the clamp's cells form a loop"
  }
  set waiting $still
}

# Each gate takes the nearest free spare of its function to the middle
# of its state's delta registers, where the base holds that state's clamp
# kits, so that the clamp drives the delta's fanout from where the
# register did. A gate that drives a clamped bit takes the largest drive
# that is free. The states take turns, so that none takes every near
# spare of a type.
set places [dict create]
for {set state 0} {$state < $state_count} {incr state} {
  dict set state_places $state [centre [lmap inst [dict get $state_registers $state] {location $inst}]]
  for {set bit 0} {$bit < $delta_bits} {incr bit} {
    dict set places "$state delta\[$bit\]" [location [[driver_of [dict get $delta_nets $state $bit]] getInst]]
    set readers [lmap iterm [[dict get $clamped_nets $state $bit] getITerms] {location [$iterm getInst]}]
    dict set reader_places $state $bit [centre $readers]
  }
  for {set bit 0} {$bit < 4} {incr bit} {
    dict set places "$state ceiling\[$bit\]" [dict get $ceiling_places $bit]
  }
}

# Clamp inputs that each gate's output drives
set clamp_readers [dict create]
foreach cell $clamp_cells {
  lassign $cell name master pins
  set count 0
  foreach {pin net} $pins {
    if {$pin in $output_pins} {
      foreach other $clamp_cells {
        foreach {other_pin other_net} [lindex $other 2] {
          if {$other_pin ni $output_pins && $other_net eq $net} {
            incr count
          }
        }
      }
    }
  }
  dict set clamp_readers $name $count
}

set clamp_count 0
foreach cell $ordered {
  lassign $cell name master pins
  for {set state 0} {$state < $state_count} {incr state} {
    set sources {}
    set output_bit ""
    foreach {pin net} $pins {
      if {$pin in $output_pins} {
        regexp {^clamped\[(\d+)\]$} $net -> output_bit
      } else {
        lappend sources [dict get $places "$state $net"]
      }
    }
    set target [dict get $state_places $state]
    if {$output_bit ne "" || [dict get $clamp_readers $name] > 3} {
      set masters [drives_of [regsub {_\d+$} $master {_4}] {2 1}]
    } else {
      set masters [drives_of $master {1 2 4}]
    }
    set inst [take_spare $masters $target "state $state clamp cell $name"]
    foreach {pin net} $pins {
      set target_net [clamp_net $state $net]
      connect $inst $pin $target_net
      touch $target_net
      if {$pin in $output_pins} {
        dict set places "$state $net" [location $inst]
      }
    }
    incr clamp_count
  }
}
# A clamped bit whose readers spread over more than 200 um (half
# perimeter with its driver) takes a drive-8 buffer of the kits behind
# its output cell. An o21ai_4 on a 243 um net reached 0.89 ns of slew at
# the slow corner in the second trial.
proc half_perimeter {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [location [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $::dbu}]
}

set long_limit 200.0
set buffered 0
for {set state 0} {$state < $state_count} {incr state} {
  for {set bit 0} {$bit < $delta_bits} {incr bit} {
    set clamped [dict get $clamped_nets $state $bit]
    set span [half_perimeter $clamped]
    if {$span <= $long_limit} {
      continue
    }
    set output [$clamped getFirstOutput]
    set buffer [take_spare {sky130_fd_sc_hd__buf_8} [location [$output getInst]] \
      [format "state %d clamped bit %d buffer, %.0f um net" $state $bit $span]]
    set inner [new_net "eco_clamp${state}_drive$bit"]
    $output disconnect
    $output connect $inner
    connect $buffer A $inner
    connect $buffer X $clamped
    touch $inner
    incr buffered
  }
}

puts "ECO: $clamp_count clamp cells on spares, $buffered clamped bits buffered, $moved_loads delta loads moved to the clamps, $scan_kept scan links kept on the registers"

# ======================================================================
# Held wiring
# ======================================================================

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

# Every routed net that the ECO does not touch keeps the base's wires.
# The router moves routed wires to make way for new ones, so these nets
# are made special for the route, and their wires then count as fixed
# metal.
set held_nets {}
set held_wiring [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched_nets [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    continue
  }
  lappend held_nets $net
  dict set held_wiring [$net getName] [wire_shapes $net]
}
puts "ECO: [llength $held_nets] nets keep their wires"

# ======================================================================
# Routing
# ======================================================================

proc route_touched {} {
  global touched_nets
  set count 0
  foreach {name net} $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      odb::dbWire_destroy $wire
    }
    incr count
  }
  return $count
}

foreach {name net} $touched_nets {
  note rerouted $name - 0 0 ""
}
puts "ECO: [route_touched] nets to route"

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
foreach net $held_nets {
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


proc route {} {
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -droute_end_iter 64 -verbose 1 \
    -skip_antennas -output_drc $::env(ECO_DRC_REPORT)
  set count 0
  set handle [open $::env(ECO_DRC_REPORT)]
  foreach line [split [read $handle] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $handle
  return $count
}
set route_violations [route]
puts "ECO: $route_violations routing violations left after the route"

# ======================================================================
# Antenna cure
# ======================================================================

# The router's own antenna cure adds cells, so the route leaves it out
# and faults on the new wires are cured here. A faulty net first gets a
# bridge up to a higher metal beside the gate, drawn on its routed wire
# by repair_antennas -jumper_only, which adds no cell. A net that the
# bridge does not cure takes the nearest free diode spare at each faulty
# pin and is routed again. The base's own faults by this check, which
# sign-off's antenna check passed on the base, are listed at the start
# and stay as they are. ECO_ANTENNA_CURE=diode leaves the bridge out and
# ECO_ANTENNA_ROUNDS sets the bound on rounds, so that the diode path and
# the stop can be shown.
set antenna_cure layer
if {[info exists ::env(ECO_ANTENNA_CURE)] && $::env(ECO_ANTENNA_CURE) ne ""} {
  set antenna_cure $::env(ECO_ANTENNA_CURE)
}
if {$antenna_cure ni {layer diode}} {
  fail "ECO_ANTENNA_CURE is $antenna_cure, not layer or diode"
}
set antenna_round_limit 4
if {[info exists ::env(ECO_ANTENNA_ROUNDS)] && $::env(ECO_ANTENNA_ROUNDS) ne ""} {
  set antenna_round_limit $::env(ECO_ANTENNA_ROUNDS)
}
if {![string is digit -strict $antenna_round_limit]} {
  fail "ECO_ANTENNA_ROUNDS is $antenna_round_limit, not a count"
}

# The report gives names without their escapes.
proc antenna_object {kind name} {
  global block
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL" && $object ne ""} {
      return $object
    }
  }
  fail "antenna fault on an unknown [string tolower $kind] $name"
}

# Faults on the ECO's own nets as a dict of net name and faulty pins.
# Held nets are special during the route and are not checked, so a fault
# on one means that it lost that state.
proc eco_antenna_faults {report} {
  global base_antenna_nets touched_nets
  set faults [dict create]
  if {[check_antennas -report_file $report] == 0} {
    return $faults
  }
  set found [antenna_faults $report]
  if {[llength $found] == 0} {
    fail "antenna faults without a violation in $report"
  }
  foreach fault $found {
    lassign $fault name pin
    if {$name in $base_antenna_nets} {
      continue
    }
    set net [antenna_object Net $name]
    if {![dict exists $touched_nets [$net getName]]} {
      fail "antenna fault on held net $name at $pin"
    }
    dict lappend faults [$net getName] $pin
  }
  return $faults
}

proc pin_location {pin} {
  set inst [antenna_object Inst [file dirname $pin]]
  set iterm [$inst findITerm [file tail $pin]]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return [location $inst]
  }
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The bridge as the routing layer and place of the highest new metal on
# the net, against the first faulty pin.
proc bridge_text {name before pin} {
  global dbu
  set top ""
  foreach shape [wire_shapes [find_net $name]] {
    if {$shape in $before} {
      continue
    }
    set layer [lindex $shape 0]
    if {$top eq "" || [$layer getRoutingLevel] > [[lindex $top 0] getRoutingLevel]} {
      set top $shape
    }
  }
  if {$top eq ""} {
    return "layer change, no new wire"
  }
  lassign $top layer x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  lassign [pin_location $pin] pin_x pin_y
  return [format "layer change, %s bridge at (%.1f, %.1f), %.1f um from the pin" [$layer getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]]
}

set antenna_report $::env(ECO_DRC_REPORT).antenna
set antenna_pins  [dict create]
set antenna_step  [dict create]
set antenna_round 0
set faults [eco_antenna_faults $antenna_report.0]
while {[dict size $faults] > 0} {
  if {[incr antenna_round] > $antenna_round_limit} {
    fail "antenna faults remain after $antenna_round_limit rounds of cure: [dict keys $faults]"
  }
  set bridged {}
  set diodes  {}
  dict for {name pins} $faults {
    if {![dict exists $antenna_pins $name]} {
      dict set antenna_pins $name $pins
    }
    if {$antenna_cure eq "layer" && ![dict exists $antenna_step $name]} {
      lappend bridged $name
    } else {
      lappend diodes $name
    }
  }

  # bridges on the routed wires
  if {[llength $bridged] > 0} {
    set before [dict create]
    foreach name $bridged {
      dict set before $name [wire_shapes [find_net $name]]
    }
    repair_antennas -jumper_only
    foreach name $bridged {
      dict set antenna_step $name [bridge_text $name [dict get $before $name] [lindex [dict get $faults $name] 0]]
    }
  }

  # diodes at the pins, and the nets routed again
  if {[llength $diodes] > 0} {
    global_route -start_incremental
    foreach name $diodes {
      set net [find_net $name]
      set taken {}
      foreach pin [dict get $faults $name] {
        set target [pin_location $pin]
        set diode [take_spare {sky130_fd_sc_hd__diode_2} $target "antenna diode of $name at $pin"]
        connect $diode DIODE $net
        lassign [location $diode] x y
        lassign $target target_x target_y
        lappend taken [format "diode %s, %.1f um from %s" [$diode getName] \
          [expr {double(abs($x - $target_x) + abs($y - $target_y)) / $dbu}] $pin]
      }
      dict set antenna_step $name [join $taken ", "]
      odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
  }
  set violations [route]
  if {$violations > $route_violations} {
    fail "the antenna cure of round $antenna_round left $violations routing violations, against $route_violations"
  }

  set remaining [eco_antenna_faults $antenna_report.$antenna_round]
  foreach name [concat $bridged $diodes] {
    if {![dict exists $remaining $name]} {
      set pins [dict get $antenna_pins $name]
      lassign [pin_location [lindex $pins 0]] x y
      note antenna $name - $x $y "[join $pins {, }]: [dict get $antenna_step $name]"
      puts "ECO: antenna $name at [join $pins {, }]: [dict get $antenna_step $name]"
    }
  }
  set faults $remaining
}
puts "ECO: [dict size $antenna_pins] nets with antenna faults, cured in $antenna_round rounds"

# held nets back to regular nets
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
set moved {}
foreach net $held_nets {
  $net clearSpecial
  if {[wire_shapes $net] ne [dict get $held_wiring [$net getName]]} {
    lappend moved [$net getName]
  }
}
if {[llength $moved] > 0} {
  fail "the route moved wires of [llength $moved] held nets: [lrange $moved 0 4]"
}
puts "ECO: [llength $held_nets] held nets routed as in the base"

# ======================================================================
# Record
# ======================================================================

# spares used and left by type, over the block and in the reliability groups
foreach key [lsort [dict keys $spare_total]] {
  lassign $key master scope
  if {$scope eq "other"} {
    continue
  }
  set total [dict get $spare_total $key]
  set free  [dict get $spare_free $key]
  if {$free < $total} {
    puts [format "ECO: spares %-28s %-12s %3d used, %3d left of %3d" $master $scope \
      [expr {$total - $free}] $free $total]
  }
  note spares_$scope - $master 0 0 "[expr {$total - $free}] used of $total"
}
puts "ECO: [dict size $used_spares] spares used"

# cells against the base
set eco_places [cell_places]
set added   0
set removed 0
set changed 0
foreach id [dict keys $eco_places] {
  if {![dict exists $base_places $id]} {
    incr added
  }
}
dict for {id place} $base_places {
  if {![dict exists $eco_places $id]} {
    incr removed
  } elseif {[dict get $eco_places $id] ne $place} {
    incr changed
  }
}
puts "ECO: [dict size $eco_places] cells, $added added, $removed removed, $changed moved or resized"
if {$added + $removed + $changed > 0} {
  fail "the ECO added, removed, moved or resized cells"
}

check_placement -verbose

close $report
write_db $::env(ECO_OUT_DB)
