# ----------------------------------------------------------------------
# clock_report.tcl
# Latency, skew and the clock plan of a built tree
# ----------------------------------------------------------------------

foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
source $::env(REPORT_RC)
estimate_parasitics -placement

set block [ord::get_db_block]
set failures 0

# Bounds of the plan, in ns. Gated and free registers exchange data every
# cycle, so their branches stay level. Each SRAM is read into the
# registers beside it, and its clock pins keep to them as closely as
# sign-off keeps a port register to the mean arrival, 2% of the period.
set branch_bound 0.05
set sram_bound   [expr {0.02 * [get_property [get_clocks clk] period]}]
set ring_spare   4

proc fail {text} {
  global failures
  incr failures
  puts "FAIL: $text"
}

proc latency {pin} {
  return [get_property $pin arrival_max_rise]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc summary {label values} {
  set sorted [lsort -real $values]
  puts [format "  %-44s %5d  %7.3f %7.3f %7.3f" $label [llength $values] \
    [lindex $sorted 0] [mean $values] [lindex $sorted end]]
}

# Register clock pins behind a clock net, through the tree's buffers and
# inverters but not through clock gates.
proc sinks_below {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set inputs  [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
      set outputs [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}]
      if {[[$inst getMaster] isBlock] || [llength $inputs] != 1 || [llength $outputs] != 1} {
        lappend found $iterm
      } elseif {[[lindex $outputs 0] getNet] ne "NULL"} {
        lappend pending [[lindex $outputs 0] getNet]
      }
    }
  }
  return $found
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# ======================================================================
# Latency and skew per clock
# ======================================================================

report_clock_latency -digits 3
report_clock_skew -setup -digits 3
report_clock_skew -hold -digits 3

# Latency at every register and SRAM clock pin of each clock, with the
# spread between the earliest and the latest.
puts "Clocks (sinks, least, mean and most latency in ns)"
foreach port {clk ring_clk} {
  set times [lmap iterm [sinks_below [[$block findBTerm $port] getNet]] {
    if {[[$iterm getInst] findITerm GCLK] ne "NULL"} {
      continue
    }
    latency [sta_pin $iterm]
  }]
  foreach gate [lmap iterm [sinks_below [[$block findBTerm $port] getNet]] {
    expr {[[$iterm getInst] findITerm GCLK] ne "NULL" ? [$iterm getInst] : [continue]}
  }] {
    lappend times {*}[lmap iterm [sinks_below [[$gate findITerm GCLK] getNet]] {latency [sta_pin $iterm]}]
  }
  summary $port $times
  puts [format "  %-44s %5s  %7.3f" "$port spread" "" \
    [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
}

# ======================================================================
# Gated and free branches
# ======================================================================

puts "Branches of clk (registers, least, mean and most latency in ns)"
set gates {}
foreach inst [$block getInsts] {
  if {[$inst findITerm GCLK] ne "NULL"} {
    lappend gates $inst
  }
}
set gated {}
foreach gate $gates {
  set branch [lmap iterm [sinks_below [[$gate findITerm GCLK] getNet]] {latency [sta_pin $iterm]}]
  summary "behind [$gate getName]" $branch
  lappend gated {*}$branch
  puts [format "  %-44s %5s  %7.3f" "[$gate getName]/CLK" "" [latency [sta_pin [$gate findITerm CLK]]]]
}

set free {}
foreach iterm [sinks_below [[$block findBTerm clk] getNet]] {
  if {![[[$iterm getInst] getMaster] isBlock] && [[$iterm getInst] findITerm GCLK] eq "NULL"} {
    lappend free [latency [sta_pin $iterm]]
  }
}
summary "free registers" $free
if {[llength $gated] && abs([mean $gated] - [mean $free]) > $branch_bound} {
  fail [format "gated and free branches of clk differ by %.3f ns" [expr {[mean $gated] - [mean $free]}]]
}

# ======================================================================
# SRAM clock pins
# ======================================================================

puts "SRAM clock pins against their read-data registers (ns)"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set wrapper [regsub {\.u_macro$} [$inst getName] {}]
  set readers {}
  foreach register [get_cells -quiet "${wrapper}.rd_data*"] {
    lappend readers [latency [get_pins [get_full_name $register]/CLK]]
  }
  if {![llength $readers]} {
    fail "[$inst getName] has no read-data registers beside it"
    continue
  }
  foreach port {clk0 clk1} {
    set pin [get_pins [$inst getName]/$port]
    set offset [expr {[latency $pin] - [mean $readers]}]
    puts [format "  %-52s %7.3f  registers %7.3f  offset %+.3f" [get_full_name $pin] [latency $pin] [mean $readers] $offset]
    if {abs($offset) > $sram_bound} {
      fail [format "%s is %+.3f ns off its read-data registers" [get_full_name $pin] $offset]
    }
  }
}

# ======================================================================
# Spare room on ring_clk leaves
# ======================================================================

# The functional ECO adds four flops to the configuration ring on existing
# leaves of ring_clk. Each leaf that clocks the ring takes four more flops
# of its own kind beside its sinks, and the slew at every ring_clk
# register must then stay under the limit given, at the corner where
# sign-off judges clock slew. The reset synchronizer's leaf takes none.
set ring_sinks [sinks_below [[$block findBTerm ring_clk] getNet]]
set leaves {}
foreach iterm $ring_sinks {
  if {[string match "u_config_ring.*" [[$iterm getInst] getName]]} {
    dict lappend leaves [[$iterm getNet] getName] $iterm
  }
}
set slew_before 0.0
foreach iterm $ring_sinks {
  set slew_before [expr {max($slew_before, [get_property [sta_pin $iterm] slew_max])}]
}

# The trial flops stay in this session, which writes no database.
dict for {name iterms} $leaves {
  set net [$block findNet $name]
  set master [[[lindex $iterms 0] getInst] getMaster]
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  set x [expr {$x / [llength $iterms]}]
  set y [expr {$y / [llength $iterms]}]
  for {set i 0} {$i < $ring_spare} {incr i} {
    set spare [odb::dbInst_create $block $master "ring_spare_${name}_$i"]
    $spare setLocation $x $y
    $spare setPlacementStatus PLACED
    [$spare findITerm CLK] connect $net
  }
}
estimate_parasitics -placement

set slew_after 0.0
set worst ""
foreach iterm [sinks_below [[$block findBTerm ring_clk] getNet]] {
  set slew [get_property [sta_pin $iterm] slew_max]
  if {$slew > $slew_after} {
    set slew_after $slew
    set worst [get_full_name [sta_pin $iterm]]
  }
}
puts [format "ring_clk: %d leaves clock the ring, %d to %d sinks each" [dict size $leaves] \
  [tcl::mathfunc::min {*}[lmap {name iterms} $leaves {llength $iterms}]] \
  [tcl::mathfunc::max {*}[lmap {name iterms} $leaves {llength $iterms}]]]
puts [format "ring_clk: largest register clock slew %.3f ns, %.3f ns with %d more sinks a leaf (%s)" \
  $slew_before $slew_after $ring_spare $worst]
set slew_limit [expr {[info exists ::env(REPORT_CLOCK_SLEW)] ? $::env(REPORT_CLOCK_SLEW) : ""}]
if {$slew_limit ne "" && $slew_after > $slew_limit} {
  fail [format "ring_clk leaves with %d more sinks reach a slew of %.3f ns" $ring_spare $slew_after]
}

puts "clock_report: $failures failures"
if {$failures} {
  exit 1
}
