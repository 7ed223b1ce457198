# ----------------------------------------------------------------------
# clock_trim.tcl
# Early leaves of the routed clock tree delayed
# ----------------------------------------------------------------------

# The tree is balanced on wire estimates, and the routed wires move single
# leaves by up to 0.12 ns against them either way (the two agree on a
# register's latency with a correlation of 0.3). Early leaves therefore
# set the routed skew, and the free registers of clk come out about
# 0.07 ns before the gated ones. The routed layout is extracted here, and
# the earliest register leaves of clk each take a buffer between their
# driver and their registers, until no register comes more than
# trim_window before the latest one and the gated registers lie within
# trim_offset of the free ones. A leaf is delayed only if its latest
# register stays before the latest register of the tree.
set trim_window 0.20
set trim_offset 0.03

set ::trim_block [ord::get_db_block]
set ::trim_spef [file join $::env(RESULTS_DIR) clock_trim.spef]

proc trim_timing {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::trim_spef
  read_spef $::trim_spef
  set ::clock_tree_built 1
  read_sdc $::env(SOVA_SDC_FILE)
  read_spef $::trim_spef
}

proc trim_arrival {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

proc trim_cell {inst} {
  return [lindex [get_lib_cells [[$inst getMaster] getName]] 0]
}

# Register clock pins of clk by leaf net, and whether a clock gate lies
# above the leaf
proc trim_leaves {} {
  set leaves {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set inst [$::trim_block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    dict lappend leaves [[$iterm getNet] getName] $iterm
  }
  return $leaves
}

proc trim_gated {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[$inst findITerm GCLK] ne "NULL"} {
      return 1
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

proc trim_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

trim_timing

# Leaves that a buffer can delay: a buffer drives them, and they hold
# register clock pins only
set candidates {}
set free  {}
set gated {}
set latest 0.0
dict for {name iterms} [trim_leaves] {
  set net    [$::trim_block findNet $name]
  set times  [lmap iterm $iterms {trim_arrival $iterm}]
  set latest [expr {max($latest, [tcl::mathfunc::max {*}$times])}]
  set is_gated [trim_gated $net]
  if {$is_gated} {
    lappend gated {*}$times
  } else {
    lappend free {*}$times
  }

  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![get_property [trim_cell [$driver getInst]] is_buffer]} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads != [llength $iterms]} {
    continue
  }
  set stage [expr {[trim_arrival $driver] - [trim_arrival [[$driver getInst] findITerm A]]}]
  lappend candidates [list $name [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [llength $iterms] $is_gated $stage]
}
set candidates [lsort -real -index 1 $candidates]
set offset [expr {[trim_mean $gated] - [trim_mean $free]}]
puts [format "Clock trim: latest register %.3f ns, gated less free %+.3f ns, %d leaves to choose from" \
  $latest $offset [llength $candidates]]

foreach candidate [lrange $candidates 0 5] {
  puts [format "  early leaf %-28s from %.3f to %.3f ns, %2d registers, stage %.3f ns" \
    {*}[lrange $candidate 0 3] [lindex $candidate 5]]
}

# A leaf's new buffer takes the size of the leaf's driver, so that the
# slew at its registers stays as it was, and stands beside the driver.
set trimmed {}
set trim_count 0
set free_count [llength $free]
global_route -start_incremental
foreach candidate $candidates {
  lassign $candidate name earliest last count is_gated stage
  set early  [expr {$earliest < $latest - $trim_window}]
  set level  [expr {!$is_gated && $offset > $trim_offset}]
  if {!$early && !$level} {
    continue
  }
  set net    [$::trim_block findNet $name]
  if {$last + $stage > $latest} {
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  set number [incr trim_count]
  set buffer [odb::dbInst_create $::trim_block [$driver getMaster] clock_trim_$number]
  set leaf   [odb::dbNet_create $::trim_block clock_trim_net_$number]
  $leaf setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $leaf
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $leaf
  $buffer setLocation [[$driver getBBox] xMax] [[$driver getBBox] yMin]
  $buffer setPlacementStatus PLACED
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {$level} {
    set offset [expr {$offset - $stage * $count / double($free_count)}]
  }
  lappend trimmed $name
  puts [format "  %-28s %2d registers from %.3f to %.3f ns, %s, delayed by about %.3f ns" $name $count \
    $earliest $last [expr {$is_gated ? "gated" : "free"}] $stage]
}
global_connect
detailed_placement
check_placement
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1
puts "Clock trim: $trim_count leaves delayed"
