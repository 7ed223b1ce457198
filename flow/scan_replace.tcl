# ----------------------------------------------------------------------
# scan_replace.tcl
# Swap every flip-flop for its scan twin
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

# ======================================================================
# Scan enable
# ======================================================================

set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
  error "the design has no scan_en port"
}
set scan_enable_net [$scan_enable getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $block scan_en]
  $scan_enable connect $scan_enable_net
}

# ======================================================================
# Replacement
# ======================================================================

# A plain flop sky130_fd_sc_hd__dfxtp_2 becomes sky130_fd_sc_hd__sdfxtp_2,
# an enable flop edfxtp becomes sedfxtp, and the drive is kept. odb
# cannot swap masters with different pins, so each flop is created anew
# under its own name and takes over the old connections.
set replaced 0
set missing {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(.*__)(e?df[a-z]+)_([0-9]+)$} $master_name -> prefix base drive]} {
    continue
  }
  set twin [$db findMaster "${prefix}s${base}_${drive}"]
  if {$twin eq "NULL"} {
    lappend missing "[$inst getName] ($master_name)"
    continue
  }

  set name [$inst getName]
  $inst rename "${name}__plain"
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      set pin [[$iterm getMTerm] getName]
      $iterm disconnect
      [$scan_inst findITerm $pin] connect $net
    }
  }
  odb::dbInst_destroy $inst

  # Scan data stays open until the chains are stitched after placement.
  [$scan_inst findITerm SCE] connect $scan_enable_net
  incr replaced
}

if {[llength $missing] > 0} {
  error "no scan twin for [llength $missing] flops: [lrange $missing 0 9]"
}
puts "Scan replace: $replaced flops now scan flops"
