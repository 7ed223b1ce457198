# ----------------------------------------------------------------------
# post_detail_route.tcl
# Spare pins released, and buffers beside SRAM inputs against antennas
# ----------------------------------------------------------------------

# The router's antenna check credits a driver's diffusion to a met4 run
# that reaches an SRAM input pin, and OpenROAD's check, which sign-off
# runs, does not, because the SRAM views carry no diffusion. OpenROAD's
# check runs here on the routed layout, and each SRAM input that it flags
# gets a buffer beside its pin, so that the run into the pin is short.
# The flow sources this file inside a procedure, so shared values are
# global.
# The spares' open pins were kept free of met1 for the route only. The
# router counts its wires beside those blockages as violations and then
# skips its antenna repair, so the route runs again without them, and the
# antenna repair follows.
source [file join [file dirname [info script]] spare_access.tcl]
spare_access_clear
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1
if {[repair_antennas]} {
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1
}

source [file join [file dirname [info script]] clock_trim.tcl]

set ::sram_antenna_dir    [file join $::env(RESULTS_DIR) sram_antenna]
set ::sram_antenna_script [file join [file dirname [info script]] sram_antenna_check.tcl]
file mkdir $::sram_antenna_dir
set block [ord::get_db_block]

proc flagged_sram_pins {} {
  set scratch $::sram_antenna_dir
  set report  [file join $scratch antenna.rpt]
  write_def [file join $scratch routed.def]
  set ::env(ANTENNA_DEF)    [file join $scratch routed.def]
  set ::env(ANTENNA_REPORT) $report
  set ::env(ANTENNA_LEFS)   [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
  exec openroad -no_init -no_splash -exit $::sram_antenna_script > [file join $scratch check.log] 2>@1
  set flagged {}
  set pin ""
  set fd [open $report]
  while {[gets $fd line] >= 0} {
    if {[regexp {^\s*Pin:\s+(\S+)/(\S+)\s+\((\S+)\)} $line -> inst term master]} {
      set pin [list [string map {\\ {}} $inst] $term $master]
    } elseif {[string match "*VIOLATED*" $line] && $pin ne ""} {
      if {[string match "sky130_sram_*" [lindex $pin 2]] && [lsearch -exact $flagged $pin] < 0} {
        lappend flagged $pin
      }
    }
  }
  close $fd
  return $flagged
}

set round 0
set flagged [flagged_sram_pins]
while {[llength $flagged] > 0 && $round < 3} {
  global_route -start_incremental
  foreach pin $flagged {
    lassign $pin inst_name term
    set sram  [$block findInst $inst_name]
    set iterm [$sram findITerm $term]
    set net   [$iterm getNet]
    set name  "sram_antenna_buffer_${round}_[llength [$block getInsts]]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] $name]
    set pin_net [odb::dbNet_create $block "${name}_net"]
    $iterm disconnect
    $iterm connect $pin_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $pin_net
    lassign [$iterm getAvgXY] found x y
    set box [$sram getBBox]
    set y [expr {($y - [$box yMin] < [$box yMax] - $y) ? [$box yMin] - 15000 : [$box yMax] + 15000}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    odb::dbWire_destroy [$net getWire]
    puts "SRAM antenna: $inst_name/$term buffered by $name"
  }
  global_connect
  detailed_placement
  check_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1
  incr round
  set flagged [flagged_sram_pins]
}
if {[llength $flagged] > 0} {
  error "SRAM inputs still break the antenna rule: $flagged"
}
puts "SRAM antenna rounds: $round"
spare_contact_clear
