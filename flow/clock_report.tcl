# ----------------------------------------------------------------------
# clock_report.tcl
# Latency, skew, slew and the clock plan of the routed trees
# ----------------------------------------------------------------------

foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_DB)

# A negative run on a changed layout has no extraction of its own, so it
# estimates every net from the placement, and so does its control.
set estimated [expr {[info exists ::env(REPORT_PARASITICS)] && $::env(REPORT_PARASITICS) eq "estimate"}]

set spef $::env(REPORT_SPEF)
if {!$estimated} {
  read_spef $spef
}
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)

# The port budgets ask for clock arrivals while the constraints are read,
# and the timer then keeps nets reduced without the port loads that follow.
# Reading the parasitics again brings those loads in.
if {$estimated} {
  source $::env(REPORT_RC)
  estimate_parasitics -placement
} else {
  read_spef $spef
}

set block  [ord::get_db_block]
set plan   [expr {$::env(REPORT_MODE) eq "func"}]
set corner $::env(REPORT_CORNER)
set failures 0

proc fail {text} {
  global failures
  incr failures
  puts "FAIL: $text"
}

# Latency at a clock pin. The late arrival, derated, is what the plan's
# bounds have always been judged on. Sign-off's skew figure takes the
# arrival midway between early and late, which is the arrival without
# derates.
proc latency {pin} {
  return [get_property $pin arrival_max_rise]
}

proc midway {pin} {
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc summary {label values} {
  set sorted [lsort -real $values]
  puts [format "  %-44s %5d  %7.3f %7.3f %7.3f" $label [llength $values] \
    [lindex $sorted 0] [mean $values] [lindex $sorted end]]
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc lib_cell {iterm} {
  return [get_property [get_property [sta_pin $iterm] liberty_port] lib_cell]
}

# Signal inputs and outputs of an instance
proc input_terms {inst} {
  set terms {}
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      lappend terms $term
    }
  }
  return $terms
}

proc output_terms {inst} {
  set terms {}
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      lappend terms $term
    }
  }
  return $terms
}

# Register clock pins behind a clock net, through the tree's buffers and
# inverters but not through clock gates. The router's antenna diodes on
# the clock nets are no sinks.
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
      set inputs  [input_terms $inst]
      set outputs [output_terms $inst]
      if {![[$inst getMaster] isBlock] && ![llength $outputs]} {
        continue
      }
      if {[[$inst getMaster] isBlock] || [llength $inputs] != 1 || [llength $outputs] != 1} {
        lappend found $iterm
      } elseif {[[lindex $outputs 0] getNet] ne "NULL"} {
        lappend pending [[lindex $outputs 0] getNet]
      }
    }
  }
  return $found
}

# Every pin of a clock tree as {iterm kind}: the inputs and outputs of its
# buffers, inverters, gates and clock gates, the antenna diodes on its
# nets, and the clock pins of the registers and SRAMs where it ends.
proc tree_pins {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        lappend found [list $iterm "SRAM clock"]
        continue
      }
      set outputs [output_terms $inst]
      if {![llength $outputs]} {
        lappend found [list $iterm "antenna diode"]
        continue
      }
      set cell [lib_cell $iterm]
      if {[get_property $cell is_sequential] && ![get_property $cell is_clock_gate]} {
        lappend found [list $iterm "register clock"]
        continue
      }
      if {[get_property $cell is_clock_gate]} {
        set kind "clock gate"
      } elseif {[get_property $cell is_buffer]} {
        set kind buffer
      } elseif {[get_property $cell is_inverter]} {
        set kind inverter
      } else {
        set kind gate
      }
      lappend found [list $iterm $kind]
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
          lappend found [list $term $kind]
          lappend pending [$term getNet]
        }
      }
    }
  }
  return $found
}

# ======================================================================
# Parasitics against the layout
# ======================================================================

# Every net with a load must carry extracted parasitics. A SPEF of an
# older layout leaves the nets of new or renamed cells without them.
if {$estimated} {
  puts "Parasitics estimated from the placement, not extracted"
} else {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]

  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    puts "FAIL: parasitic annotation report not understood"
    exit 1
  }
  set loaded {}
  foreach line [split $annotation "\n"] {
    if {![string match " *" $line]} {
      continue
    }
    set name [string trim $line]
    if {[llength [get_pins -quiet $name]]} {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    } elseif {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
    } else {
      puts "FAIL: unannotated driver $name not found in the layout"
      exit 1
    }
    if {[llength $net] && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                           || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]])} {
      lappend loaded [get_full_name $net]
    }
  }
  if {$partial > 0 || [llength $loaded] > 0} {
    puts [format "FAIL: %s does not match the layout: %d loaded nets without parasitics (%s), %d partly annotated" \
      $spef [llength $loaded] [lrange $loaded 0 4] $partial]
    exit 1
  }
}

