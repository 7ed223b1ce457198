# ----------------------------------------------------------------------
# check_floorplan.tcl
# Placed design against floorplan and scan targets
# ----------------------------------------------------------------------

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow outline.tcl]

# ======================================================================
# Targets
# ======================================================================

set utilization_target  44.0
set utilization_margin   1.0
set face_clearance      30.0
set macro_spacing       60.0
set macro_orientations  {R0 MX}
set chain_plan          {clk 8 ring_clk 1}
set chain_imbalance     2
set enable_fanout_limit 32
set top_signal_layer    met4
set power_only_layer    met5
set pin_sides {
  chan_*     inner_north
  soft_*     west
  ring_*     south
  clk        south
  rst_n      south
  scan_en    south
  test_mode  south
  scan_in*   south
  scan_out*  south
}

# ======================================================================
# Reporting
# ======================================================================

set failures 0

proc report_item {name passed detail} {
  global failures
  if {$passed} {
    puts [format "PASS  %-22s %s" $name $detail]
  } else {
    puts [format "FAIL  %-22s %s" $name $detail]
    incr failures
  }
}

proc first_items {items} {
  set shown [lrange $items 0 4]
  if {[llength $items] > 5} {
    lappend shown "and [expr {[llength $items] - 5}] more"
  }
  return [join $shown ", "]
}

# ======================================================================
# Design
# ======================================================================

# CHECK_DB is a database of the tool that runs this script, or a DEF,
# which is read with the LEFs that the flow names.
if {[file extension $::env(CHECK_DB)] eq ".def"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef [split [string trim $::env(ADDITIONAL_LEFS)]] {
    if {$lef ne ""} {
      read_lef $lef
    }
  }
  read_def $::env(CHECK_DB)
} else {
  read_db $::env(CHECK_DB)
}

# Flow settings come from CHECK_CONFIG, the flow's config.mk, or else
# from the environment that the flow exports.
proc flow_setting {name} {
  if {![info exists ::env(CHECK_CONFIG)]} {
    return $::env($name)
  }
  set stream [open $::env(CHECK_CONFIG)]
  set text [read $stream]
  close $stream
  set pattern [string map [list NAME $name] {^\s*export\s+NAME\s*[:?]?=\s*(\S+)}]
  if {[regexp -line $pattern $text -> value]} {
    return $value
  }
  error "$name is not set in $::env(CHECK_CONFIG)"
}

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# ======================================================================
# Outline
# ======================================================================

# The intended outline comes from the flow's own floorplan script, on
# the site of the placed rows.
if {![info exists ::env(PLACE_SITE)]} {
  set ::env(PLACE_SITE) [[[lindex [$block getRows] 0] getSite] getName]
}
source [file join $script_dir .. flow floorplan.tcl]

proc point_pairs {coordinates} {
  set pairs {}
  foreach {x y} $coordinates {
    lappend pairs [format "%.3f %.3f" $x $y]
  }
  return [lsort $pairs]
}

set die_points {}
foreach point [polygon_points [$block getDieAreaPolygon]] {
  lappend die_points {*}$point
}
report_item outline [expr {[point_pairs $die_points] eq [point_pairs $::env(DIE_AREA)]}] \
  "die polygon [point_pairs $die_points]"

lassign [polygon_box [$block getDieAreaPolygon]] die_left die_bottom die_right die_top
lassign [inner_corner [$block getDieAreaPolygon]] inner_x inner_y

proc polygon_area {coordinates} {
  set area 0.0
  set count [expr {[llength $coordinates] / 2}]
  for {set i 0} {$i < $count} {incr i} {
    set j [expr {($i + 1) % $count}]
    set x1 [lindex $coordinates [expr {2 * $i}]]
    set y1 [lindex $coordinates [expr {2 * $i + 1}]]
    set x2 [lindex $coordinates [expr {2 * $j}]]
    set y2 [lindex $coordinates [expr {2 * $j + 1}]]
    set area [expr {$area + $x1 * $y2 - $x2 * $y1}]
  }
  return [expr {abs($area) / 2.0}]
}

