# ----------------------------------------------------------------------
# clock_trim.tcl
# Routed clock tree trimmed by leaf buffers and cell sizes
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

# The routed layout is extracted by OpenROAD from its DEF, with the rules
# of each corner that sign-off takes (max at ss, min at ff). The router's
# own extraction gave the clock nets about a quarter more capacitance,
# read the tree's skew 0.06 ns short of sign-off's at ss, and the sizing
# below then took the gated less free mean past zero.
set ::trim_script [file join [file dirname [info script]] clock_extract.tcl]

proc trim_timing {} {
  set def [file join $::env(RESULTS_DIR) clock_trim.def]
  write_def $def
  set ::env(EXTRACT_LEFS)    [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
  set ::env(EXTRACT_DEF)     $def
  set ::env(EXTRACT_RULES)   [file join $::env(PDK_ROOT) sky130A libs.tech openlane rules.openrcx.sky130A]
  set ::env(EXTRACT_CORNERS) {slow max fast min}
  set ::env(EXTRACT_DIR)     $::env(RESULTS_DIR)
  exec openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit $::trim_script \
    > [file join $::env(RESULTS_DIR) clock_extract.log] 2>@1
  set ::clock_tree_built 1
  read_sdc $::env(SOVA_SDC_FILE)
  foreach corner {slow fast} {
    read_spef -corner $corner [file join $::env(RESULTS_DIR) clock_trim_$corner.spef]
  }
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

# ======================================================================
# Tree cells sized
# ======================================================================

# A buffer stage moves a leaf by about 0.2 ns at ss, four times the offset
# bound. Another size of a tree cell moves the registers below it by 0.01
# to 0.05 ns. So each cell of clk's tree may take another size of its own
# kind where the timer finds the tree closer to its bounds: the global
# skew at ss on late arrivals, at ff on early arrivals, and the gated less
# free mean at ss. A size that slows the slew at any load of the cell or
# of its driver past 0.16 ns, or past what it was, or that brings an SRAM
# clock pin later after its read-data registers, is not taken. The sizes
# are found on the extracted layout, and the changed nets are routed
# again, which moves the figures once more, so a second round follows.
set size_rounds 2
set size_passes 3
set size_slew   0.16
set size_kinds {
  inverter {inv_2 inv_4 inv_6 inv_8 inv_12 inv_16 clkinv_2 clkinv_4 clkinv_8 clkinv_16}
  buffer   {buf_2 buf_4 buf_6 buf_8 buf_12 buf_16 clkbuf_2 clkbuf_4 clkbuf_8 clkbuf_16}
  gate     {sdlclkp_1 sdlclkp_2 sdlclkp_4}
}

proc size_sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Skew at ss and ff taken back to the arrival without derate, and the
# gated less free mean at ss, each against its bound
proc size_cost {late early gated_sum free_sum} {
  set ss_skew [expr {([tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]) / 1.05}]
  set ff_skew [expr {([tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early]) / 0.95}]
  set offset  [expr {$gated_sum / $::size_gated_count - $free_sum / $::size_free_count}]
  set cost [expr {pow($ss_skew / 0.33, 4) + pow($ff_skew / 0.12, 4) + pow(abs($offset) / 0.05, 4)}]
  return [list $cost $ss_skew $ff_skew $offset]
}

# Arrivals of the given register pins read again
proc size_trial {indices} {
  set late  $::size_late
  set early $::size_early
  set gated_sum $::size_gated_sum
  set free_sum  $::size_free_sum
  foreach index $indices {
    set pin [lindex $::size_pins $index]
    set value [get_property $pin arrival_max_rise]
    switch [lindex $::size_kind $index] {
      gated { set gated_sum [expr {$gated_sum + $value - [lindex $late $index]}] }
      free  { set free_sum  [expr {$free_sum + $value - [lindex $late $index]}] }
    }
    lset late $index $value
    lset early $index [get_property $pin arrival_min_rise]
  }
  return [list [size_cost $late $early $gated_sum $free_sum] $late $early $gated_sum $free_sum]
}

proc size_sram_offset {} {
  set worst -1e9
  foreach {pin readers} $::size_srams {
    set sum 0.0
    foreach reader $readers {
      set sum [expr {$sum + [get_property $reader arrival_max_rise]}]
    }
    set worst [expr {max($worst, [get_property $pin arrival_max_rise] - $sum / [llength $readers])}]
  }
  return $worst
}

# Load pins of a cell's output net and of the net that drives it
proc size_watch {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {A CLK}} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend pins [size_sta_pin $load]
      }
    }
  }
  return $pins
}

# SRAM clock pins and their read-data registers
set ::size_srams {}
foreach inst [$::trim_block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set wrapper [regsub {\.u_macro$} [$inst getName] {}]
  set readers [lmap register [get_cells -quiet "${wrapper}.rd_data*"] {
    get_pins -of_objects $register -filter "lib_pin_name == CLK"
  }]
  if {![llength $readers]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[string match clk* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend ::size_srams [size_sta_pin $iterm] $readers
    }
  }
}