# ======================================================================
# Latency and skew per clock
# ======================================================================

report_clock_latency -digits 3
report_clock_skew -setup -digits 3
report_clock_skew -hold -digits 3

# ======================================================================
# Sinks by branch
# ======================================================================

# Every clock pin that a clock reaches belongs to one branch: the SRAM
# clock pins, the spare flops (spare_*), the configuration ring on
# ring_clk (u_config_ring.* and the ring's spare flops, spare_ring*), the
# registers behind each clock gate, and the free leaves, which hold the
# other registers.
proc branch_of {clock iterm gate} {
  set inst [$iterm getInst]
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    return "SRAM clock pins"
  }
  if {$clock eq "ring_clk" && ([string match u_config_ring.* $name] || [string match spare_ring* $name])} {
    return "ring"
  }
  if {[string match spare_* $name]} {
    return "spare flops"
  }
  if {$gate ne ""} {
    return "gated [string map {\\ ""} [$gate getName]]"
  }
  return "free leaves"
}

# Each sink as {clock branch late midway slew iterm}, by pin name
set sinks {}
foreach port {clk ring_clk} {
  set pending {}
  foreach iterm [sinks_below [[$block findBTerm $port] getNet]] {
    lappend pending [list $iterm ""]
  }
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry iterm gate
    set inst [$iterm getInst]
    if {[$inst findITerm GCLK] ne "NULL"} {
      if {[[$inst findITerm GCLK] getNet] ne "NULL"} {
        foreach below [sinks_below [[$inst findITerm GCLK] getNet]] {
          lappend pending [list $below $inst]
        }
      }
      continue
    }
    set pin [sta_pin $iterm]
    dict set sinks [get_full_name $pin] [list $port [branch_of $port $iterm $gate] \
      [latency $pin] [midway $pin] [get_property $pin slew_max] $iterm]
  }
}

# A branch name, or a prefix of branch names that ends in *
proc in_branch {branch pattern} {
  if {[string index $pattern end] eq "*"} {
    return [string equal -length [expr {[string length $pattern] - 1}] $branch $pattern]
  }
  return [string equal $branch $pattern]
}

# Values of one field of the sinks of a clock and branch
proc sink_values {field clock pattern} {
  global sinks
  set index [lsearch -exact {clock branch late midway slew iterm} $field]
  set values {}
  dict for {name sink} $sinks {
    if {[lindex $sink 0] eq $clock && [in_branch [lindex $sink 1] $pattern]} {
      lappend values [lindex $sink $index]
    }
  }
  return $values
}

proc branch_row {label clock pattern} {
  global sinks
  set late [sink_values late $clock $pattern]
  if {![llength $late]} {
    return
  }
  set worst 0.0
  set worst_pin ""
  dict for {name sink} $sinks {
    if {[lindex $sink 0] eq $clock && [in_branch [lindex $sink 1] $pattern] && [lindex $sink 4] >= $worst} {
      set worst [lindex $sink 4]
      set worst_pin $name
    }
  }
  set sorted [lsort -real $late]
  puts [format "  %-58s %5d  %7.3f %7.3f %7.3f  %7.3f  %6.3f  %s" $label [llength $late] \
    [lindex $sorted 0] [mean $late] [lindex $sorted end] [mean [sink_values midway $clock $pattern]] $worst $worst_pin]
}

foreach clock {clk ring_clk} {
  puts "Sinks of $clock by branch (ns: late arrival least, mean and most, midway mean, worst slew at a clock pin)"
  branch_row "free leaves" $clock "free leaves"
  set gated [lsort -unique [lsearch -all -inline -glob [lmap {name sink} $sinks {lindex $sink 1}] "gated *"]]
  foreach branch $gated {
    branch_row $branch $clock $branch
  }
  branch_row "gated banks together" $clock "gated *"
  branch_row "spare flops" $clock "spare flops"
  branch_row "ring" $clock "ring"
  branch_row "SRAM clock pins" $clock "SRAM clock pins"
}

# ======================================================================
# Global skew
# ======================================================================

