# ----------------------------------------------------------------------
# pre_cts.tcl
# Clock gates placed at the root of their sinks
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] tie_padding.tcl]

# The tree builder grows each gated branch from wherever the gate stands,
# so a gate left beside its enable logic adds a long first wire to every
# sink. A gate that clocks an SRAM port stands beside that clock pin, and
# every other gate at the centre of its registers.
set block [ord::get_db_block]
set moved 0

foreach inst [$block getInsts] {
  set output [$inst findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }

  set macro_pins {}
  set x_sum 0.0
  set y_sum 0.0
  set sinks 0
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set bounds [[$iterm getInst] getBBox]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macro_pins $iterm
      set bounds [$iterm getBBox]
    }
    set x_sum [expr {$x_sum + ([$bounds xMin] + [$bounds xMax]) / 2.0}]
    set y_sum [expr {$y_sum + ([$bounds yMin] + [$bounds yMax]) / 2.0}]
    incr sinks
  }
  if {$sinks == 0} {
    continue
  }

  if {[llength $macro_pins] > 0} {
    set pin [[lindex $macro_pins 0] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  } else {
    set x [expr {int($x_sum / $sinks)}]
    set y [expr {int($y_sum / $sinks)}]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved

  # Repair before the tree sizes gates by their enable paths alone. A gate
  # drives its branch's first wire or an SRAM clock pin, so it keeps the
  # strongest size that synthesis gave it.
  if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__sdlclkp_4"} {
    replace_cell [$inst getName] sky130_fd_sc_hd__sdlclkp_4
  }
}

puts "Clock gates placed at their sinks: $moved"
detailed_placement
check_placement -verbose