for {set round 1} {$round <= $size_rounds} {incr round} {
  trim_timing

  # Register clock pins of clk, and the cells of its tree with the pins
  # below each
  set ::size_pins {}
  set ::size_kind {}
  set size_cells {}
  set size_parent {}
  set size_below {}
  set pending [list [list [[$::trim_block findBTerm clk] getNet] 0 {}]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net gated above
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      set name [$inst getName]
      set output [$inst findITerm GCLK]
      if {$output ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
        set loads [lmap load [[$output getNet] getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
        if {!([llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] isBlock])} {
          lappend size_cells [list $inst gate]
        }
        dict set size_parent $name [lindex $above end]
        lappend pending [list [$output getNet] 1 [concat $above [list $name]]]
        continue
      }
      set cell [trim_cell $inst]
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        lappend size_cells [list $inst [expr {[get_property $cell is_inverter] ? "inverter" : "buffer"}]]
        dict set size_parent $name [lindex $above end]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] $gated [concat $above [list $name]]]
          }
        }
        continue
      }
      if {[$master isSequential]} {
        set index [llength $::size_kind]
        lappend ::size_pins [size_sta_pin $iterm]
        lappend ::size_kind [expr {[string match spare_* $name] ? "spare" : ($gated ? "gated" : "free")}]
        foreach cell_name $above {
          dict lappend size_below $cell_name $index
        }
      }
    }
  }
  set all_indices {}
  for {set index 0} {$index < [llength $::size_pins]} {incr index} {
    lappend all_indices $index
  }

  set ::size_late  [lmap pin $::size_pins {get_property $pin arrival_max_rise}]
  set ::size_early [lmap pin $::size_pins {get_property $pin arrival_min_rise}]
  set ::size_gated_sum 0.0
  set ::size_free_sum  0.0
  set ::size_gated_count 0
  set ::size_free_count  0
  foreach kind $::size_kind value $::size_late {
    switch $kind {
      gated { set ::size_gated_sum [expr {$::size_gated_sum + $value}]; incr ::size_gated_count }
      free  { set ::size_free_sum [expr {$::size_free_sum + $value}]; incr ::size_free_count }
    }
  }
  set sram_limit [expr {max(0.15, [size_sram_offset])}]
  lassign [size_cost $::size_late $::size_early $::size_gated_sum $::size_free_sum] cost ss_skew ff_skew offset
  puts [format "Tree sizing, round %d: %d cells, %d register pins, skew %.3f ns (ss) and %.3f ns (ff), gated less free %+.3f ns" \
    $round [llength $size_cells] [llength $::size_pins] $ss_skew $ff_skew $offset]

  set sized {}
  set size_original {}
  for {set pass 0} {$pass < $size_passes} {incr pass} {
    set changed 0
    foreach entry $size_cells {
      lassign $entry inst kind
      set name [$inst getName]
      set parent [dict get $size_parent $name]
      if {$parent eq ""} {
        set indices $all_indices
      } elseif {[dict exists $size_below $parent]} {
        set indices [dict get $size_below $parent]
      } else {
        set indices {}
      }
      set current [[$inst getMaster] getName]
      set watch [size_watch $inst]
      set limits [lmap pin $watch {expr {max($size_slew, [get_property $pin slew_max_rise])}}]
      set best ""
      set best_cost $cost
      foreach option [dict get $size_kinds $kind] {
        set master sky130_fd_sc_hd__$option
        if {$master eq $current} {
          continue
        }
        replace_cell $name $master
        set trial [size_trial $indices]
        if {[lindex $trial 0 0] >= $best_cost - 1e-4} {
          continue
        }
        set fits 1
        foreach pin $watch limit $limits {
          if {[get_property $pin slew_max_rise] > $limit} {
            set fits 0
            break
          }
        }
        if {$fits && [size_sram_offset] <= $sram_limit} {
          set best_cost [lindex $trial 0 0]
          set best $master
          set kept $trial
        }
      }
      replace_cell $name [expr {$best eq "" ? $current : $best}]
      if {$best ne ""} {
        incr changed
        dict set sized $name $best
        if {![dict exists $size_original $name]} {
          dict set size_original $name $current
        }
        lassign $kept figures ::size_late ::size_early ::size_gated_sum ::size_free_sum
        lassign $figures cost ss_skew ff_skew offset
        puts [format "  %-28s %-10s to %-10s skew %.3f / %.3f ns, gated less free %+.3f ns" $name \
          [string map {sky130_fd_sc_hd__ {}} $current] [string map {sky130_fd_sc_hd__ {}} $best] \
          $ss_skew $ff_skew $offset]
      }
    }
    if {!$changed} {
      break
    }
  }
  lassign [size_trial $all_indices] figures
  lassign $figures cost ss_skew ff_skew offset
  puts [format "Tree sizing, round %d: %d cells resized, skew %.3f ns (ss) and %.3f ns (ff), gated less free %+.3f ns, SRAM pins within %+.3f ns" \
    $round [dict size $sized] $ss_skew $ff_skew $offset [size_sram_offset]]
  if {![dict size $sized]} {
    break
  }

  # The sizes are set again inside an incremental route, so that the
  # router sees each change. Every net of a resized cell, or of a cell
  # that legalisation moved, is routed again.
  dict for {name master} $sized {
    replace_cell $name [dict get $size_original $name]
  }
  set locations {}
  foreach inst [$::trim_block getInsts] {
    dict set locations [$inst getName] [$inst getLocation]
  }
  global_route -start_incremental
  dict for {name master} $sized {
    replace_cell $name $master
  }
  detailed_placement
  check_placement
  set rerouted {}
  foreach inst [$::trim_block getInsts] {
    set name [$inst getName]
    if {![dict exists $sized $name] && [dict get $locations $name] eq [$inst getLocation]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set rerouted [$net getName] $net
      }
    }
  }
  dict for {name net} $rerouted {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1
  puts "Tree sizing, round $round: [dict size $rerouted] nets routed again"
}