# Global skew is the spread of latency over all registers of a clock,
# spare flops included and SRAM pins left out, as sign-off counts its
# sinks. The bound is judged on the midway arrival, so that the figure
# is sign-off's clock_skew_ns. At ss, clk keeps 3% of the faster grade's
# period, and the ring 1% of its own. The faster corners scale these by
# the tree's mean latency against ss. A negative run can tighten the
# bound of clk.
set skew_bounds {
  clk      {ss_100C_1v60 0.33 tt_025C_1v80 0.18 ff_n40C_1v95 0.12}
  ring_clk {ss_100C_1v60 1.00 tt_025C_1v80 0.56 ff_n40C_1v95 0.37}
}

proc tightened {name bound} {
  if {[info exists ::env($name)] && $::env($name) ne "" && $::env($name) < $bound} {
    return $::env($name)
  }
  return $bound
}

# Registers of a clock as {name midway late branch}, earliest first,
# with or without the spare flops
proc extremes {clock spares} {
  global sinks
  set order {}
  dict for {name sink} $sinks {
    lassign $sink sink_clock branch late middle
    if {$sink_clock ne $clock || $branch eq "SRAM clock pins" || (!$spares && $branch eq "spare flops")} {
      continue
    }
    lappend order [list $name $middle $late $branch]
  }
  return [lsort -real -index 1 $order]
}

proc net_label {iterm} {
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return [string map {\\ ""} [$net getName]]
  }
  return [string map {\\ ""} "[$net getName] from [[$driver getInst] getName]"]
}

puts "Global skew over registers (ns: earliest, latest, skew and bound)"
foreach clock {clk ring_clk} {
  if {![dict exists $skew_bounds $clock $corner]} {
    fail "no skew bound for $clock at $corner"
    continue
  }
  set bound [dict get $skew_bounds $clock $corner]
  if {$clock eq "clk"} {
    set bound [tightened REPORT_SKEW_BOUND $bound]
  }

  set order [extremes $clock 1]
  set late [lsort -real [lmap entry $order {lindex $entry 2}]]
  puts [format "  %-8s %-34s %5d  %7.3f %7.3f  %6.3f" $clock "late arrival" [llength $order] \
    [lindex $late 0] [lindex $late end] [expr {[lindex $late end] - [lindex $late 0]}]]
  set skew [expr {[lindex $order end 1] - [lindex $order 0 1]}]
  puts [format "  %-8s %-34s %5d  %7.3f %7.3f  %6.3f  %6.3f" $clock "midway (sign-off's clock_skew_ns)" [llength $order] \
    [lindex $order 0 1] [lindex $order end 1] $skew $bound]
  set registers [extremes $clock 0]
  if {[llength $registers] != [llength $order]} {
    puts [format "  %-8s %-34s %5d  %7.3f %7.3f  %6.3f" $clock "midway, spare flops left out" [llength $registers] \
      [lindex $registers 0 1] [lindex $registers end 1] [expr {[lindex $registers end 1] - [lindex $registers 0 1]}]]
  }
  foreach {label entries} [list earliest [lrange $order 0 2] latest [lreverse [lrange $order end-2 end]]] {
    foreach entry $entries {
      lassign $entry name middle late branch
      puts [format "    %-8s %-50s %7.3f  %-24s %s" $label $name $middle [string range $branch 0 23] \
        [net_label [lindex [dict get $sinks $name] 5]]]
    }
  }
  if {$skew > $bound} {
    fail [format "%s global skew %.3f ns over its bound of %.3f ns at %s (%s at %.3f, %s at %.3f)" \
      $clock $skew $bound $corner [lindex $order 0 0] [lindex $order 0 1] [lindex $order end 0] [lindex $order end 1]]
  }
}

# A spare flop outside the range of the real registers marks a leaf that
# the tree did not balance. Its net and the other loads of the net above
# it show where it hangs.
proc other_loads {net except} {
  set loads {}
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {[$load isInputSignal] && $inst ne $except && [[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
      lappend loads [string map {\\ ""} [$inst getName]]
    }
  }
  return $loads
}

set registers [extremes clk 0]
set low  [lindex $registers 0 1]
set high [lindex $registers end 1]
set outside 0
dict for {name sink} $sinks {
  lassign $sink clock branch late middle slew iterm
  if {$branch ne "spare flops" || ($middle >= $low && $middle <= $high)} {
    continue
  }
  if {!$outside} {
    puts [format "Spare flops of clk outside its registers' range, %.3f to %.3f ns midway" $low $high]
  }
  incr outside
  set net [$iterm getNet]
  set above ""
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [llength [input_terms [$driver getInst]]] == 1} {
    set upper [[lindex [input_terms [$driver getInst]] 0] getNet]
    set above "; above it [string map {\\ ""} [$upper getName]] drives [join [other_loads $upper [$driver getInst]] {, }]"
  }
  set own [other_loads $net [$iterm getInst]]
  set label [net_label $iterm]
  if {[llength $own]} {
    append label " with [join $own {, }]"
  }
  puts [format "  %-24s %7.3f  %s%s" $name $middle $label $above]
}

