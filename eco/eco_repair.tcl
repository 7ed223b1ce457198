# ----------------------------------------------------------------------
# eco_repair.tcl
# Sizing repair on the new paths of the routed ECO
# ----------------------------------------------------------------------

foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_IN_DB)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RC_RULES)

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]
puts $report "kind\tname\tmaster\tx_um\ty_um\tnote"

proc note {kind name master x y text} {
  global report block
  set dbu [$block getDefUnits]
  puts $report [format "%s\t%s\t%s\t%.3f\t%.3f\t%s" $kind $name $master \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $text]
}

# ======================================================================
# Sizing
# ======================================================================

# Only the paths that the ECO made can miss, since the base met every
# bound. Repair may only size cells: no buffer, no pin swap, no change to
# the clock tree.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# The repair takes wires from the global routes and may spend area freely
# on these few paths.
set_routing_layers -signal met1-met4 -clock met3-met4
estimate_parasitics -global_routing
set_opt_config -area_per_period 30
repair_timing -setup -sequence size -skip_pin_swap -skip_gate_cloning -skip_buffering \
  -skip_buffer_removal -skip_last_gasp -skip_size_down -verbose

set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    error "repair added $name, which the ECO does not allow"
  }
  if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  }
}
if {[llength $resized] != [llength [lsort -unique $resized]]} {
  error "a cell was resized twice"
}

# ======================================================================
# Room for the resized cells
# ======================================================================

# A wider cell may take fill beside it. If it would overlap another cell,
# it keeps its old size.
set db [ord::get_db]
set overlaps [dict create]
foreach other [$block getInsts] {
  set other_box [$other getBBox]
  foreach inst $resized {
    if {$other eq $inst} {
      continue
    }
    set box [$inst getBBox]
    if {[$other_box xMax] <= [$box xMin] || [$other_box xMin] >= [$box xMax] ||
        [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
      continue
    }
    dict lappend overlaps [$inst getName] $other
  }
}

set kept {}
set removed [dict create]
foreach inst $resized {
  set box [$inst getBBox]
  set blocked 0
  set fills {}
  if {[dict exists $overlaps [$inst getName]]} {
    foreach other [dict get $overlaps [$inst getName]] {
      if {[[$other getMaster] getType] eq "CORE_SPACER"} {
        lappend fills $other
      } else {
        set blocked 1
      }
    }
  }
  set old [dict get $masters [$inst getName]]
  if {$blocked} {
    $inst swapMaster [$db findMaster $old]
    note kept_size [$inst getName] $old [$box xMin] [$box yMin] "no room for [[$inst getMaster] getName]"
    continue
  }
  foreach fill $fills {
    if {[dict exists $removed [$fill getName]]} {
      continue
    }
    dict set removed [$fill getName] 1
    set fill_box [$fill getBBox]
    note removed_fill [$fill getName] [[$fill getMaster] getName] [$fill_box xMin] [$fill_box yMin] \
      "beside [$inst getName]"
    odb::dbInst_destroy $fill
  }
  note resized [$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] "was $old"
  lappend kept $inst
}
puts "ECO repair: [llength $kept] cells resized, [expr {[llength $resized] - [llength $kept]}] kept their size"

# ======================================================================
# Routing
# ======================================================================

# The pins of a resized cell move, so its nets are routed again.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1-met4 0.2
global_route -start_incremental
set touched [dict create]
foreach inst $kept {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq "" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    dict set touched [$net getName] $net
  }
}
foreach {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
  }
  note rerouted $name - 0 0 ""
}
global_route -end_incremental
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -droute_end_iter 64 -verbose 1 \
  -output_drc $::env(ECO_DRC_REPORT)

set antenna_rounds 0
while {[check_antennas] > 0 && $antenna_rounds < 3} {
  repair_antennas -ratio_margin 10
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -droute_end_iter 64 -verbose 1 \
    -output_drc $::env(ECO_DRC_REPORT)
  incr antenna_rounds
}

filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose

extract_parasitics -ext_model_file $::env(ECO_RC_RULES)
puts "ECO repair: worst setup slack [format %.3f [sta::worst_slack -max]] ns on the extracted layout"

close $report
write_db $::env(ECO_OUT_DB)