set core_coordinates $::env(CORE_AREA)
set core_area [polygon_area $core_coordinates]
set core_xs {}
set core_ys {}
foreach {x y} $core_coordinates {
  lappend core_xs $x
  lappend core_ys $y
}
set core_left   [tcl::mathfunc::min {*}$core_xs]
set core_bottom [tcl::mathfunc::min {*}$core_ys]
set core_right  [tcl::mathfunc::max {*}$core_xs]
set core_top    [tcl::mathfunc::max {*}$core_ys]
foreach {x y} $core_coordinates {
  if {$x > $core_left && $x < $core_right && $y > $core_bottom && $y < $core_top} {
    set core_inner_x $x
    set core_inner_y $y
  }
}

# ======================================================================
# Notch
# ======================================================================

# Layer and position of every point of a net's routing.
proc wire_points {net} {
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    return {}
  }
  set points {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      lappend points [list [[$decoder getLayer] getName] [microns $x] [microns $y]]
    }
  }
  return $points
}

# Anything that overlaps the notch, touching its edges aside.
proc in_notch {x1 y1 x2 y2} {
  global inner_x inner_y die_right die_top
  return [expr {$x2 > $inner_x + 1e-3 && $y2 > $inner_y + 1e-3 && \
                $x1 < $die_right && $y1 < $die_top}]
}

set intruders {}
foreach row [$block getRows] {
  if {[in_notch {*}[box_microns [$row getBBox]]]} {
    lappend intruders "row [$row getName]"
  }
}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [in_notch {*}[box_microns [$inst getBBox]]]} {
    lappend intruders "instance [$inst getName]"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[in_notch {*}[box_microns $box]]} {
        lappend intruders "pin [$bterm getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[in_notch {*}[box_microns $sbox]]} {
        lappend intruders "supply wire of [$net getName]"
        break
      }
    }
  }
  foreach point [wire_points $net] {
    lassign $point layer x y
    if {[in_notch $x $y $x $y]} {
      lappend intruders "wire of [$net getName]"
      break
    }
  }
}
report_item notch [expr {[llength $intruders] == 0}] \
  [expr {[llength $intruders] == 0 ? "no row, cell, pin or wire beyond ($inner_x, $inner_y)" : [first_items $intruders]}]

# ======================================================================
# Utilization
# ======================================================================

# Standard cells, taps and macros over the L-shaped core. Fill cells
# are left out, so that a routed design can be read too. The target holds
# at the first placement, before the spare cells and their ties are
# placed, so they are counted apart.
proc is_spare {inst} {
  return [regexp {^spare_(kit|reliability|coarse|ring)\d+_(\d+|tie)$} [$inst getName]]
}

set cell_area  0.0
set macro_area 0.0
set spare_area 0.0
set spare_count 0
set unplaced   0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[is_spare $inst]} {
    set spare_area [expr {$spare_area + $area}]
    incr spare_count
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
report_item utilization \
  [expr {abs($utilization - $utilization_target) <= $utilization_margin && $unplaced == 0}] \
  [format "%.2f %% of the L core (%.0f um2 cells and taps, %.0f um2 macros, %.0f um2 core, %d unplaced; %d spare cells and ties, %.0f um2, not counted)" \
    $utilization $cell_area $macro_area $core_area $unplaced $spare_count $spare_area]

# ======================================================================
# Macros
# ======================================================================

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set wrong {}
foreach inst $macros {
  if {[lsearch -exact $macro_orientations [$inst getOrient]] < 0} {
    lappend wrong "[$inst getName] [$inst getOrient]"
  }
}
report_item macro_orientation [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] == 0 ? "[llength $macros] macros in $macro_orientations" : [first_items $wrong]}]