# Bounds of the plan, in ns. Gated and free registers exchange data every
# cycle, so their branches stay level. Each SRAM is read into the
# registers beside it, and its clock pins keep to them as closely as
# sign-off keeps a port register to the mean arrival, 2% of the period.
# The plan is judged in functional mode, where the clock gates work. A
# negative run can tighten each bound, never loosen it.
set branch_bound [tightened REPORT_BRANCH_BOUND 0.05]
set sram_bound   [tightened REPORT_SRAM_BOUND [expr {0.02 * [get_property [get_clocks clk] period]}]]

# ======================================================================
# Gated and free branches
# ======================================================================

# Spare flops exchange no data, so neither mean counts them.
if {$plan} {
  puts "Branches of clk (registers, least, mean and most latency in ns)"
  set gated [sink_values late clk "gated *"]
  set free  [sink_values late clk "free leaves"]
  summary "free registers" $free
  summary "gated registers" $gated
  puts [format "  %-44s %5s  %+7.3f  (bound %.3f)" "gated less free, mean" "" [expr {[mean $gated] - [mean $free]}] $branch_bound]
  if {[llength $gated] && abs([mean $gated] - [mean $free]) > $branch_bound} {
    fail [format "gated and free branches of clk differ by %.3f ns" [expr {[mean $gated] - [mean $free]}]]
  }

  # The buffers that delay free leaves after the tree must clock free
  # registers alone, never a clock gate or an SRAM. A negative run points
  # the check at other buffers.
  set leaf_pattern clock_leaf_delay_*
  if {[info exists ::env(REPORT_LEAF_PATTERN)] && $::env(REPORT_LEAF_PATTERN) ne ""} {
    set leaf_pattern $::env(REPORT_LEAF_PATTERN)
  }
  set leaf_buffers 0
  foreach inst [$block getInsts] {
    if {![string match $leaf_pattern [$inst getName]]} {
      continue
    }
    incr leaf_buffers
    foreach iterm [sinks_below [[lindex [output_terms $inst] 0] getNet]] {
      set sink [$iterm getInst]
      if {[[$sink getMaster] isBlock] || [$sink findITerm GCLK] ne "NULL"} {
        fail "[$inst getName] clocks [$sink getName], which is no free register"
        break
      }
    }
  }
  puts "Free leaf delay buffers ($leaf_pattern): $leaf_buffers"
}

# ======================================================================
# SRAM clock pins
# ======================================================================

if {$plan} {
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
}

# ======================================================================
# Local skew of timed register pairs
# ======================================================================

# The worst setup path and the worst hold path into every timed pin of a
# register give one launch and capture pair each. The skew of a pair is
# the capture latency less the launch latency, both midway, so that the
# common part of the two clock paths cancels. Negative skew takes time
# from setup and positive skew from hold. Pairs of the two clocks are
# left out (their paths are bounded without latency), and so are clock
# gate enables, ports and SRAM pins, which have checks of their own.
proc register_clock {pin} {
  global sinks
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return ""
  }
  if {[dict exists $sinks $name]} {
    set clock_pin $name
  } else {
    set clock_pin "[get_full_name [get_cells -of_objects $pin]]/CLK"
  }
  if {![dict exists $sinks $clock_pin] || [lindex [dict get $sinks $clock_pin] 1] eq "SRAM clock pins"} {
    return ""
  }
  return $clock_pin
}

