# ----------------------------------------------------------------------
# post_cts.tcl
# Timing repair against port budgets that follow the tree
# ----------------------------------------------------------------------

# Port delays count from the mean arrival of the built tree, which the
# constraints measure only once this is set.
set ::clock_tree_built 1
read_sdc $::env(SOVA_SDC_FILE)

# A gate that clocks an SRAM port alone hangs from a leaf buffer, so its
# pin lands one cell later than the registers on that leaf. Such a gate
# takes the strongest size, and where its pin still comes more than
# 0.1 ns after the SRAM's read-data registers, its clock input moves one
# buffer up the tree, as long as that brings the pin nearer to them.
# Inverting stages are never skipped.
set block [ord::get_db_block]
estimate_parasitics -placement

proc late_arrival {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

proc single_sram_pin {gate} {
  set net [[$gate findITerm GCLK] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] isBlock]} {
    return [lindex $loads 0]
  }
  return ""
}

set hops 0
foreach gate [$block getInsts] {
  if {[$gate findITerm GCLK] eq "NULL" || [[$gate findITerm GCLK] getNet] eq "NULL"} {
    continue
  }
  set pin [single_sram_pin $gate]
  if {$pin eq ""} {
    continue
  }
  replace_cell [$gate getName] sky130_fd_sc_hd__sdlclkp_4

  set wrapper [regsub {\.u_macro$} [[$pin getInst] getName] {}]
  set readers [lmap register [get_cells -quiet "${wrapper}.rd_data*"] {
    get_property [get_pins -of_objects $register -filter "lib_pin_name == CLK"] arrival_max_rise
  }]
  if {![llength $readers]} {
    continue
  }
  set target [expr {[tcl::mathop::+ {*}$readers] / double([llength $readers])}]

  set clock_input [$gate findITerm CLK]
  while {[late_arrival $pin] - $target > 0.1} {
    set driver [[$clock_input getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set stage [$driver getInst]
    set cell [lindex [get_lib_cells [[$stage getMaster] getName]] 0]
    if {![get_property $cell is_buffer]} {
      break
    }
    set lower [$clock_input getNet]
    set upper [lindex [lmap iterm [$stage getITerms] {expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]}}] 0]
    set before [expr {abs([late_arrival $pin] - $target)}]
    $clock_input disconnect
    $clock_input connect $upper
    estimate_parasitics -placement
    if {abs([late_arrival $pin] - $target) >= $before} {
      # a longer wire up the tree can cost more than the buffer saves
      $clock_input disconnect
      $clock_input connect $lower
      estimate_parasitics -placement
      break
    }
    incr hops
    puts [format "%s: clock input moved above %s, pin %.3f ns against registers %.3f ns" \
      [$gate getName] [$stage getName] [late_arrival $pin] $target]
  }
}
puts "SRAM port gates moved up the tree: $hops stages"

estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