# Every face keeps face_clearance to the L core's boundary.
set crowded {}
foreach inst $macros {
  lassign [box_microns [$inst getBBox]] x1 y1 x2 y2
  set clear [expr {min($x1 - $core_left, $y1 - $core_bottom, $core_right - $x2, $core_top - $y2)}]
  if {$x2 > $core_inner_x - $face_clearance && $y2 > $core_inner_y - $face_clearance} {
    set clear [expr {min($clear, max($core_inner_x - $x2, $core_inner_y - $y2))}]
  }
  if {$clear < $face_clearance - 1e-3} {
    lappend crowded [format "%s %.2f um" [$inst getName] $clear]
  }
}
report_item macro_core_clearance [expr {[llength $crowded] == 0}] \
  [expr {[llength $crowded] == 0 ? "every face $face_clearance um or more from the core edge" : [first_items $crowded]}]

set close {}
set nearest 1e9
foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} {
      continue
    }
    lassign [box_microns [$first getBBox]] ax1 ay1 ax2 ay2
    lassign [box_microns [$second getBBox]] bx1 by1 bx2 by2
    set gap [expr {max($bx1 - $ax2, $ax1 - $bx2, $by1 - $ay2, $ay1 - $by2)}]
    set nearest [expr {min($nearest, $gap)}]
    if {$gap < $macro_spacing - 1e-3} {
      lappend close [format "%s to %s %.2f um" [$first getName] [$second getName] $gap]
    }
  }
}
report_item macro_spacing [expr {[llength $close] == 0}] \
  [expr {[llength $close] == 0 ? [format "nearest pair %.2f um apart" $nearest] : [first_items $close]}]

# ======================================================================
# Pins
# ======================================================================

proc pin_side {x1 y1 x2 y2} {
  global die_left die_bottom die_right die_top inner_x inner_y
  set tolerance 1e-3
  if {abs($x1 - $die_left) < $tolerance} { return west }
  if {abs($y1 - $die_bottom) < $tolerance} { return south }
  if {abs($x2 - $die_right) < $tolerance} { return east }
  if {abs($y2 - $die_top) < $tolerance} { return north }
  if {abs($y2 - $inner_y) < $tolerance && $x1 >= $inner_x - $tolerance} { return inner_north }
  if {abs($x2 - $inner_x) < $tolerance && $y1 >= $inner_y - $tolerance} { return inner_west }
  return inside
}

set misplaced {}
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} {
    continue
  }
  set wanted ""
  foreach {pattern side} $pin_sides {
    if {[string match $pattern $name]} {
      set wanted $side
      break
    }
  }
  set sides {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend sides [pin_side {*}[box_microns $box]]
    }
  }
  incr checked
  if {[llength $sides] == 0} {
    lappend misplaced "$name unplaced"
  } elseif {$wanted eq ""} {
    lappend misplaced "$name has no side"
  } elseif {[lsort -unique $sides] ne $wanted} {
    lappend misplaced "$name on [lsort -unique $sides], wanted $wanted"
  }
}
report_item pin_sides [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] == 0 ? "$checked signal pins on their edges" : [first_items $misplaced]}]

# ======================================================================
# Scan chains
# ======================================================================

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The router's antenna load gates are buffers with an open output, and no
# repeaters.
proc is_repeater {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { incr inputs }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { incr outputs }
  }
  set name [[$inst getMaster] getName]
  return [expr {$inputs == 1 && $outputs == 1 && [regexp {buf|dly|inv} $name]}]
}

proc repeater_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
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