puts "Local skew of timed register pairs (capture less launch latency, midway, ns)"
foreach {check delay} {setup max hold min} {
  set pairs {}
  set left_out 0
  foreach end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
    set launch  [register_clock [get_property $end startpoint]]
    set capture [register_clock [get_property $end endpoint]]
    if {$launch eq "" || $capture eq ""
        || [lindex [dict get $sinks $launch] 0] ne [lindex [dict get $sinks $capture] 0]} {
      incr left_out
      continue
    }
    set skew [expr {[lindex [dict get $sinks $capture] 3] - [lindex [dict get $sinks $launch] 3]}]
    dict lappend pairs [lindex [dict get $sinks $launch] 0] \
      [list $skew $launch $capture [get_property $end slack] [get_full_name [get_property $end endpoint]]]
  }
  foreach clock {clk ring_clk} {
    if {![dict exists $pairs $clock]} {
      puts [format "  %-8s %-5s no timed register paths" $clock $check]
      continue
    }
    set sorted [lsort -real -index 0 [dict get $pairs $clock]]
    foreach {label entry} [list "most negative" [lindex $sorted 0] "most positive" [lindex $sorted end]] {
      lassign $entry skew launch capture slack endpoint
      puts [format "  %-8s %-5s %5d paths  %-13s %+7.3f  %s -> %s (slack %.3f)" $clock $check \
        [llength $sorted] $label $skew $launch $endpoint $slack]
    }
  }
  puts [format "  %-14s %5d paths left out (between clocks, gate enables, ports, SRAM pins)" $check $left_out]
}

# ======================================================================
# Slew on the clock trees
# ======================================================================

# The limits are read back from the timer through write_sdc, so that they
# stand as the constraints left them: the design's own, and any that a
# clock sets on its clock paths.
write_sdc $::env(REPORT_SDC_COPY)
set channel [open $::env(REPORT_SDC_COPY)]
set constraints [split [read $channel] "\n"]
close $channel

set design_limit ""
set clock_limits {}
foreach line $constraints {
  if {![string match "set_max_transition *" $line]} {
    continue
  }
  if {[regexp {^set_max_transition\s+(\S+)\s+\[current_design\]$} $line -> value]} {
    set design_limit $value
  } elseif {[regexp {^set_max_transition\s+-clock_path\s+(?:-(?:rise|fall)\s+)?(\S+)\s+\[get_clocks\s+\{([^\}]*)\}\]$} $line -> value names]} {
    foreach name $names {
      if {![dict exists $clock_limits $name] || $value < [dict get $clock_limits $name]} {
        dict set clock_limits $name $value
      }
    }
  } elseif {![regexp {\s-data_path\s} $line] && ![regexp {\[get_ports\s} $line]} {
    fail "clock slew limit not understood: $line"
  }
}

puts "Clock tree slew (pins, worst slew and limit in ns)"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set limit $design_limit
  if {[dict exists $clock_limits $name] && ($limit eq "" || [dict get $clock_limits $name] < $limit)} {
    set limit [dict get $clock_limits $name]
  }
  if {$limit ne ""} {
    set limit [tightened REPORT_SLEW_LIMIT $limit]
  }

  set pins {}
  foreach source [get_property $clock sources] {
    lappend pins {*}[tree_pins [[$block findBTerm [get_full_name $source]] getNet]]
  }

  # The walk must end at every clock pin of the clock's registers and SRAMs.
  set reached [llength [lsearch -all -regexp -index 1 $pins {register clock|SRAM clock}]]
  set expected [llength [all_registers -clock $clock -clock_pins]]
  if {$reached != $expected} {
    fail "$name: the tree walk reaches $reached register and SRAM clock pins of $expected"
  }

  set counts {}
  set worst {}
  set over {}
  foreach entry $pins {
    lassign $entry iterm kind
    set pin [sta_pin $iterm]
    set slew [get_property $pin slew_max]
    dict incr counts $kind
    if {![dict exists $worst $kind] || $slew > [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $slew [get_full_name $pin]]
    }
    if {$limit ne "" && $slew > $limit} {
      lappend over [list $slew [get_full_name $pin]]
    }
  }
  dict for {kind values} $worst {
    puts [format "  %-8s %-14s %5d  %7.3f  %6s  %s" $name $kind [dict get $counts $kind] [lindex $values 0] \
      [expr {$limit eq "" ? "none" : [format %.3f $limit]}] [lindex $values 1]]
  }
  foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
    fail [format "%s slew %.3f ns at %s, over %.3f" $name {*}$entry $limit]
  }
  if {[llength $over] > 10} {
    fail [format "%s: %d more clock tree pins over %.3f ns" $name [expr {[llength $over] - 10}] $limit]
  }
}

# ======================================================================
# Clock gate enables
# ======================================================================

# Each gate's enable is timed against the clock at its gate by the cell's
# own setup and hold checks. In shift the test enable holds every gate
# open, so the enables are judged in functional mode only. A negative run
# can ask for a margin above zero.
set gate_margin 0.0
if {[info exists ::env(REPORT_GATE_MARGIN)] && $::env(REPORT_GATE_MARGIN) ne "" && $::env(REPORT_GATE_MARGIN) > 0} {
  set gate_margin $::env(REPORT_GATE_MARGIN)
}

