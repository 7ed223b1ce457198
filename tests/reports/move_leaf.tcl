# ----------------------------------------------------------------------
# move_leaf.tcl
# One clock leaf of clk moved a level up
# ----------------------------------------------------------------------

foreach lib $::env(MOVE_LIBS) {
  read_liberty $lib
}
read_db $::env(MOVE_DB)
set ::clock_tree_built 1
read_sdc $::env(MOVE_SDC)
source $::env(MOVE_RC)
estimate_parasitics -placement

set block [ord::get_db_block]

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc register_clock {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]] || [$inst findITerm GCLK] ne "NULL"} {
    return 0
  }
  set cell [get_property [get_property [sta_pin $iterm] liberty_port] lib_cell]
  return [expr {[get_property $cell is_sequential] && ![get_property $cell is_clock_gate]}]
}

# Leaf buffers of clk that clock registers alone, at least four of them.
# The one whose registers come earliest is moved, so that they end up
# earlier than every other register.
set chosen ""
foreach inst [$block getInsts] {
  set cell [lindex [get_lib_cells -quiet [[$inst getMaster] getName]] 0]
  if {$cell eq "" || ![get_property $cell is_buffer]} {
    continue
  }
  set input [$inst findITerm A]
  set output [$inst findITerm X]
  if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"
      || [[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  set loads {}
  set registers_only 1
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
      continue
    }
    if {![register_clock $iterm]} {
      set registers_only 0
      break
    }
    lappend loads $iterm
  }
  if {!$registers_only || [llength $loads] < 4} {
    continue
  }
  if {[lsearch -exact [lmap clock [get_property [sta_pin [lindex $loads 0]] clocks] {get_name $clock}] clk] < 0} {
    continue
  }
  set total 0.0
  foreach iterm $loads {
    set total [expr {$total + [get_property [sta_pin $iterm] arrival_max_rise]}]
  }
  set arrival [expr {$total / [llength $loads]}]
  if {$chosen eq "" || $arrival < [lindex $chosen 1]} {
    set chosen [list $inst $arrival $loads]
  }
}
if {$chosen eq ""} {
  puts "ERROR: no leaf buffer of clk that clocks registers alone"
  exit 1
}

# The registers take the buffer's input net, and the buffer and its net
# go.
lassign $chosen buffer arrival loads
set upper [[$buffer findITerm A] getNet]
set lower [[$buffer findITerm X] getNet]
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $upper
}
set name [$buffer getName]
set lower_name [$lower getName]
odb::dbInst_destroy $buffer
odb::dbNet_destroy $lower
puts [format "Moved %d registers of %s (%s, %.3f ns late arrival) up to %s" \
  [llength $loads] $name $lower_name $arrival [$upper getName]]

write_db $::env(MOVE_OUT)