# Port behind a pin, through buffers, inverters and clock gates.
proc port_behind {iterm} {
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
    if {[$inst findITerm GCLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[set input [single_input $inst]] ne "NULL"} {
      set net [$input getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Scan data pins fed from a net, looking through buffers and the
# inverter pairs that timing repair inserts.
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    if {$current eq "NULL" || [dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $inst
      } elseif {[is_repeater $inst]} {
        lappend pending [repeater_output $inst]
      }
    }
  }
  return $found
}

proc reaches_port {net port} {
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    if {$current eq "NULL" || [dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
        lappend pending [repeater_output [$iterm getInst]]
      }
    }
  }
  return 0
}

# Every sequential cell must be a scan flop. Spare flops whose output is
# open stay off the chains by design and are left out.
proc unused_spare_flop {inst} {
  set output [$inst findITerm Q]
  return [expr {[is_spare $inst] && $output ne "NULL" && [$output getNet] eq "NULL"}]
}

set scan_flops {}
set plain_flops {}
set spare_flops 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[unused_spare_flop $inst]} {
    incr spare_flops
  } elseif {[$inst findITerm SCD] ne "NULL"} {
    lappend scan_flops $inst
  } elseif {[regexp {__e?df[a-z]+_[0-9]+$} $master_name]} {
    lappend plain_flops "[$inst getName] ($master_name)"
  }
}
report_item scan_flops [expr {[llength $plain_flops] == 0}] \
  [expr {[llength $plain_flops] == 0 ? "[llength $scan_flops] flops, all scan flops ($spare_flops unused spare flops left out)" : [first_items $plain_flops]}]

# Walk each chain from scan_in[k] to scan_out[k].
set chain_count [expr {0}]
foreach {root count} $chain_plan {
  incr chain_count $count
}
set on_chain {}
set chain_faults {}
set chain_clocks {}
set chain_lengths {}
for {set index 0} {$index < $chain_count} {incr index} {
  set input [$block findBTerm "scan_in\[$index\]"]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    lappend chain_faults "scan_in\[$index\] drives nothing"
    lappend chain_clocks {}
    lappend chain_lengths 0
    continue
  }
  set net [$input getNet]
  set length 0
  set clocks {}
  set last NULL
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] == 0} {
      break
    }
    if {[llength $loads] > 1} {
      lappend chain_faults "chain $index forks after [expr {$last eq "NULL" ? "scan_in" : [$last getName]}]"
      break
    }
    set inst [lindex $loads 0]
    if {[dict exists $on_chain $inst]} {
      lappend chain_faults "chain $index loops at [$inst getName]"
      break
    }
    dict set on_chain $inst $index
    lappend clocks [port_behind [$inst findITerm CLK]]
    incr length
    set last $inst
    set net [[$inst findITerm Q] getNet]
  }
  if {$last eq "NULL" || ![reaches_port $net "scan_out\[$index\]"]} {
    lappend chain_faults "chain $index does not reach scan_out\[$index\]"
  }
  lappend chain_clocks [lsort -unique $clocks]
  lappend chain_lengths $length
}

set missing {}
foreach inst $scan_flops {
  if {![dict exists $on_chain $inst]} {
    lappend missing [$inst getName]
  }
}
report_item scan_coverage [expr {[llength $missing] == 0 && [llength $chain_faults] == 0}] \
  [expr {[llength $missing] == 0 && [llength $chain_faults] == 0 ? \
    "[dict size $on_chain] flops on $chain_count chains, $spare_flops unused spare flops left out" : \
    [first_items [concat $chain_faults [lmap name $missing {string cat "off chain: " $name}]]]}]

# Chains per clock, no chain across two clocks, balanced lengths.
set index 0
set per_clock_faults {}
foreach {root count} $chain_plan {
  set lengths {}
  for {set k 0} {$k < $count} {incr k} {
    set clocks [lindex $chain_clocks $index]
    if {$clocks ne [list $root]} {
      lappend per_clock_faults "chain $index on {$clocks}, planned on $root"
    }
    lappend lengths [lindex $chain_lengths $index]
    incr index
  }
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  if {$spread > $chain_imbalance} {
    lappend per_clock_faults "chains on $root differ by $spread flops ($lengths)"
  }
  set summary($root) "$count on $root ($lengths)"
}
report_item scan_chains_per_clock [expr {[llength $per_clock_faults] == 0}] \
  [expr {[llength $per_clock_faults] == 0 ? [join [lmap {root count} $chain_plan {set summary($root)}] ", "] : [first_items $per_clock_faults]}]