if {$plan} {
  puts "Clock gate enables (setup and hold slack in ns)"
  set gate_count 0
  foreach inst [$block getInsts] {
    set enable [$inst findITerm GATE]
    if {[$inst findITerm GCLK] eq "NULL" || $enable eq "NULL"} {
      continue
    }
    incr gate_count
    set pin [sta_pin $enable]
    set setup [get_property $pin slack_max]
    set hold  [get_property $pin slack_min]
    if {![string is double -strict $setup] || ![string is double -strict $hold] || abs($setup) > 1e6 || abs($hold) > 1e6} {
      fail "[$inst getName]: enable not timed (setup $setup, hold $hold)"
      continue
    }
    puts [format "  %-44s %8.3f %8.3f" [$inst getName] $setup $hold]
    if {$setup < $gate_margin || $hold < $gate_margin} {
      fail [format "%s: enable misses, setup %.3f ns, hold %.3f ns" [$inst getName] $setup $hold]
    }
  }
  if {$gate_count == 0} {
    fail "no clock gate found"
  }
}

# ======================================================================
# Spare room on ring_clk leaves
# ======================================================================

# The functional ECO adds four flops to the configuration ring on existing
# leaves of ring_clk. Each leaf that clocks the ring takes that many more
# flops of its own kind beside its sinks, and the slew at every ring_clk
# register must then stay under the limit given, at the corner where
# sign-off judges clock slew. The reset synchronizer's leaf takes none.
set ring_spare $::env(REPORT_RING_SPARE)
set ring_sinks [sinks_below [[$block findBTerm ring_clk] getNet]]
set leaves {}
foreach iterm $ring_sinks {
  if {[string match "u_config_ring.*" [[$iterm getInst] getName]]} {
    dict lappend leaves [[$iterm getNet] getName] $iterm
  }
}
set extracted {}
foreach iterm $ring_sinks {
  dict set extracted [get_full_name [sta_pin $iterm]] [get_property [sta_pin $iterm] slew_max]
}
set slew_before [tcl::mathfunc::max {*}[dict values $extracted]]
set leaf_sizes {}
foreach {name iterms} $leaves {
  lappend leaf_sizes [llength $iterms]
}
puts [format "ring_clk: %d leaves clock the ring, %d to %d sinks each" [dict size $leaves] \
  [tcl::mathfunc::min {*}$leaf_sizes] [tcl::mathfunc::max {*}$leaf_sizes]]

if {$plan && $ring_spare > 0} {
  # Spare flops have no extracted wires, so the leaves are estimated from
  # the placement before and after they are added, and each leaf keeps
  # its own difference between extraction and estimate. The trial flops
  # stay in this session, which writes no database.
  source $::env(REPORT_RC)
  estimate_parasitics -placement
  set offsets {}
  foreach iterm $ring_sinks {
    set net [[$iterm getNet] getName]
    set pin [sta_pin $iterm]
    set offset [expr {[dict get $extracted [get_full_name $pin]] - [get_property $pin slew_max]}]
    if {![dict exists $offsets $net] || $offset > [dict get $offsets $net]} {
      dict set offsets $net $offset
    }
  }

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
    set slew [expr {[get_property [sta_pin $iterm] slew_max] + [dict get $offsets [[$iterm getNet] getName]]}]
    if {$slew > $slew_after} {
      set slew_after $slew
      set worst [get_full_name [sta_pin $iterm]]
    }
  }
  puts [format "ring_clk: largest register clock slew %.3f ns, %.3f ns with %d more sinks a leaf (%s)" \
    $slew_before $slew_after $ring_spare $worst]
  set slew_limit [expr {[info exists ::env(REPORT_RING_SLEW)] ? $::env(REPORT_RING_SLEW) : ""}]
  if {$slew_limit ne ""} {
    set slew_limit [tightened REPORT_RING_LIMIT $slew_limit]
  }
  if {$slew_limit ne "" && $slew_after > $slew_limit} {
    fail [format "ring_clk leaves with %d more sinks reach a slew of %.3f ns" $ring_spare $slew_after]
  }
} else {
  puts [format "ring_clk: largest register clock slew %.3f ns" $slew_before]
}

puts "clock_report: $failures failures"
if {$failures} {
  exit 1
}
