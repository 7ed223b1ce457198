# ----------------------------------------------------------------------
# pre_detail_place.tcl
# Port buffers and the link feedthrough before legalization
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] tie_padding.tcl]

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ======================================================================
# Port buffers
# ======================================================================

# Every port that switches keeps a buffer of its own at its pin. Timing
# repair during global placement took the one of chan_first away to
# shorten the feedthrough, so a port that lost its buffer gets one again
# here, and every port buffer is held from here on.
set port_buffer_cell sky130_fd_sc_hd__buf_4

proc is_buffer {inst} {
  set cell [lindex [get_lib_cells -quiet [[$inst getMaster] getName]] 0]
  return [expr {$cell ne "" && [get_property $cell is_buffer]}]
}

proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The clock tree takes the clock ports.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set port_buffers {}
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[lsearch -exact $clock_ports [$bterm getName]] >= 0 || $net eq "NULL"
      || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] == 0} {
    continue
  }
  set iterms [$net getITerms]
  set single [expr {[llength $iterms] == 1 && [is_buffer [[lindex $iterms 0] getInst]]}]
  if {!$single} {
    set name   "port_buffer_[$bterm getName]"
    set name   [string map {[ _ ] _} $name]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer_cell] $name]
    set inner  [odb::dbNet_create $block "${name}_net"]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $inner
    } else {
      [$buffer findITerm A] connect $inner
      [$buffer findITerm X] connect $net
    }
    lassign [pin_centre $bterm] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr added
    puts "Port buffer added: [$bterm getName]"
  }
  dict set port_buffers [$bterm getName] [[lindex [$net getITerms] 0] getInst]
}
# The nets between the pins and their buffers are held too. Hold repair
# had put a buffer on the chan_first pin's net, ahead of the link's
# feedthrough, for the registers that the port reaches.
foreach {port buffer} $port_buffers {
  $buffer setDoNotTouch 1
  [[$block findBTerm $port] getNet] setDoNotTouch 1
}
if {$added > 0} {
  global_connect
}
puts "Port buffers held: [dict size $port_buffers], added: $added"

# ======================================================================
# Channelizer link feedthrough
# ======================================================================

# chan_ready depends on chan_first through logic alone, and the budget
# outside the block leaves that path 1.21 ns at 11.11 ns. Its cells go
# between the two pins, which stand side by side under the notch, and the
# legalizer takes them to the nearest free sites.
foreach port {chan_first chan_ready} {
  if {![dict exists $port_buffers $port]} {
    error "port $port has no buffer"
  }
}
set first_buffer [dict get $port_buffers chan_first]
set ready_buffer [dict get $port_buffers chan_ready]

proc signal_outputs {inst} {
  set terms {}
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      lappend terms $term
    }
  }
  return $terms
}

proc is_combinational {inst} {
  set cell [lindex [get_lib_cells -quiet [[$inst getMaster] getName]] 0]
  return [expr {$cell ne "" && ![get_property $cell is_sequential] && ![[$inst getMaster] isBlock]}]
}

# Cells that chan_first's buffer reaches through logic alone
set reached [dict create]
set pending [list $first_buffer]
while {[llength $pending] > 0} {
  set pending [lassign $pending inst]
  foreach output [signal_outputs $inst] {
    foreach iterm [[$output getNet] getITerms] {
      set load [$iterm getInst]
      if {![$iterm isInputSignal] || [dict exists $reached [$load getName]] || ![is_combinational $load]} {
        continue
      }
      dict set reached [$load getName] $load
      lappend pending $load
    }
  }
}

# Of those, the cells from which chan_ready's buffer is reached
set feedthrough [list $first_buffer]
foreach {name inst} $reached {
  set found 0
  set seen [dict create]
  set pending [list $inst]
  while {[llength $pending] > 0 && !$found} {
    set pending [lassign $pending current]
    if {$current eq $ready_buffer} {
      set found 1
      break
    }
    foreach output [signal_outputs $current] {
      foreach iterm [[$output getNet] getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [dict exists $reached [$load getName]] && ![dict exists $seen [$load getName]]} {
          dict set seen [$load getName] 1
          lappend pending $load
        }
      }
    }
  }
  if {$found} {
    lappend feedthrough $inst
  }
}
if {[lsearch -exact $feedthrough $ready_buffer] < 0} {
  error "chan_ready is not reached from chan_first through logic"
}

# Midway between the two pins, two rows below them
lassign [pin_centre [$block findBTerm chan_first]] first_x first_y
lassign [pin_centre [$block findBTerm chan_ready]] ready_x ready_y
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set centre_x [expr {($first_x + $ready_x) / 2}]
set top_y    [expr {min($first_y, $ready_y) - 2 * $row_height}]

foreach inst $feedthrough {
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {$centre_x - $width / 2}] $top_y
  $inst setPlacementStatus PLACED
  puts [format "Link feedthrough: %s (%s) at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($centre_x) / $dbu}] [expr {double($top_y) / $dbu}]]
}