# scan_en reaches every scan enable pin through a buffer tree.
set stray {}
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable ne "NULL" && ![unused_spare_flop $inst] && [port_behind $enable] ne "scan_en"} {
    lappend stray [$inst getName]
  }
}
set widest 0
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  set fanout 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr fanout
      if {[is_repeater [$iterm getInst]]} {
        lappend pending [repeater_output [$iterm getInst]]
      }
    }
  }
  set widest [expr {max($widest, $fanout)}]
}
if {$widest > $enable_fanout_limit} {
  lappend stray "a scan_en net drives $widest pins"
}
report_item scan_enable [expr {[llength $stray] == 0}] \
  [expr {[llength $stray] == 0 ? "scan_en drives every SCE pin, at most $widest pins a net" : [first_items $stray]}]

# No chain ends on a synchronizer's first stage: a flop whose Q drives
# only the D pin of a flop on the same clock, buffers aside, and whose D
# comes from a port, a constant or another clock.
proc data_source {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return port
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return constant
    }
    set inst [$driver getInst]
    if {[string match *conb* [[$inst getMaster] getName]]} {
      return constant
    }
    if {[$inst findITerm SCD] ne "NULL"} {
      return [list flop [port_behind [$inst findITerm CLK]]]
    }
    if {![is_repeater $inst]} {
      return logic
    }
    set net [[single_input $inst] getNet]
  }
  return logic
}

set last_of {}
dict for {inst index} $on_chain {
  if {[reaches_port [[$inst findITerm Q] getNet] "scan_out\[$index\]"]} {
    dict set last_of $index $inst
  }
}
set bad_ends {}
dict for {index inst} $last_of {
  set clock [port_behind [$inst findITerm CLK]]
  set loads {}
  set pending [list [[$inst findITerm Q] getNet]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_repeater [$iterm getInst]]} {
        lappend pending [repeater_output [$iterm getInst]]
      } else {
        lappend loads $iterm
      }
    }
  }
  if {[llength $loads] != 1} {
    continue
  }
  set load [lindex $loads 0]
  set second [$load getInst]
  if {[[$load getMTerm] getName] ne "D" || [$second findITerm SCD] eq "NULL" || \
      [port_behind [$second findITerm CLK]] ne $clock} {
    continue
  }
  set source [data_source [[$inst findITerm D] getNet]]
  if {$source eq "port" || $source eq "constant" || \
      ([lindex $source 0] eq "flop" && [lindex $source 1] ne $clock)} {
    lappend bad_ends "chain $index ends on [$inst getName]"
  }
}
report_item scan_chain_ends [expr {[llength $bad_ends] == 0}] \
  [expr {[llength $bad_ends] == 0 ? "no chain ends on a synchronizer's first stage" : [first_items $bad_ends]}]

# ======================================================================
# Routing layers
# ======================================================================

set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set layer_faults {}
set max_routing_layer [flow_setting MAX_ROUTING_LAYER]
if {$max_routing_layer ne $top_signal_layer} {
  lappend layer_faults "MAX_ROUTING_LAYER is $max_routing_layer"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend layer_faults "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox getTechLayer] ne "NULL" && [[$sbox getTechLayer] getRoutingLevel] > $top_level} {
        lappend layer_faults "special wire of [$net getName]"
      }
    }
  }
  foreach point [wire_points $net] {
    set layer [$tech findLayer [lindex $point 0]]
    if {[$layer getRoutingLevel] > $top_level} {
      lappend layer_faults "wire of [$net getName] on [$layer getName]"
      break
    }
  }
}
report_item routing_layers [expr {[llength $layer_faults] == 0}] \
  [expr {[llength $layer_faults] == 0 ? "signals on $top_signal_layer and below, $power_only_layer carries supplies only" : [first_items $layer_faults]}]

# ======================================================================
# Verdict
# ======================================================================

if {$failures > 0} {
  puts "Floorplan check: $failures item(s) failed"
  exit 1
}
puts "Floorplan check: all items passed"
exit 0
